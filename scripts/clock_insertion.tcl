# -----------------------------------------------------------------------------
# clock_insertion.tcl : clock insertion delay limit at every sink
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file [setting_from_env INSERTION_ODB   $results_dir/final.odb]
set mode        [setting_from_env INSERTION_MODE  func]
set limit       [setting_from_env INSERTION_LIMIT 3.5]
set report      [setting_from_env INSERTION_REPORT $results_dir/clock_insertion_$mode.txt]
set sdc_file    constraints/$mode.sdc

set corner_names {ss tt ff}
array set corner_lib   [list ss $slow_lib tt $typical_lib ff $fast_lib]
array set corner_rules [list ss $rc_rules(slow) tt $rc_rules(typical) ff $rc_rules(fast)]

set faults {}

# =============================================================================
# Design
# =============================================================================

define_corners {*}$corner_names
foreach corner $corner_names {
  read_liberty -corner $corner $corner_lib($corner)
  read_liberty -corner $corner $sram_lib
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
  foreach corner $corner_names {
    extract_parasitics -ext_model_file $corner_rules($corner)
    set spef $results_dir/clock_insertion_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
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
  foreach pin $sinks {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
    set found 0
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      set found 1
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
    lappend rows [format "%-6s %-4s %-11s %6d %6d %9.3f %9.3f  %s" $mode $corner $clock $count $tied \
      $earliest($clock) $latest($clock) $worst_pin($clock)]
  }
  if {[array size latest] == 0} {
    lappend faults "$mode $corner: no sink has a clock arrival"
  }
}

# =============================================================================
# Report
# =============================================================================

set handle [open $report w]
puts $handle "clock insertion, mode $mode, $parasitics, limit $limit ns, [llength $sinks] sinks"
puts $handle [format "%-6s %-4s %-11s %6s %6s %9s %9s  %s" mode corner clock timed tied "early ns" "late ns" "latest sink"]
puts $handle [join $rows \n]
if {[llength $faults] > 0} {
  puts $handle "\n[llength $faults] faults:\n[join [lrange $faults 0 49] \n]"
}
close $handle

puts [join $rows \n]
if {[llength $faults] > 0} {
  puts "FAIL: [llength $faults] faults, such as:\n[join [lrange $faults 0 9] \n]"
  exit 1
}
puts "clock insertion within $limit ns at every sink, report in $report"
