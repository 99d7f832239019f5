# -----------------------------------------------------------------------------
# report_place.tcl : placed timing and legality at the slow corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 3_place
read_constraints
estimate_parasitics -placement

set block   [ord::get_db_block]
set report  $results_dir/report_place.txt
set faults  {}

# =============================================================================
# Constraints
# =============================================================================

# port or pin that drives a net, seen back through repeaters
proc net_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Scan outputs and the scan inputs of the first flops carry shift data only,
# which the shift constraints time, so they may stay untimed here.
proc shift_only {name} {
  set block [ord::get_db_block]
  if {[string match scan_out* $name]} {
    return 1
  }
  if {![regexp {^(.*)/SCD$} $name -> inst_name]} {
    return 0
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  return [string match scan_in* [net_source [[$inst findITerm SCD] getNet]]]
}

tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -verbose}
set untimed      {}
set shift_ends   0
foreach line [split $setup_log \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  if {[shift_only $name]} {
    incr shift_ends
  } else {
    lappend untimed $name
  }
}
if {[regexp -nocase {unconstrained} $setup_log] && $shift_ends == 0 && [llength $untimed] == 0} {
  lappend faults "unconstrained endpoints that could not be read:\n$setup_log"
}
if {[llength $untimed] > 0} {
  lappend faults "[llength $untimed] unconstrained endpoints, such as [join [lrange $untimed 0 4] {, }]"
}

# =============================================================================
# Macros
# =============================================================================

set core   [$block getCoreArea]
set grid   [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "[$inst getName] is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend faults "[$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set peer [$other getBBox]
    if {[$box xMin] < [$peer xMax] && [$peer xMin] < [$box xMax] &&
        [$box yMin] < [$peer yMax] && [$peer yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# =============================================================================
# Placement and supplies
# =============================================================================

if {[catch {check_placement -verbose} message]} {
  lappend faults "check_placement: $message"
}

foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "check_power_grid $net: $message"
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
      }
    }
  }
}

# =============================================================================
# Timing
# =============================================================================

set summary {}
foreach clock {core_clk fabric_clk} {
  set ends [find_timing_paths -path_delay max -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach end $ends {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
  set hold [find_timing_paths -path_delay min -path_group $clock -group_path_count 1]
  set whs [expr {[llength $hold] ? [get_property [lindex $hold 0] slack] : 0.0}]
  lappend summary [format "%-11s  WNS %8.3f ns  TNS %10.3f ns  failing %5d  worst hold %7.3f ns" \
    $clock $wns $tns [llength $ends] $whs]
}

# =============================================================================
# Scan enable tree
# =============================================================================

set pending      [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set tree_loads   0
set tree_fanout  0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL"} {
    continue
  }
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr tree_buffers
      lappend pending [repeater_output $inst]
    } else {
      incr tree_loads
    }
  }
  set tree_fanout [expr {max($tree_fanout, $fanout)}]
}
if {$tree_fanout > $scan_enable_fanout_limit} {
  lappend faults "scan_en drives $tree_fanout loads from one net"
}

set file [open $report.part w]
puts $file "placed design at ss_100C_1v60, func constraints, placement parasitics\n"
puts $file [join $summary \n]
puts $file [format "\nshift-only endpoints untimed in this mode: %d" $shift_ends]
puts $file [format "scan_en tree: %d buffers and inverters, %d loads, largest fanout %d" $tree_buffers $tree_loads $tree_fanout]
close $file

foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 >> $report.part
}
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report.part

puts [join $summary \n]
if {[llength $faults] > 0} {
  puts "FAILED:\n[join $faults \n]"
  exit 1
}
file rename -force $report.part $report
puts "placement checks passed, report in $report"
