# -----------------------------------------------------------------------------
# fill_cost.tcl : timing cost of metal fill on the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

set layout_file [setting_from_env FILL_COST_ODB    $results_dir/final.odb]
set fill_rules  [setting_from_env FILL_COST_RULES  $platform_dir/fill.json]
set report_file [setting_from_env FILL_COST_REPORT $results_dir/fill_cost.txt]
set work_dir    [file rootname $report_file]
set started     [clock seconds]

proc fail {text} {
  puts "fill_cost: FAIL $text"
  exit 1
}

proc say {text} {
  puts "fill_cost: $text"
}

# =============================================================================
# Design
# =============================================================================

foreach file [list $layout_file $fill_rules] {
  if {![file readable $file]} {
    fail "$file cannot be read"
  }
}
file mkdir $work_dir

# The database is only read. Fill goes into the copy in memory, and nothing
# is written back.
read_corner_libraries
if {[catch {read_db $layout_file} message]} {
  fail "$layout_file cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
  fail "$layout_file holds no routed design"
}
if {[catch {read_tree_constraints} message]} {
  fail "constraints cannot be read: $message"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# =============================================================================
# Extraction and timing
# =============================================================================

array set corner_name {slow ss fast ff cold_slow "ss cold" hot_fast "ff hot"}

proc spef_capacitance {file} {
  set total 0.0
  set nets  0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set total [expr {$total + [lindex $line 2]}]
      incr nets
    }
  }
  close $handle
  if {$nets == 0} {
    fail "$file holds no nets"
  }
  return $total
}

# Worst slack of each path group, and the total negative slack, for one side
# and corner
proc group_slacks {state corner side} {
  tee -quiet -variable text \
    [list report_checks -path_delay $side -format slack_only -corner $corner -digits 4]
  set found 0
  foreach {- group slack} [regexp -all -line -inline {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)\s*$} $text] {
    set ::slack($state,$corner,$side,$group) $slack
    dict set ::groups $group 1
    incr found
  }
  if {$found == 0} {
    fail "no slack in the $side report of $state at $corner:\n$text"
  }
  set tns [total_negative_slack -corner $corner -$side]
  if {![string is double -strict $tns]} {
    fail "no total negative slack for $side of $state at $corner: $tns"
  }
  set ::slack($state,$corner,$side,total) $tns
}

proc measure {state} {
  foreach corner [repair_corner_names] {
    set spef $::work_dir/$corner.spef
    if {[catch {
      extract_parasitics -ext_model_file $::rc_rules($corner)
      write_spef $spef
      read_spef -corner $corner $spef
    } message]} {
      fail "extraction of $state at $corner failed: $message"
    }
    set ::capacitance($state,$corner) [spef_capacitance $spef]
  }
  foreach corner [repair_corner_names] {
    foreach side {max min} {
      group_slacks $state $corner $side
    }
  }
  say [format "%-9s wire capacitance %.2f pF at ss, %.2f pF at ff, setup %.4f ns at ss, hold %.4f ns at ff" \
    $state $::capacitance($state,slow) $::capacitance($state,fast) \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
}

set groups [dict create]
measure none

# =============================================================================
# Fill
# =============================================================================

set fill_box [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                   [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[catch {density_fill -rules $fill_rules -area $fill_box} message]} {
  fail "fill from $fill_rules failed: $message"
}

set fills [$block getFills]
if {[llength $fills] == 0} {
  fail "no fill inserted from $fill_rules"
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set fill_layers {}
foreach fill $fills {
  set rect  [$fill getRect]
  set layer [[$fill getTechLayer] getName]
  if {![dict exists $fill_layers $layer]} {
    dict set fill_layers $layer {shapes 0 area 0.0}
  }
  dict with fill_layers $layer {
    incr shapes
    set area [expr {$area + double([$rect dx]) * [$rect dy] / $dbu / $dbu}]
  }
}
say "[llength $fills] fill shapes on [join [dict keys $fill_layers] {, }]"

measure fill

# Extraction prices fill shapes below grounded metal of the same shapes, so
# they are measured again as wires of a grounded special net, which bounds
# the cost of fill tied or floating.
set tie_net [odb::dbNet_create $block FILL_TIE]
$tie_net setSpecial
$tie_net setSigType GROUND
set tie_wire [odb::dbSWire_create $tie_net ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $tie_wire [$fill getTechLayer] \
    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  odb::dbFill_destroy $fill
}
measure grounded

foreach state {fill grounded} {
  foreach corner [repair_corner_names] {
    if {$capacitance($state,$corner) <= $capacitance(none,$corner)} {
      fail "extraction at $corner finds no capacitance from the fill ($state)"
    }
  }
}

# =============================================================================
# Report
# =============================================================================

set out [open $report_file w]
puts $out "Metal fill cost, func mode, [file tail $layout_file]"
puts $out "Fill rules $fill_rules over the die, [format %.2f $die_area] um2"
puts $out "fill: the fill shapes as extraction reads them"
puts $out "grounded: the same shapes as wires of a grounded net"
puts $out ""
puts $out "Fill by layer"
puts $out [format "  %-6s %9s %12s %7s" layer shapes "area um2" "% die"]
dict for {layer figures} $fill_layers {
  dict with figures {
    puts $out [format "  %-6s %9d %12.1f %7.2f" $layer $shapes $area [expr {100.0 * $area / $die_area}]]
  }
}
puts $out ""
puts $out "Wire capacitance, pF"
puts $out [format "  %-7s %10s %10s %10s" corner none fill grounded]
foreach corner [repair_corner_names] {
  puts $out [format "  %-7s %10.2f %10.2f %10.2f" $corner_name($corner) \
    $capacitance(none,$corner) $capacitance(fill,$corner) $capacitance(grounded,$corner)]
}
puts $out ""
puts $out "Worst slack by path group and total negative slack, ns"
puts $out [format "  %-7s %-5s %-13s %9s %9s %9s %9s %9s" \
  corner check group none fill grounded "d fill" "d ground"]
foreach corner [repair_corner_names] {
  foreach side {max min} check {setup hold} {
    foreach group [concat [dict keys $groups] total] {
      if {![info exists slack(none,$corner,$side,$group)]} {
        continue
      }
      set row {}
      foreach state {none fill grounded} {
        if {![info exists slack($state,$corner,$side,$group)]} {
          fail "$group has no $check slack at $corner ($state)"
        }
        lappend row $slack($state,$corner,$side,$group)
      }
      lassign $row none filled grounded
      puts $out [format "  %-7s %-5s %-13s %9.4f %9.4f %9.4f %+9.4f %+9.4f" \
        $corner_name($corner) $check [expr {$group eq "total" ? "TNS" : $group}] \
        $none $filled $grounded [expr {$filled - $none}] [expr {$grounded - $none}]]
    }
  }
}

# worst paths with grounded fill
puts $out ""
foreach corner [repair_corner_names] {
  set side  [expr {[string match *fast $corner] ? "min" : "max"}]
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $check path at $corner"
  }
  puts $out [format "Worst %s path at %s, grounded fill: %.4f ns, %s to %s" $check $corner_name($corner) \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $out ""
puts $out "Run time [expr {[clock seconds] - $started}] s"
close $out

file delete -force $work_dir
say "report in $report_file, [expr {[clock seconds] - $started}] s"
