# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legalization
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_scan_stitch
read_constraints

# The strips between the fences and the core edge take only ties and port
# buffers, which come later, and the spare groups leave them out. A register
# that the timing-driven placement moved into one lay beyond the spare
# groups' reach, so both strips are blocked while the cells are spread.
# Strips along the north and south edges are kept free as well, for the
# port buffers, the clock roots and the decap of the tiles at the pins,
# which the logic of the AHB slave had filled. Repair may use all four.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set gap   [expr {round($fence_edge_gap * $dbu)}]
set edge  [expr {round($pin_edge_strip * $dbu)}]
set strips [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + $gap}] [$core yMax]] \
  [odb::dbBlockage_create $block [expr {[$core xMax] - $gap}] [$core yMin] [$core xMax] [$core yMax]] \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $edge}]] \
  [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - $edge}] [$core xMax] [$core yMax]]]

# The placer's own repair is kept off: early in the spread it saw long wires
# and added 23 % of cell area. Repair runs on the final placement instead.
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
global_placement -timing_driven -skip_initial_place -density $place_density \
  -keep_resize_below_overflow 0

# A register that the placement left in a fence of which it is no member is
# legalized to the nearest free site, which can lie in a strip, so a
# configuration that sets strips_at_legalization keeps the strips until the
# cells are legal.
set keep_strips [expr {[info exists strips_at_legalization] && $strips_at_legalization}]
if {!$keep_strips} {
  foreach strip $strips {
    odb::dbBlockage_destroy $strip
  }
}

# the core reset's own tree, built before repair sees the net
source [file join [file dirname [info script]] reset_tree.tcl]

# scan_en is held by case analysis in func mode, and the fanout limit gives
# it a tree whatever slew the constraints allow.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -case_ports

# setup repair, with spare slack given back to area
set_opt_config -spend_slack 1
repair_timing -setup

detailed_placement
if {$keep_strips} {
  foreach strip $strips {
    odb::dbBlockage_destroy $strip
  }
}
check_placement -verbose

# The port unit fences guide placement alone. They are taken off once the
# cells stand, so that the clock tree and the repair buffers are free.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage 3_place
