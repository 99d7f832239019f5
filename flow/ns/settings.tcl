# -----------------------------------------------------------------------------
# ns/settings.tcl : settings of the north-south derivative
# -----------------------------------------------------------------------------

# Read after flow/settings.tcl when FLOW_CONFIG_SETTINGS names this file.
# Only what the 2:3 outline changes is set again here; every other setting
# of the east-west block holds (block specification, section 14).

set config_name         ppm_demapper_ns
set results_dir         [setting_from_env RESULTS_DIR build/ns/flow]
set sram_lef            $results_dir/$sram_master.lef
set sram_lib            $results_dir/$sram_master.lib
set decap_cell_table    $results_dir/decap_cells.tsv

# =============================================================================
# Outline
# =============================================================================

# 2:3, long north-south, at the east-west block's 45 % of the same netlist:
# core 2,680 sites by 684 rows (1,232.80 x 1,860.48 um), die 1,253.04 x
# 1,882.24 um, 2,358,522 um2, 0.39 % over the east-west die. 684 rows put
# the top edges of the south and north macro rows on a good track phase with
# the east-west block's margins. The floorplan check's bad-input test
# overrides it from the environment.
set core_aspect         [expr {2.0 / 3.0}]
set frozen_core         [setting_from_env FROZEN_CORE {2680 684}]

# =============================================================================
# Macros
# =============================================================================

# Two columns of three rows. A macro's data, mask and clock pins lie on its
# bottom face, and its address, chip-select and write-enable pins on its west
# face within 171 um of the bottom, so every macro stands R0, MY, MX or R180
# with its bottom face towards logic and its control pins towards the
# channel between the columns. The survivor macros stand in row 1, flush
# with the north core edge, facing down into the middle band, which holds
# the correlator, trellis, survivor memory and traceback beside the slot
# input. Bank 0 of the kernel table stands in row 2 facing down and bank 1
# in row 3, flush with the south core edge, facing up, so that both face
# band A, which holds the fetch, its bank multiplexer and the flux
# estimator. Instance, column, row, orientation.
set macro_plan {
  u_states_low  west  north  MY
  u_states_high east  north  R0
  u_bank0_low   west  middle MY
  u_bank0_high  east  middle R0
  u_bank1_low   west  south  R180
  u_bank1_high  east  south  MX
}

# Height in um of band A, macro edge to macro edge. It holds the fetch, its
# bank multiplexer and the flux estimator: about 33,000 um2 of cells with
# their logic on the east-west block's placement, 66,000 um2 at 50 %
# density, 54 um over the core's width, and the repeaters of the 256 read
# data nets from four macros besides. The middle band takes the rest of the
# height, about 570 um, for the correlator, trellis, survivor memory and
# traceback, about 360,000 um2 of cells. Row 2 stands so that its edge is on
# a good track phase and band A at most this high.
set band_a_height       100.0
set band_a_rows         {middle south}

# The arrangement first planned stands the kernel banks in rows 1 and 2
# around band A at the north and the survivor macros in row 3 at the south.
# At placement it put the correlator in the channel between the bank 1
# macros, half way between the slot input and the trellis, and missed by
# 3.67 ns before repair against 0.65 ns for the arrangement above. It stays
# here for the comparison (MACRO_ARRANGEMENT=kernel_north).
set macro_arrangement   [setting_from_env MACRO_ARRANGEMENT kernel_south]
if {$macro_arrangement eq "kernel_north"} {
  set macro_plan {
    u_bank0_low   west  north  MY
    u_bank0_high  east  north  R0
    u_bank1_low   west  middle R180
    u_bank1_high  east  middle MX
    u_states_low  west  south  R180
    u_states_high east  south  MX
  }
  set band_a_rows {north middle}
} elseif {$macro_arrangement ne "kernel_south"} {
  error "unknown macro arrangement '$macro_arrangement'"
}

# =============================================================================
# Pins
# =============================================================================

# Pins by edge and port pattern, in the order of the patterns and by bit:
# north and south pins from west to east, west and east pins from north to
# south, the east-west block's plan turned a quarter turn clockwise. The
# places are those of the committed pin plan, which the floorplan writes
# from these rules with PIN_PLAN_WRITE set.
set pin_plan {
  north {slot_counts* slot_valid slot_first}
  south {dec_symbol* dec_margin* dec_erasure dec_valid dec_credit}
  east  {ahb_* fabric_clk fabric_rst_n}
  west  {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_plan_file       [setting_from_env PIN_PLAN_FILE flow/ns/pin_plan.tsv]

# Slot and decision pins run across the channel between the macro columns,
# six met2 tracks apart; west and east pins along the middle band, four met3
# tracks apart, centred on it.
set pin_layer_vertical  met2
set edge_pin_pitch      {north 2.76 south 2.76 east 2.72 west 2.72}

# Units fenced at the channel ends beside their pins, edge and least area in
# um2 (the east-west block's fences hold 29,200 um2 each), clear of the tie
# cells and port buffers at the core edge
set port_fences {
  u_slot_input     north  29200.0
  u_decision_link  south  29200.0
}

# The placement keeps 20 um strips free along every core edge.
set pin_edge_strip      20.0

# =============================================================================
# Scan
# =============================================================================

# The test pins stand on the west edge, so the chains take horizontal
# strips and run east along one half and back west along the other.
set scan_strip_axis     horizontal

# =============================================================================
# Spares
# =============================================================================

# Every other row by height is sampled for the reach, so that the channel
# rows between the macro columns are sampled too, where the fences stand.
set spare_sample_by     height

# The grid of 140 um put 71 groups over the registers of the taller outline
# and the cover pass 6 more, 2.27 % of the planned cells against the share
# of 1 to 2 %. At 150 um the grid holds 56 and the cover pass adds 7, and
# every register lies within 93 um of a group at global placement.
set spare_pitch         150.0

# =============================================================================
# Reset tree
# =============================================================================

# From the west pin the trunks run up to 1,500 um. With the east-west
# block's levels the sign-off read up to 0.512 ns at the inputs of the
# roots and level-1 and level-2 buffers at ss, against 0.5 ns, and 0.584 ns
# at the logic buffer, which stood 800 um from the pin on the roots' net.
# Level 1 takes 10 sinks and level 2 six, and the logic buffer stands at
# the pin with a stronger master and a repeater half way to its loads.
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

# Band A is 100 um high and 1,190 um wide, and a level-0 buffer there drove
# clock gates up to 250 um apart: the sign-off read 0.546 ns at a gate's
# clock pin at ss. Level 0 spans at most 200 um and level 1 takes 16 sinks.
set clock_levels {
  12   200.0
  16  1200.0
  6   1200.0
}

# The routes of the cells that the routed balance changed moved one level-1
# output 70 ps past the others, 145 ps between level-1 outputs at ss
# against 98 ps without it, so the balance tunes and routes twice.
set clock_balance_rounds 2

# =============================================================================
# Clock tree repair
# =============================================================================

# The survivor read from the macros at the north edge into the traceback
# ended at +0.005 ns at ss with repair aimed at zero, so repair aims
# 0.1 ns past it.
set setup_margin        0.10

# =============================================================================
# Routed repair
# =============================================================================

# The decoder group's two ungated registers stood 102 ps ahead of the
# group's mean at ss on their clkbuf_4 leaf, and the groups 101.7 ps apart,
# against 100 ps each, so the routed repair gives that leaf buffer a delay
# buffer's master, as in the x8 derivative.
set eco_masters {
  decoder_leaf_buffer_* sky130_fd_sc_hd__clkdlybuf4s15_1
}
