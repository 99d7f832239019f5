# -----------------------------------------------------------------------------
# clock_insertion.tcl : clock insertion limit and matched port groups
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file [setting_from_env INSERTION_ODB   $results_dir/final.odb]
set mode        [setting_from_env INSERTION_MODE  func]
set limit       [setting_from_env INSERTION_LIMIT 3.5]
set report      [setting_from_env INSERTION_REPORT $results_dir/clock_insertion_$mode.txt]
set tolerance   [setting_from_env INSERTION_TOLERANCE ""]
set sdc_file    [expr {$mode eq "shift" ? $shift_sdc_file : $sdc_file}]

# The corners of the project's checks, by the kit's names
set corner_names [dict keys $check_corners]
foreach corner $corner_names {
  lassign [dict get $check_corners $corner] corner_lib($corner) corner_rules($corner)
}

# A corner's group tolerance stands in the settings under its own name or
# the first two letters of it (ss, tt, ff). A tolerance of "scaled" is the
# slow corners' tolerance scaled by this corner's mean insertion against the
# largest of theirs, and never above it.
proc match_tolerance {corner} {
  foreach key [list $corner [string range $corner 0 1]] {
    if {[dict exists $::clock_match_tolerance $key]} {
      return [dict get $::clock_match_tolerance $key]
    }
  }
  return ""
}

set faults {}

# =============================================================================
# Design
# =============================================================================

define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $corner_lib($corner)
  foreach view $sram_lib { read_liberty -corner $corner $view }
}
read_db $layout_file

# A clock-path slew limit would need its own measurement at every tree pin,
# which this script does not make, so such constraints are refused.
set sdc_handle [open $sdc_file]
set sdc_text   [read $sdc_handle]
close $sdc_handle
if {[regexp -line {^\s*set_max_transition\s.*-clock_path} $sdc_text]} {
  puts "FAIL: $sdc_file limits clock-path slew, which this script does not measure"
  exit 1
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# =============================================================================
# Parasitics
# =============================================================================

set block  [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Corners with the same extraction rules share one extraction.
  set extracted {}
  foreach corner $corner_names {
    if {![dict exists $extracted $corner_rules($corner)]} {
      extract_parasitics -ext_model_file $corner_rules($corner)
      set spef [file rootname $report]_$corner.spef
      write_spef $spef
      dict set extracted $corner_rules($corner) $spef
    }
    read_spef -corner $corner [dict get $extracted $corner_rules($corner)]
  }
  set parasitics "extracted"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# =============================================================================
# Sinks
# =============================================================================

# register clock pins, and the clock pins of every macro
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]

# A macro clock pin of an unused port is tied off and carries no clock.
proc is_tied {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::tie_master} {
      return 1
    }
  }
  return 0
}

# =============================================================================
# Insertion
# =============================================================================

set rows {}
foreach corner $corner_names {
  set count 0
  set tied  0
  array unset earliest
  array unset latest
  array unset worst_pin
  array unset late_sum
  array unset late_count
  foreach pin $sinks {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set found 1
      set arrival($corner,[get_full_name $pin]) $late
      set sink_clock([get_full_name $pin]) $clock
      set late_sum($clock)   [expr {[info exists late_sum($clock)] ? $late_sum($clock) + $late : $late}]
      set late_count($clock) [expr {[info exists late_count($clock)] ? $late_count($clock) + 1 : 1}]
      if {![info exists latest($clock)] || $late > $latest($clock)} {
        set latest($clock)    $late
        set worst_pin($clock) [get_full_name $pin]
      }
      if {![info exists earliest($clock)] || $early < $earliest($clock)} {
        set earliest($clock) $early
      }
      if {$late > $limit} {
        lappend faults [format "%s %s: %s at %.3f ns" $mode $corner [get_full_name $pin] $late]
      }
    }
    if {$found} {
      incr count
    } elseif {[is_tied $pin]} {
      incr tied
    } else {
      lappend faults "$mode $corner: no clock arrival at [get_full_name $pin]"
    }
  }
  foreach clock [lsort [array names latest]] {
    lappend rows [format "%-6s %-12s %-11s %6d %6d %9.3f %9.3f %9.3f  %s" $mode $corner $clock $count $tied \
      $earliest($clock) [expr {$late_sum($clock) / $late_count($clock)}] $latest($clock) $worst_pin($clock)]
  }
  if {[array size latest] == 0} {
    lappend faults "$mode $corner: no sink has a clock arrival"
  }
}

# =============================================================================
# Matched port groups
# =============================================================================

# The chip clocks the binner and the decoder at one insertion figure, so the
# port registers of both groups must arrive together in functional mode.
# Registers are traced from the ports, through logic only.
array set flop_clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set flop_clock_pin([get_full_name [get_cells -of_objects $pin]]) [get_full_name $pin]
}

proc group_clock_pins {patterns} {
  set inputs  {}
  set outputs {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set pins {}
  if {[llength $inputs] > 0} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set clock_pins {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[info exists ::flop_clock_pin($cell)]} {
      lappend clock_pins $::flop_clock_pin($cell)
    }
  }
  return [lsort -unique $clock_pins]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Differences between the group means are listed ahead of single registers.
set group_rows      {}
set match_rows      {}
set member_rows     {}
set register_faults {}
if {$mode eq "func"} {
  set group_names {}
  foreach {group patterns} $clock_matched_groups {
    lappend group_names $group
    set members($group) [group_clock_pins $patterns]
    if {[llength $members($group)] == 0} {
      lappend faults "$mode: matched group $group is empty, no register found from the ports $patterns"
    }
  }
  if {[llength $group_names] != 2} {
    lappend faults "$mode: [llength $group_names] matched groups in the settings, where two are compared"
  }

  # register clock pins of the groups' clock, for the tree mean
  set group_clock ""
  foreach group $group_names {
    foreach pin $members($group) {
      if {$group_clock eq "" && [info exists sink_clock($pin)]} {
        set group_clock $sink_clock($pin)
      }
    }
  }
  set tree_pins {}
  foreach cell [array names flop_clock_pin] {
    set pin $flop_clock_pin($cell)
    if {[info exists sink_clock($pin)] && $sink_clock($pin) eq $group_clock} {
      lappend tree_pins $pin
    }
  }

  # mean insertion of the groups' clock at every corner, and the slow
  # corners' reference for scaled tolerances
  array set tree_means {}
  set reference_mean 0.0
  set reference_tolerance ""
  foreach corner $corner_names {
    set tree_values {}
    foreach pin $tree_pins {
      if {[info exists arrival($corner,$pin)]} {
        lappend tree_values $arrival($corner,$pin)
      }
    }
    if {[llength $tree_values] == 0} {
      continue
    }
    set tree_means($corner) [mean_of $tree_values]
    set given [match_tolerance $corner]
    if {[string is double -strict $given] && $tree_means($corner) > $reference_mean} {
      set reference_mean $tree_means($corner)
      set reference_tolerance $given
    }
  }

  foreach corner $corner_names {
    set given [match_tolerance $corner]
    if {$tolerance ne ""} {
      set allowed $tolerance
    } elseif {[string is double -strict $given]} {
      set allowed $given
    } elseif {$given eq "scaled" && $reference_tolerance ne "" && [info exists tree_means($corner)]} {
      set allowed [expr {min($reference_tolerance, $reference_tolerance * $tree_means($corner) / $reference_mean)}]
    } else {
      lappend faults "$mode $corner: no matched group tolerance for this corner"
      continue
    }
    if {![info exists tree_means($corner)]} {
      lappend faults "$mode $corner: no register of the matched groups' clock has an arrival"
      continue
    }
    set tree_mean $tree_means($corner)

    set means {}
    set port_values {}
    foreach group $group_names {
      set values {}
      foreach pin $members($group) {
        if {![info exists arrival($corner,$pin)]} {
          lappend faults "$mode $corner: matched group $group has no clock arrival at $pin"
          continue
        }
        lappend values $arrival($corner,$pin)
      }
      if {[llength $values] == 0} {
        continue
      }
      set mean [mean_of $values]
      lappend means $mean
      set spread 0.0
      foreach pin $members($group) {
        if {![info exists arrival($corner,$pin)]} {
          continue
        }
        set offset [expr {$arrival($corner,$pin) - $mean}]
        set spread [expr {max($spread, abs($offset))}]
        lappend member_rows [format "%-6s %-12s %-8s %9.3f %+8.1f  %s" $mode $corner $group \
          $arrival($corner,$pin) [expr {1000 * $offset}] $pin]
        if {abs($offset) > $allowed} {
          lappend register_faults [format "%s %s: %s register %s lies %.1f ps from its group mean, over the %.1f ps tolerance" \
            $mode $corner $group $pin [expr {1000 * $offset}] [expr {1000 * $allowed}]]
        }
      }
      lappend port_values {*}$values
      lappend group_rows [format "%-6s %-12s %-8s %5d %9.3f %9.3f %9.3f %9.1f %+10.1f" $mode $corner $group \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {1000 * $spread}] [expr {1000 * ($mean - $tree_mean)}]]
    }

    if {[llength $means] == 2} {
      set difference [expr {[lindex $means 0] - [lindex $means 1]}]
      set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
      lappend match_rows [format "%-6s %-12s %+10.1f %10.1f %9.3f %9.3f" $mode $corner \
        [expr {1000 * $difference}] [expr {1000 * $allowed}] $port_mean $tree_mean]
      if {abs($difference) > $allowed} {
        lappend faults [format "%s %s: matched group means differ by %.1f ps (%s %.3f ns, %s %.3f ns), over the %.1f ps tolerance" \
          $mode $corner [expr {1000 * $difference}] [lindex $group_names 0] [lindex $means 0] \
          [lindex $group_names 1] [lindex $means 1] [expr {1000 * $allowed}]]
      }
    }
  }
}

set faults [concat $faults $register_faults]

# =============================================================================
# Report
# =============================================================================

set handle [open $report w]
puts $handle "clock insertion, mode $mode, $parasitics, limit $limit ns, [llength $sinks] sinks"
puts $handle [format "%-6s %-12s %-11s %6s %6s %9s %9s %9s  %s" mode corner clock timed tied "early ns" "mean ns" "late ns" "latest sink"]
puts $handle [join $rows \n]
if {[llength $group_rows] > 0} {
  puts $handle "\nmatched port groups, late arrival"
  puts $handle [format "%-6s %-12s %-8s %5s %9s %9s %9s %9s %10s" mode corner group regs "mean ns" "min ns" "max ns" \
    "spread ps" "tree ps"]
  puts $handle [join $group_rows \n]
  puts $handle [format "%-6s %-12s %10s %10s %9s %9s" mode corner "diff ps" "limit ps" "ports ns" "tree ns"]
  puts $handle [join $match_rows \n]
}
if {[llength $faults] > 0} {
  puts $handle "\n[llength $faults] faults:\n[join [lrange $faults 0 49] \n]"
}
close $handle

if {[llength $member_rows] > 0} {
  set handle [open [file rootname $report]_registers.txt w]
  puts $handle "matched port registers, mode $mode, $parasitics"
  puts $handle [format "%-6s %-12s %-8s %9s %8s  %s" mode corner group "late ns" "mean ps" "clock pin"]
  puts $handle [join $member_rows \n]
  close $handle
}

puts [join $rows \n]
if {[llength $group_rows] > 0} {
  puts [join $group_rows \n]
  puts [join $match_rows \n]
}
if {[llength $faults] > 0} {
  puts "FAIL: [llength $faults] faults, such as:\n[join [lrange $faults 0 9] \n]"
  exit 1
}
if {$mode eq "func"} {
  puts "clock insertion within $limit ns at every sink, matched groups within tolerance, report in $report"
} else {
  puts "clock insertion within $limit ns at every sink, report in $report"
}
