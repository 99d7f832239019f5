# -----------------------------------------------------------------------------
# corners.tcl : corners for timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# corners of the repair, in the order of the settings
proc repair_corner_names {} {
  return [dict keys $::repair_corners]
}

proc read_corner_libraries {} {
  define_corners {*}[repair_corner_names]
  dict for {corner library} $::repair_corners {
    read_liberty -corner $corner $library
    foreach view $::sram_lib { read_liberty -corner $corner $view }
  }
}

proc load_corner_stage {name} {
  read_corner_libraries
  read_db $::results_dir/$name.odb
}

# The port budgets follow the built tree, so the constraints are read again
# once it stands.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use [dict keys $::npc_swaps]
}

proc swap_npc_cells {} {
  set db      [ord::get_db]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $::npc_swaps $name]} {
      $inst swapMaster [$db findMaster [dict get $::npc_swaps $name]]
      incr swapped
    }
  }
  puts "cells swapped for npc spacing: $swapped"
}

# Case analysis holds the test ports constant, so the timer gives their nets
# no slew and repair leaves long branches alone. It is lifted while the
# nets are repaired, and the constraints are read again afterwards.
proc repair_design_with_test_ports {} {
  set test_ports [get_ports $::test_ports]
  unset_case_analysis $test_ports
  repair_design -case_ports -slew_margin $::slew_margin
  read_tree_constraints
}

# Every port that switches gets a buffer of its own. buffer_ports leaves out
# the ports under case analysis, so the test ports get theirs by hand.
proc buffer_every_port {} {
  buffer_ports -inputs -outputs -buffer_cell $::port_buffer
  set block [ord::get_db_block]
  foreach name $::test_ports {
    set net [[$block findBTerm $name] getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match *buf* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $::port_buffer -net [$net getName] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
    }
  }
}

# Shift paths are held by case analysis in functional mode, so their hold is
# repaired under the shift constraints. The functional ones are not read again
# afterwards, since the resets would stay held by the shift case analysis.
proc repair_shift_hold {} {
  set ::clock_tree_built 1
  read_sdc $::shift_sdc_file
  set_propagated_clock [all_clocks]
  repair_timing -hold -hold_margin $::hold_margin
}

# Each corner is extracted from a DEF of the design by OpenROAD's extractor,
# with the kit's via resistances, as the sign-off extracts. The layout tool's
# own extraction gives the metal of every via a capacitance that the
# sign-off's leaves out, 8 % more over all nets and a third more on the
# shortest, and read the worst setup paths at the slow corner up to 0.32 ns
# slower than the sign-off.
proc extract_corners {} {
  set def $::results_dir/extract.def
  write_def $def

  # Corners that share extraction rules share one extraction, named by the
  # first of them.
  set extracted {}
  set spefs {}
  foreach corner [repair_corner_names] {
    set rules $::rc_rules($corner)
    if {![dict exists $extracted $rules]} {
      dict set extracted $rules $corner
    }
    dict set spefs $corner $::results_dir/[dict get $extracted $rules].spef
  }

  set runs {}
  foreach corner [dict values $extracted] {
    set script $::results_dir/extract_$corner.tcl
    set out [open $script w]
    foreach lef [concat [list $::tech_lef $::cell_lef] $::sram_lef] {
      puts $out [list read_lef $lef]
    }
    puts $out [list read_def $def]
    foreach {layer ohms} $::via_resistance {
      puts $out "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
    }
    puts $out [list extract_parasitics -ext_model_file $::rc_rules($corner)]
    puts $out [list write_spef $::results_dir/$corner.spef]
    close $out
    set command [list $::extractor -no_init -no_splash -threads $::thread_count -exit $script]
    lappend runs $corner [open |[concat $command [list >& $::results_dir/extract_$corner.log]] w]
  }
  foreach {corner run} $runs {
    if {[catch {close $run}]} {
      error "extraction of the $corner corner failed, log in $::results_dir/extract_$corner.log"
    }
  }
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }

  # The port budgets count from the register nearest the mean clock arrival,
  # which only the extracted wires find, so the constraints are read again.
  # The parasitics follow them once more, because a load set after them is
  # timed wrongly until they are read again.
  read_tree_constraints
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

proc report_corners {title} {
  puts "== $title"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  # With more than one corner on a side, each corner's worst slack too
  if {[llength [repair_corner_names]] > 2} {
    foreach corner [repair_corner_names] {
      puts "corner $corner, setup and hold"
      report_checks -path_delay max -scene $corner -format slack_only -digits 3
      report_checks -path_delay min -scene $corner -format slack_only -digits 3
      report_clock_latency -scenes $corner -digits 3
      report_check_types -max_slew -scenes $corner -max_count 3 -digits 3
    }
  }
}

# =============================================================================
# Clock balance
# =============================================================================

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# late rising arrival at the output of a buffer, at ss
proc output_arrival {inst} {
  set pin [$inst getName]/[[[clock_output $inst] getMTerm] getName]
  tee -quiet -variable text [list report_arrival -scene $::balance_corner -digits 4 [get_pins $pin]]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clock arrival at $pin"
  }
  return $late
}

# level-1 buffers of the port by the level-2 buffer above them, and their
# output arrivals
proc level1_arrivals {port} {
  set subtrees {}
  foreach inst [$::block getInsts] {
    if {[string match ${port}_level1_* [$inst getName]] && ![string match *_delay [$inst getName]]} {
      set driver [[net_driver [[$inst findITerm A] getNet]] getInst]
      if {[string match *_delay [$driver getName]]} {
        set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
      }
      dict lappend subtrees [$driver getName] [list $inst [output_arrival $inst]]
    }
  }
  return $subtrees
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc report_level1 {title subtrees} {
  set values {}
  dict for {head members} $subtrees {
    foreach member $members {
      lappend values [lindex $member 1]
    }
  }
  puts [format "clock balance: %s, level-1 outputs from %.3f to %.3f ns" $title \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return [tcl::mathfunc::max {*}$values]
}

# delay cell and master pairs that a level-1 buffer may take
proc balance_pairs {} {
  set pairs {}
  foreach cell $::clock_balance_cells {
    foreach master $::clock_balance_masters {
      lappend pairs [list $cell $master]
    }
  }
  return $pairs
}

# worst late slew on the output net of a buffer, at its driver and loads
proc output_net_slew {inst} {
  set worst 0.0
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Each level-1 buffer of MEMBERS, with the delay cell ahead of it, takes the
# pair whose output comes nearest TARGET, each pair timed in place. Two
# passes take in how each choice moves its neighbours. Returns the buffers
# whose pair changed.
#
# A weak master on a long level-1 net can come nearest the target and still
# leave the net over the slew limit, which no later stage repairs on the
# clock, so a pair over clock_balance_slew is taken only where every pair
# is, and then the one of least slew.
proc tune_level1 {members target} {
  set db [ord::get_db]
  set changed {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach member $members {
      set inst  [lindex $member 0]
      set delay [$::block findInst [$inst getName]_delay]
      set before [list [[$delay getMaster] getName] [[$inst getMaster] getName]]
      set best  ""
      foreach pair [balance_pairs] {
        lassign $pair cell master
        $delay swapMaster [$db findMaster $cell]
        $inst swapMaster [$db findMaster $master]
        set slew [output_net_slew $inst]
        if {$slew <= $::clock_balance_slew} {
          set rank [list 0 [expr {abs([output_arrival $inst] - $target)}]]
        } else {
          set rank [list 1 $slew]
        }
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0]
            || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
          set best [list {*}$rank $cell $master]
        }
      }
      lassign $best over figure cell master
      $delay swapMaster [$db findMaster $cell]
      $inst swapMaster [$db findMaster $master]
      if {[list $cell $master] ne $before} {
        lappend changed $inst $delay
      }
    }
    report_level1 "pass $pass" [level1_arrivals $::clock_balance_port]
  }
  return [lsort -unique $changed]
}
