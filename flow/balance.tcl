# -----------------------------------------------------------------------------
# balance.tcl : level-1 clock outputs tuned on the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_3_fill
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corners

set block [ord::get_db_block]

# The routes of the changed cells move the outputs again, by up to 70 ps
# on the north-south derivative, so clock_balance_rounds may ask for more
# than one round of tuning and routing.
# A configuration without the balance keeps the routed tree as it stands.
set rounds [expr {[info exists clock_balance_rounds] ? $clock_balance_rounds : 1}]
if {!$clock_balance_enabled} {
  set rounds 0
}
for {set round 1} {$round <= $rounds} {incr round} {
  # The placement estimate of the clock tree stage left the level-1 outputs
  # 0.2 ns apart once routed, so each pair of delay cell and master is chosen
  # again on the extracted wires, to the mean of the level-1 outputs.
  set members {}
  dict for {head group} [level1_arrivals $clock_balance_port] {
    lappend members {*}$group
  }
  set outputs [lmap member $members {lindex $member 1}]
  report_level1 "routed" [level1_arrivals $clock_balance_port]
  set changed [tune_level1 $members [mean $outputs]]
  puts "clock balance: [llength $changed] cells changed"

  # The changed cells are legalized alone and their nets routed again.
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  puts "clock balance: wires of $rerouted nets removed"
  detailed_route \
    -output_drc $results_dir/5_4_balance_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  filler_placement $filler_masters
  check_placement -verbose

  extract_corners
  report_level1 "routed again" [level1_arrivals $clock_balance_port]
}

save_stage 5_4_balance
