# -----------------------------------------------------------------------------
# clock_repair.tcl : timing repair behind the built clock trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 4_1_clock_tree
read_tree_constraints
estimate_parasitics -placement
report_corners "clock trees built"

set_opt_config -keep_port_buffers 1
buffer_every_port

# A reset port must clear the other domain's synchronizer within one core
# period, a bound of the constraints. At the end of its own domain's reset
# tree it spent 3.9 ns in 14 buffers, so the synchronizer takes its reset
# from a buffer of its own on the port, beside the port buffer, which the
# removal repair of the domain's own registers leaves alone.
set block [ord::get_db_block]
set db    [ord::get_db]
foreach {port pattern} $crossing_resets {
  set port_net [[$block findBTerm $port] getNet]
  set loads    [lmap iterm [$port_net getITerms] {
    expr {[$iterm isInputSignal] && ![string match $pattern [[$iterm getInst] getName]] ? $iterm : [continue]}}]

  # Repair at placement can leave several buffers on the port, which then
  # share one port buffer.
  if {[llength $loads] > 1} {
    insert_buffer -buffer_cell $port_buffer -net [$port_net getName] \
      -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    set loads [lmap iterm [$port_net getITerms] {
      expr {[$iterm isInputSignal] && ![string match $pattern [[$iterm getInst] getName]] ? $iterm : [continue]}}]
  }
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins, not its port buffer alone"
  }
  set port_buffer_inst [[lindex $loads 0] getInst]

  # The core reset's port net belongs to its tree and is kept from repair,
  # so it is opened for the crossing buffer alone.
  set kept [$port_net isDoNotTouch]
  $port_net setDoNotTouch 0

  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] ${port}_crossing_buffer]
  set branch [odb::dbNet_create $block ${port}_crossing]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $branch
  $buffer setLocation {*}[$port_buffer_inst getLocation]
  $buffer setPlacementStatus PLACED

  # Setup repair took the buffer out again and left the synchronizer on
  # the port net, where the port meets logic with no buffer.
  $buffer setDoNotTouch 1

  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [is_flop [$inst getMaster]]} {
      set pin [$inst findITerm RESET_B]
      $pin disconnect
      $pin connect $branch
      incr moved
    }
  }
  if {$moved == 0} {
    error "no synchronizer $pattern for $port"
  }
  $port_net setDoNotTouch $kept
  puts "reset crossing: $moved pins of $pattern on ${port}_crossing"
}

# The copied clock gates share each enable and test enable, which now need
# buffer trees.
set_max_fanout $max_fanout [current_design]
repair_design_with_test_ports

set_opt_config -spend_slack 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "functional mode repaired"

repair_shift_hold

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "shift mode repaired"

save_stage 4_cts
