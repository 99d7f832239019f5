# -----------------------------------------------------------------------------
# xt/settings.tcl : settings of the extended-temperature grade
# -----------------------------------------------------------------------------

# Read after flow/settings.tcl when FLOW_CONFIG_SETTINGS names this file.
# The grade is the east-west block's netlist on its floorplan, with its
# floorplan script and pins, laid out again at 80 MHz from -40 to 100 C.
# Only what the wider range changes is set again here (block specification,
# section 16).

set config_name         ppm_demapper_xt
set results_dir         [setting_from_env RESULTS_DIR build/xt/flow]
set sram_lef            $results_dir/$sram_master.lef
set sram_lib            $results_dir/$sram_master.lib
set decap_cell_table    $results_dir/decap_cells.tsv

# =============================================================================
# Corners
# =============================================================================

# sky130's cells invert in temperature at 1.60 V: the slow corner is slowest
# cold for most arcs, and the fast corner at 1.95 V is fastest cold, but not
# for every arc. Repair works on both slow and both fast corners together,
# so that a fix at one breaks no other; the typical corner is for reports.
set cold_slow_lib   $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_n40C_1v60.lib
set hot_fast_lib    $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_100C_1v95.lib
set rc_rules(cold_slow) $rc_rules(slow)
set rc_rules(hot_fast)  $rc_rules(fast)
set repair_corners  [list slow $slow_lib cold_slow $cold_slow_lib fast $fast_lib hot_fast $hot_fast_lib]

set check_corners [list \
  ss_100C_1v60 [list $slow_lib      $rc_rules(slow)] \
  ss_n40C_1v60 [list $cold_slow_lib $rc_rules(slow)] \
  tt_025C_1v80 [list $typical_lib   $rc_rules(typical)] \
  ff_n40C_1v95 [list $fast_lib      $rc_rules(fast)] \
  ff_100C_1v95 [list $hot_fast_lib  $rc_rules(fast)]]

# =============================================================================
# Clock tree
# =============================================================================

# At ss -40 C every clkbuf_16 stage takes at least 0.44 ns, however light its
# load, and release 1.4's seven stages put its latest sink at 3.88 ns. The
# pin buffer, roots, level-2 and level-1 cells and the matched branches are
# clkinv_16, one stage each, four of them from the pin to level 0, so the
# clock keeps its sense (block specification, section 16).
set clock_trunk_buffer    sky130_fd_sc_hd__clkinv_16

# One clkbuf_16 repeater in each 911 um branch keeps the head's input slew
# under 0.5 ns cold without a second inversion.
set clock_branch_repeater sky130_fd_sc_hd__clkbuf_16
set clock_branch_span     600.0

# The level-1 balance cost 0.38 ns of insertion cold on the tree's estimate
# at global routing, for skew that 80 MHz does not need, so it is left out.
set clock_balance_enabled 0

# Group tolerance 100 ps at both slow corners, and at the others scaled by
# their mean insertion against the larger slow one
set clock_match_tolerance {
  ss_100C_1v60  0.100
  ss_n40C_1v60  0.100
  tt_025C_1v80  scaled
  ff_n40C_1v95  scaled
  ff_100C_1v95  scaled
}

# =============================================================================
# Reset tree
# =============================================================================

# With release 1.4's levels the level-1 inputs read 0.64 ns of slew cold on
# the global routes. Routed as signals, mostly on met1 and met2, the trunks
# and level-2 nets still read 0.54 to 0.56 ns cold at the sign-off with five
# sinks a level-2 buffer and 0.53 ns with four, and twice the width and
# spacing on them read 0.70 ns. On the clock layers, met3 and met4, the nets
# above level 0 read under 0.5 ns at every corner, with four sinks over
# 600 um at level 2 and the top level pulled a third of the way to the pin.
# A level-1 buffer with twelve level-0 inputs over 340 um read 0.508 ns
# cold on them, so level 1 takes ten.
set reset_levels {
  sky130_fd_sc_hd__buf_8     20    80.0
  sky130_fd_sc_hd__buf_12    10   400.0
  sky130_fd_sc_hd__buf_16     4   600.0
}
set reset_upper_nets    clock

# The logic buffer at the centre of its loads put a long wire on the pin
# buffer's net, and the roots' inputs saw 0.63 ns of slew cold. It stands
# beside the pin, with a repeater half way, as in the derivatives.
set reset_logic_at_pin  1
set reset_logic_buffer  sky130_fd_sc_hd__buf_8

# =============================================================================
# Repair
# =============================================================================

# Setup is repaired 0.2 ns past zero at every corner, a margin for the
# detailed routes at ss -40 C, where the grade's slack is smallest.
set setup_margin        0.2

# =============================================================================
# Routed repair
# =============================================================================

# The decoder group's two ungated registers keep the clkbuf_4 leaf that the
# tree gives them. With a delay buffer's master there, as in the x8
# derivative, they stood 117 ps behind the group's mean at ss -40 C, against
# 100 ps, and the library puts the clkbuf_4 0.18 ns ahead of it there.
