# -----------------------------------------------------------------------------
# eco.tcl : repair round on the routed and extracted design
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_4_balance
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_corners
report_corners "routed and extracted"

proc worst_slack {side} {
  tee -quiet -variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# =============================================================================
# Repair rounds
# =============================================================================

# A round repairs slew, setup and hold on the extracted design, legalizes the
# new and resized cells alone and routes their nets again. Rerouting and its
# antenna repair can leave a new miss, so rounds go on until one changes
# nothing. Slew on the test-port nets shows only with their case analysis
# lifted, which is why a round runs even where slack is met.
proc repair_round {round} {
  set block [ord::get_db_block]
  set setup_slack [worst_slack max]
  set hold_slack  [worst_slack min]
  puts [format "ECO round %d: setup %.3f ns, hold %.3f ns" $round $setup_slack $hold_slack]

  array set master_before {}
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  remove_fill_and_decap
  global_route -start_incremental
  set_opt_config -keep_port_buffers 1
  set_max_fanout $::max_fanout [current_design]
  repair_design_with_test_ports
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $::setup_margin
  }
  repair_timing -hold -hold_margin $::hold_margin

  # In the first round the cells that eco_masters names take their master.
  if {$round == 1 && [info exists ::eco_masters]} {
    foreach {pattern master_name} $::eco_masters {
      set master [[ord::get_db] findMaster $master_name]
      set swapped 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          $inst swapMaster $master
          incr swapped
        }
      }
      if {$swapped == 0} {
        error "eco_masters: no cell matches $pattern"
      }
      puts "ECO round $round: $swapped cells matching $pattern take $master_name"
    }
  }

  # Only new and resized cells may move while they are legalized.
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  set_placement_padding -masters $::padding_masters -left $::padding_sites -right $::padding_sites
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO round $round: [llength $changed] new or resized cells"

  # Every net at a changed cell loses its wires and is routed again.
  set rerouted 0
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  # Repair can also move pins between nets and take buffers out again, which
  # leaves a routed net with pins that its wires do not reach.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![info exists pins_before([$net getName])] || $pins_before([$net getName]) ne [net_pins $net]} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO round $round: wires of $rerouted nets removed"
  global_route -end_incremental

  if {[llength $changed] > 0} {
    detailed_route \
      -output_drc $::results_dir/6_1_eco_drc.rpt \
      -droute_end_iter $::route_end_iteration \
      -verbose 1
    extract_corners
  }
  filler_placement $::filler_masters
  return [llength $changed]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[repair_round $round] == 0} {
    break
  }
}

check_placement -verbose
check_antennas -report_file $results_dir/6_1_antennas.rpt
report_corners "after the routed repair"

save_stage 6_1_eco
