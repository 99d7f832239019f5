include = ["signoff/ppm_demapper_xt.limits.toml", "signoff/power_sources_xt.toml", "signoff/common.toml"]
design = "design_xt.json"

[files]
synth = "build/synth/ppm_demapper.v"
def = "build/xt/flow/final.def"
gds = "build/xt/flow/final.gds"

# The timing modes, with the grade's constraints: the core clock at 12.5 ns
# and the SRAM envelope over the five corners
[[mode]]
name = "func"
sdc = ["constraints/xt/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xt/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with a gate area on every input pin, which the
# layout was made with, so that antenna checks see the macro inputs
lef = "build/xt/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
# run-time copy of the typical view without the 0.04 ns pin slew limit, with
# setup, hold and pulse checks scaled by the largest ratio of the kit's cells
# over the grade's five corners
lib = "build/xt/flow/sky130_sram_1kbyte_1rw1r_32x256_8.lib"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------

# The grade is release 1.4's netlist at the specification's 80 MHz, signed
# off from -40 to 100 C (block specification, section 16). Its limits hold
# the five corners, the core clock at 12.5 ns and 1.4's die area. The power
# goal is release 1.3's at 80 MHz: 30.0 mW for the six SRAMs and about
# 18 mW for the cells and the clock tree.
[[goal]]
figure = "power_mw"
max = 48.0

# The feed points in signoff/power_sources_xt.toml are written from the
# grade's routed grid, and the committed list must equal the one made from
# the layout.
[[rebuilt]]
committed = "signoff/power_sources_xt.toml"
built = "build/xt/flow/power_sources.toml"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The grade's views keep the cell name ppm_demapper and stand in folders of
# their own. The timing models in lib/xt/ are copies of those that make
# views CONFIG=ppm_demapper_xt writes from its routed layout, one for each
# mode and each of the five corners.
[[rebuilt]]
committed = "lib/xt/ppm_demapper.*.lib"
built = "build/xt/views/ppm_demapper.*.lib"

# pin table of the grade's integration notes, written from its routed DEF
[[rebuilt]]
committed = "doc/xt/pins.rst"
built = "build/xt/views/ppm_demapper.pins.rst"

# spare cell table of the grade's integration notes, written from its
# routed DEF
[[rebuilt]]
committed = "doc/xt/spares.rst"
built = "build/xt/views/ppm_demapper.spares.rst"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

# The grade shares the block's sources, so the block's faults apply: the
# withdrawn macro shape fails synthesis, and a stamp ring that wraps too
# soon fails the bench and its checker.
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth CONFIG=ppm_demapper_xt SYNTH_DIR=build/xt/synth"
says = "not in the memory list"

[[fault]]
patch = "tests/faults/short_stamp_ring.patch"
command = 'make -f tools/tools.mk sim DESIGN_JSON=design_xt.json SIM_DIR=build/xt/sim_tb SIM_PLUSARGS=+test=workload BENCH_FILES="model/ppm_model.sv tb/ppm_demapper_tb.sv tb/stamp_ring_check.sv"'
says = "while its age can still be read"

[[fault]]
name = "short_stamp_ring_ages"
patch = "tests/faults/short_stamp_ring.patch"
fails = "bench:run/test=ages"
