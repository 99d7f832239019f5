# -----------------------------------------------------------------------------
# release14_cold.tcl : release 1.4's layout timed at ss -40 C
# -----------------------------------------------------------------------------

# Read after flow/settings.tcl by the measurement scripts, whose slow
# corner becomes the grade's cold one. The layout and SRAM views stay the
# east-west block's, and the constraints come from make, as for every stage.
source flow/xt/settings.tcl
set slow_lib    $cold_slow_lib
set results_dir build/flow
set sram_lib    build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib
set sram_lef    build/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef
