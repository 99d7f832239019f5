# -----------------------------------------------------------------------------
# x8/settings.tcl : settings of the x8 derivative
# -----------------------------------------------------------------------------

# Read after flow/settings.tcl when FLOW_CONFIG_SETTINGS names this file.
# Only what the kernel lanes change is set again here; every other setting
# of the east-west block holds (block specification, section 15).

set config_name         ppm_demapper_x8
set netlist_file        [setting_from_env NETLIST     build/x8/synth/ppm_demapper.v]
set results_dir         [setting_from_env RESULTS_DIR build/x8/flow]
set decap_cell_table    $results_dir/decap_cells.tsv

# Two macro shapes: the 256x32 survivor macros and the 1024x8 kernel lanes.
# Every script reads each view of these lists.
set lane_master         sky130_sram_1kbyte_1rw1r_8x1024_8
set survivor_master     sky130_sram_1kbyte_1rw1r_32x256_8
set sram_master         [list $survivor_master $lane_master]
set sram_lef            [list $results_dir/$survivor_master.lef $results_dir/$lane_master.lef]
set sram_lib            [list $results_dir/$survivor_master.lib $results_dir/$lane_master.lib]

# =============================================================================
# Outline
# =============================================================================

# 3:2, long east-west, with the east-west block's 1,139,336 um2 for the
# cells beside the macros, which now take 1,194,518 um2: core 4,073 sites by
# 458 rows (1,873.58 x 1,245.76 um), die 1,893.82 x 1,267.52 um,
# 2,400,455 um2. 458 rows put the north macro row's top edge on a good
# track phase with the east-west block's margins. The floorplan check's
# bad-input test overrides it from the environment.
set frozen_core         [setting_from_env FROZEN_CORE {4073 458}]

# =============================================================================
# Macros
# =============================================================================

# Two rows of three columns, as in the east-west block. The kernel lanes
# stand in the west and middle columns (lanes 0 and 1 north, 2 and 3 south)
# and the survivor macros in the east column beside the traceback. Bottom
# faces look into the channel, and the control and lane clock pins face G1
# and G2. A north macro's top edge is flush with the core edge; a south
# macro stands on the lowest place above the core edge whose top edge keeps
# the track rule, about 6 um up for a lane. Instance, column, row,
# orientation.
set macro_plan {
  u_lane0       west   north MY
  u_lane1       middle north R0
  u_states_low  east   north R0
  u_lane2       west   south R180
  u_lane3       middle south MX
  u_states_high east   south MX
}

# The survivor macros in the west column and the lanes in the middle and
# east columns put the fetch beside the correlator and trellis, with the
# traceback at the west end. It is kept for the comparison
# (MACRO_ARRANGEMENT=survivors_west).
set macro_arrangement   [setting_from_env MACRO_ARRANGEMENT lanes_west]
if {$macro_arrangement eq "survivors_west"} {
  set macro_plan {
    u_states_low  west   north MY
    u_lane0       middle north R0
    u_lane1       east   north R0
    u_states_high west   south R180
    u_lane2       middle south MX
    u_lane3       east   south MX
  }
} elseif {$macro_arrangement ne "lanes_west"} {
  error "unknown macro arrangement '$macro_arrangement'"
}

# =============================================================================
# Pins
# =============================================================================

# The east-west block's edges and order. West and east pins run from south
# to north, buses from bit 0, centred on the channel beside that edge's
# macro column. North and south pins keep the order and spacing of the
# east-west block, read from release 1.3's abstract, at the same distance
# from the east column. The places are those of the committed pin plan,
# which the floorplan writes from these rules with PIN_PLAN_WRITE set.
set pin_plan_file       [setting_from_env PIN_PLAN_FILE flow/x8/pin_plan.tsv]

# west edge of the east column and top of the die in the east-west block,
# from which release 1.3's north and south pins are measured
set pin_reference_east  1353.32
set reference_die_y1    1253.92

# Units fenced at the channel ends beside their pins, edge and least area in
# um2 (the east-west block's fences hold 29,200 um2 each)
set port_fences {
  u_slot_input     west  29200.0
  u_decision_link  east  29200.0
}

# Global placement put the flux estimator's registers over lane 1, between
# G1 and G2, and legalization split them to both sides, up to 480 um apart
# in the north gaps: setup from the slot input into the signal averages
# missed by 0.24 ns at global route, and a reset leaf net there reached
# 0.559 ns of slew at ss. The flux estimator is guided into the channel
# below the mouth of G1, beside the fetch, where the east-west block placed
# it. The placer keeps other cells out of the box as well, so the box is
# sized to the unit: its registers take about a quarter of 150 by 90 um,
# where a first box of 300 by 110 um stood mostly empty on the density map.
# Unit, box in um.
set unit_guides {
  u_flux_estimator  480.0 710.0 630.0 800.0
}

# =============================================================================
# Spares
# =============================================================================

# The east-west block's grid of 140 um put 65 groups over this outline and
# the cover pass 10 more, 2.21 % of the planned cells against the share of
# 1 to 2 %. The wider gaps G1 and G2 and the fences in the lanes' channel
# hold many grid nodes over a few stray registers, each of which takes a
# group that the cover pass would place better. Nodes over fewer than 60
# registers are left to the cover pass, and the grid is 150 um: with the
# group boxes below, 64 groups, 1.89 %. Rows are sampled by height, as in
# the north-south derivative.
set spare_sample_by      height
set spare_pitch          150.0
set spare_node_registers 60

# A group packed from a site inside the slot input's fence steps over the
# fence, but its box for the reach kept the fence's sites, about 20 um of
# them: a register at the fence's west edge then stood 102.2 um from the
# nearest group on the placed layout, against the reach of 100 um. The box
# starts at the group's first cell here; the released blocks keep the old
# box, so that their layouts stay as released.
set spare_box_from_cells 1

# A traceback register that the timing-driven placement put inside the
# decision link's fence was legalized into the strip east of it, 304 um from
# the nearest spare group, where the cover pass leaves out the strips. The
# strips stay blocked until the cells are legal.
set strips_at_legalization 1

# =============================================================================
# Reset tree
# =============================================================================

# With the east-west block's levels the sign-off read up to 0.530 ns at the
# inputs of level-1 buffers and 0.549 ns at the logic buffer at ss, against
# 0.5 ns. Level 1 takes 10 sinks and level 2 six, and the logic buffer
# stands at the pin with a stronger master and a repeater half way to its
# loads, as in the north-south derivative.
set reset_levels {
  sky130_fd_sc_hd__buf_8     20    80.0
  sky130_fd_sc_hd__buf_12    10   400.0
  sky130_fd_sc_hd__buf_16     6  1200.0
}
set reset_logic_at_pin  1
set reset_logic_buffer  sky130_fd_sc_hd__buf_8

# =============================================================================
# Clock tree
# =============================================================================

# Level-1 groups of 20 sinks joined level-0 buffers in the south end of G2
# with others in the channel, up to 926 um apart: the sign-off read up to
# 0.574 ns at clock gate pins at ss, against 0.5 ns. Level 0 spans at most
# 200 um and level 1 takes 16 sinks, as in the north-south derivative.
set clock_levels {
  12   200.0
  16  1200.0
  6   1200.0
}

# The routes of the cells that the routed balance changed moved one level-1
# output 54 ps past the others, 131 ps between level-1 outputs at ss
# against 77 ps before, so the balance tunes and routes twice.
set clock_balance_rounds 2

# =============================================================================
# Routed repair
# =============================================================================

# The decoder group's two ungated registers (dec_valid and the credit
# register) keep the clkbuf_4 leaf that the tree gives them. With a delay
# buffer's master there they stood 42.7 ps behind the group's mean at ff,
# against 40 ps, and 57.9 ps at tt, against 60 ps; the library puts the
# clkbuf_4 37 ps ahead of it at ff and 67 ps at tt.

# =============================================================================
# Clock tree repair
# =============================================================================

# With repair aimed at zero the sign-off read +0.064 ns at ss, on the
# trellis's turn into its penalty beats. Repair aims 0.1 ns past zero, as
# in the north-south derivative.
set setup_margin        0.10
