# -----------------------------------------------------------------------------
# settings.tcl : layout settings by stage
# -----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# The constraint files have no default here, because make names them from
# the configuration's sign-off modes, and a stage started without them must
# not time the block under another configuration's.
proc setting_required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "settings: FAIL $name is not set, the configuration's mode files come from make"
    exit 1
  }
  return $::env($name)
}

# =============================================================================
# Inputs
# =============================================================================

set design_top      ppm_demapper
set netlist_file    [setting_from_env NETLIST     build/synth/ppm_demapper.v]
set sdc_file        [setting_required SDC]
set shift_sdc_file  [setting_required SHIFT_SDC]
set results_dir     [setting_from_env RESULTS_DIR build/flow]
set thread_count    4

# =============================================================================
# Kit
# =============================================================================

set pdk_dir         $::env(PDK_ROOT)/sky130A
set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib        $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_master     sky130_sram_1kbyte_1rw1r_32x256_8

# Run-time copy of the SRAM LEF with a gate area on every input pin, which
# the kit leaves out, so that antenna repair protects the nets into the SRAMs.
set sram_lef        $results_dir/$sram_master.lef

# Run-time copy of the typical SRAM view without its 0.04 ns pin slew limit,
# which no cell meets and which stops repair at the slow corner.
set sram_lib        $results_dir/$sram_master.lib

set site_name       unithd
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_low         sky130_fd_sc_hd__conb_1/LO
set tie_high        sky130_fd_sc_hd__conb_1/HI
set tie_master      sky130_fd_sc_hd__conb_1
set dont_use_cells  {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# =============================================================================
# Floorplan
# =============================================================================

# outline
set target_utilization  0.45
set core_aspect         1.5

# Growth over the netlist with scan flops, as measured on the first routed
# layout: taps 4 %, slew and fanout repair 12 %, setup repair at placement
# 13 %, and 17 % for the clock tree, its gate copies, hold repair and the
# routed repair rounds.
set cell_allowance      0.46

# Core of the RTL freeze outline in sites and rows, die 1,873.58 x 1,253.92 um
# (block specification, section 9.1). Empty to size the core from the netlist.
# The floorplan check's bad-input test overrides it from the environment.
set frozen_core         [setting_from_env FROZEN_CORE {4029 453}]

# die margin in y and x, 4 rows and 22 sites
set core_margin         {10.88 10.12}

# SRAM top edges 0.8 to 1.5 um above a multiple of 6.9 um routed well
set sram_edge_pitch     6.9
set sram_edge_window    {0.8 1.5}

# macro columns
set macro_edge_space    30.0
set macro_gap_min       60.0
set macro_gap_ratio     {1 2}
set macro_halo          10.0
set mouth_depth         200.0

# instance, column, row, orientation
set macro_plan {
  u_bank0_low   west   north MY
  u_bank0_high  middle north R0
  u_states_low  east   north R0
  u_bank1_low   west   south R180
  u_bank1_high  middle south MX
  u_states_high east   south MX
}

# Pins by edge and port pattern. West and east pins run in this order from
# south to north, buses from bit 0, four met3 tracks apart.
set pin_plan {
  west  {slot_counts* slot_valid slot_first}
  east  {dec_symbol* dec_margin* dec_erasure dec_valid dec_credit}
  north {ahb_* fabric_clk fabric_rst_n}
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}
set channel_pin_pitch    2.72

# units fenced at the channel ends beside their pins, edge and depth in um,
# clear of the tie cells and port buffers at the core edge
set port_fences {
  u_slot_input     west  70.0
  u_decision_link  east  70.0
}
set fence_edge_gap       20.0

# depth in um of the strips along the north and south core edges that the
# placement leaves free
set pin_edge_strip       10.0
set fence_density_limit  0.40
set pin_layer_horizontal met3

# abstract whose north and south pin places the floorplan keeps
set pin_reference        lib/release-1.3/ppm_demapper.lef

# routing layers
set signal_layers       met1-met4
set clock_layers        met3-met4
set max_signal_layer    met4
set grid_layers         {met1 met4 met5}

# taps
set tap_distance        14

# =============================================================================
# Power grid
# =============================================================================

set power_net           VPWR
set ground_net          VGND
set rail_width          0.48
set strap4_width        1.6
set strap4_pitch        27.14
set strap4_offset       13.57
set strap5_width        1.6
set strap5_pitch        27.2
set strap5_offset       13.6

# =============================================================================
# Scan
# =============================================================================

set scan_chain_count    8
set scan_fabric_chains  1

# flops by name, and their twins: df* becomes sdf*, edf* becomes sedf*
set flop_pattern        {sky130_fd_sc_hd__*df*}

# synchronizer first stages, which must not end a chain
set first_stage_patterns [list {*.first_stage*} {*.stages\[0\]*}]

# =============================================================================
# Spares
# =============================================================================

# Every spare cell and its tie nets start with the prefix.
set spare_prefix        spare_

# cells of one group in row order, the tie cell first
set spare_group {
  tie   sky130_fd_sc_hd__conb_1
  flop  sky130_fd_sc_hd__sdfrtp_1
  inv0  sky130_fd_sc_hd__inv_2
  inv1  sky130_fd_sc_hd__inv_2
  nand  sky130_fd_sc_hd__nand2_2
  nor   sky130_fd_sc_hd__nor2_2
  mux   sky130_fd_sc_hd__mux2_2
  xor   sky130_fd_sc_hd__xor2_2
  buf   sky130_fd_sc_hd__buf_2
}

# pins tied high, every other input is tied low
set spare_high_pins     {RESET_B}

# grid pitch, and reach from any register to the nearest cell of a group,
# in um
set spare_pitch         140.0
set spare_reach         100.0

# Coverage is sampled on every other row at this step, and held this far
# inside the reach, more than the distance to the nearest sample.
set spare_sample_step   4.0
set spare_reach_margin  3.5

# longest row span of one group in um, taps between its cells included
set spare_span_limit    60.0

# share of the planned cells of the first synthesis
set spare_planned_cells 30506
set spare_share         {0.01 0.02}

# least number of spare flops on fabric_clk
set spare_fabric_min    2

# =============================================================================
# Placement
# =============================================================================

set place_density       0.50
set max_fanout          32
set padding_masters     {sky130_fd_sc_hd__conb_1}
set padding_sites       1

# =============================================================================
# Corners
# =============================================================================

# Repair works on the slow and fast corners together. The typical corner is
# for reports only.
set fast_lib        $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib     $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# extraction rules by corner, from the kit's Calibre-correlated sets
set rc_rules_dir    $pdk_dir/libs.tech/openlane
set rc_rules(slow)    $rc_rules_dir/rules.openrcx.sky130A.max.calibre
set rc_rules(fast)    $rc_rules_dir/rules.openrcx.sky130A.min.calibre
set rc_rules(typical) $rc_rules_dir/rules.openrcx.sky130A.nom.calibre

# Corners that timing repair works on, each a library with the extraction
# rules of the same name. The east-west block and its derivatives repair at
# one slow and one fast corner; a configuration signed off over a wider
# range names more. The level-1 balance reads its arrivals at the corner
# named here.
set repair_corners  [list slow $slow_lib fast $fast_lib]
set balance_corner  slow

# Corners of the project's own timing checks and hand-off views by the kit's
# name: library and extraction rules, slow corners first, then typical, then
# fast.
set check_corners [list \
  ss_100C_1v60 [list $slow_lib    $rc_rules(slow)] \
  tt_025C_1v80 [list $typical_lib $rc_rules(typical)] \
  ff_n40C_1v95 [list $fast_lib    $rc_rules(fast)]]

# Via resistance in ohms by cut layer, the kit's values, which the sign-off
# extracts with. The platform's RC script sets via3 and via4 nine and sixty
# times lower.
set via_resistance {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}

# Routed parasitics come from OpenROAD's own extractor, as at sign-off
set extractor       [setting_from_env OPENROAD openroad]

# =============================================================================
# Reset tree
# =============================================================================

# core_rst_n reaches about 4,800 reset pins across the core, and at 10 ns
# its release has about 3.1 ns at ss after its 6.2 ns input budget (block
# specification, section 5.2). Repair buffers chained 20 deep on it took
# 5.5 ns, so the net gets a tree of its own from the port after global
# placement, built like a clock tree and kept from repair. Master, sinks and
# span in um of each level, leaves first. With eight level-1 buffers on a
# level-2 net of 800 um the sign-off read 0.54 ns at their inputs at ss,
# against 0.5 ns, so level 2 takes six, as in the north-south derivative.
set reset_tree_port     core_rst_n
set reset_levels {
  sky130_fd_sc_hd__buf_8     20    80.0
  sky130_fd_sc_hd__buf_12    12   400.0
  sky130_fd_sc_hd__buf_16     6  1200.0
}

# The pin buffer drives one root for each top-level buffer. The logic that
# takes the reset as data hangs on a buffer of its own, which stands beside
# the pin with a repeater half way to its loads, since at the centre of its
# loads it put a long wire on the roots' net and read 0.46 ns at ss.
set reset_root          sky130_fd_sc_hd__buf_16
set reset_logic_at_pin  1
set reset_logic_buffer  sky130_fd_sc_hd__buf_8
set reset_top_pull      0.35

# A single trunk of 1,070 um read 0.52 ns at its top buffer at ss on the
# north-south derivative, and one of 1,090 um 0.51 ns at ss -40 C on the
# grade, so a trunk longer than this span in um is repeated half way.
set reset_trunk_span    600.0

# =============================================================================
# Clock tree
# =============================================================================

set clock_ports         {core_clk fabric_clk}
set clock_buffer        sky130_fd_sc_hd__clkbuf_16
# pin buffer, roots, levels above level 0 and matched branches
set clock_trunk_buffer  $clock_buffer
set clock_gate_master   sky130_fd_sc_hd__sdlclkp_4

# Every local group of registers, gated or free, takes a clkbuf_4 leaf.
set clock_leaf_buffer   sky130_fd_sc_hd__clkbuf_4

# The tree is built level by level from the sinks up. Every local group of
# registers gets a leaf buffer. A clock gate stands at level 0 and is copied
# once for each level-0 region of its leaves, and an SRAM's gate drives the
# macro's clock pin in place of a leaf buffer.
set clock_local_group   {10 60.0}

# A gate's delay grows with its load much faster than a clock buffer's, so
# a gate drives at most the leaves and span in um given here.
set clock_gate_region   {4 100.0}

# Gate and level-0 masters by the leaves they drive and the span of those
# leaves in um, smallest first
set clock_gate_sizes {
  sky130_fd_sc_hd__sdlclkp_1    1   40.0
  sky130_fd_sc_hd__sdlclkp_2    2   60.0
  sky130_fd_sc_hd__sdlclkp_4    4  100.0
}
set clock_level0_sizes {
  sky130_fd_sc_hd__clkbuf_4     1   40.0
  sky130_fd_sc_hd__clkbuf_8     4  120.0
  sky130_fd_sc_hd__clkbuf_16   12  250.0
}
set clock_macro_gate    sky130_fd_sc_hd__sdlclkp_2

# Sinks and span in um of each level above the local one, level 0 first.
# Level 1 is split into groups of equal count, and its span is the whole
# core, because level-1 buffers of a few sinks each ran up to 0.3 ns early
# and set the spread of the port registers.
set clock_levels {
  12   250.0
  20  1200.0
  6   1200.0
}

# Each buffer of the top level gets a root of its own beside the pin, so
# that no root drives more than one long trunk. The fabric tree's top level
# is its gates and level-0 buffers, which stand near the pin, so a root
# drives two of them there, where eight roots left the pin's tile short of
# decap. Distance from the pin and spacing of the roots in um.
set clock_root_fanout   {core_clk 1 fabric_clk 2}
set clock_root_offset   12.0
set clock_root_step     8.0

# The top-level buffers stand this share of the way from their loads towards
# the pin, which splits each long trunk between its root and its buffer.
set clock_top_pull      0.35

# Port registers of each group, found from the ports, get branches of their
# own. Every leaf is a clock gate of the one master, or the leaf buffer where
# the registers have no gate, and both groups hang from one split buffer by
# branches of equal length and depth, so that the chip can clock the binner
# and the decoder at one insertion figure.
set clock_matched_groups {
  binner   {slot_*}
  decoder  {dec_*}
}

# registers and span in um of each leaf gate, and longest branch segment
set clock_matched_leaf  {4 40.0}
set clock_branch_span   600.0
set clock_branch_repeater $clock_trunk_buffer

# Level-1 outputs of core_clk fired from 1.58 to 2.05 ns at ss in release
# 1.3, and the worst path lost about 0.2 ns to that skew, mostly from the
# trunks' different lengths. Every level-1 buffer gets one of these delay
# cells ahead of it and one of these masters, the pair whose output comes
# nearest a target, timed in place: at the clock tree on the placement
# estimate, to the base delay in ns beyond the latest output as built, and
# again on the routed layout, to the mean. The smallest pair adds about
# 0.21 ns, which sets the base.
set clock_balance_port   core_clk
set clock_balance_cells {
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
set clock_balance_masters {
  sky130_fd_sc_hd__buf_16
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__clkbuf_16
}
set clock_balance_base   0.22

# Level-1 balance, left out by a configuration that sets 0
set clock_balance_enabled 1

# Greatest slew in ns on a level-1 net that the balance may leave, at ss:
# the 0.5 ns limit less the slew margin below. A buf_12 that it chose on a
# level-1 net of 20 loads over 670 um read 0.508 ns at the sign-off.
set clock_balance_slew   0.45

# Greatest difference between the two group means, and of any register from
# its group mean, in ns by corner
set clock_match_tolerance {
  ss  0.100
  tt  0.060
  ff  0.040
}

# =============================================================================
# Clock tree repair
# =============================================================================

# Hold is repaired 0.1 ns past the 0.05 ns uncertainty at every stage,
# because the detailed routes and the extraction rules move early arrival.
set setup_margin        0.0
set hold_margin         0.10

# Slew is repaired 10% inside the 0.5 ns limit, because the sign-off's
# extraction gives about 7% more capacitance than the flow's, and a repeater
# left near the limit ended 18 ps over it at sign-off.
set slew_margin         10

# and2_0 breaks the DRC deck's npc.2 at its own left edge, whatever stands
# beside it, so from the clock tree on it is swapped for and2_1, which has
# the same footprint, and repair may not use it.
set npc_swaps           {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

set port_buffer         sky130_fd_sc_hd__buf_4

# reset ports and the synchronizers of the other domain that they clear
set crossing_resets {
  core_rst_n    u_core_reset_fabric.stages*
  fabric_rst_n  u_fabric_reset_core.stages*
}
set test_ports          {scan_en test_mode}

# =============================================================================
# Global routing
# =============================================================================

# Capacity held back by layer. The low layers lose most to pin access, and
# met3 and met4 stay open for the long nets between the macro columns.
set route_adjustments {
  met1  0.45
  met2  0.35
  met3  0.10
  met4  0.10
}

# Antenna repair keeps 30 % below each ratio, because the detailed routes
# come out longer than the global ones.
set diode_master        sky130_fd_sc_hd__diode_2
set antenna_margin      30

# =============================================================================
# Detailed routing and fill
# =============================================================================

set route_end_iteration 64
set eco_rounds          3
set filler_masters      {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# =============================================================================
# Checks
# =============================================================================

set utilization_limits        {0.35 0.47}
set pin_clearance             30.0
set scan_enable_fanout_limit  64

# die margin that tie-offs on a face flush with the core edge route in
set edge_tie_margin           10.0

# =============================================================================
# Decap
# =============================================================================

# Target in pF, margin in percent and tile in um, from the block
# specification, section 9.7
set decap_prefix        decap_
set decap_masters       {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set decap_target        953.0
set decap_margin        10
set decap_tile          100.0

# Every tile holds at least this share of the target by its row area, so
# that no part of the logic is left without decap.
set decap_floor_share   0.4

# capacitance, area and li1 of every cell, made from the kit's views
set decap_cell_table    $results_dir/decap_cells.tsv

# li1 cover of each tile, 5 points under the density deck's 60 % ceiling
set decap_li1_limit     0.55

# Switching by kind in mW per mm2 of cell area, from the release 1.0 power
# figures. Tiles are served in order of this estimate, each up to its share.
set decap_power_density {clock 238.4 flop 15.1 logic 8.0}
set decap_clock_cells   {*__clkbuf_* *__clkinv_* *__clkinvlp_* *__dlclkp_* *__sdlclkp_* *__clkdlybuf*}
set decap_flop_cells    {*__*df*}
set decap_passive_cells {*__fill_* *__tap* *__decap_* *__diode_*}

# =============================================================================
# Configuration
# =============================================================================

# A configuration other than the east-west block, such as the north-south
# derivative, names a settings file of its own in FLOW_CONFIG_SETTINGS,
# which sets again only what its geometry changes.
if {[info exists ::env(FLOW_CONFIG_SETTINGS)] && $::env(FLOW_CONFIG_SETTINGS) ne ""} {
  source $::env(FLOW_CONFIG_SETTINGS)
}
