# -----------------------------------------------------------------------------
# lane_port_paths.tcl : timing paths between the ports and the kernel lanes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow common.tcl]

set mode        [setting_from_env LANE_PATHS_MODE   func]
set corner      [setting_from_env LANE_PATHS_CORNER ss_100C_1v60]
set layout_file [setting_from_env LANE_PATHS_ODB    $results_dir/final.odb]
set spef_file   [setting_from_env LANE_PATHS_SPEF   [file join [file dirname $results_dir] views $design_top.$corner.spef]]
set report      [setting_from_env LANE_PATHS_REPORT $results_dir/lane_port_paths_${mode}_$corner.txt]

set run_name ""
proc fail {text} {
  puts "lane_port_paths: FAIL $::run_name$text"
  exit 1
}

# mode and corner
array set mode_sdc [list func $sdc_file shift $shift_sdc_file]
if {![info exists mode_sdc($mode)]} {
  fail "unknown mode '$mode', not one of [lsort [array names mode_sdc]]"
}
if {![dict exists $check_corners $corner]} {
  fail "unknown corner '$corner', not one of [dict keys $check_corners]"
}
set run_name   "$mode $corner, "
set mode_file  [setting_from_env LANE_PATHS_SDC $mode_sdc($mode)]
set corner_lib [lindex [dict get $check_corners $corner] 0]

if {![info exists lane_master]} {
  fail "the settings name no lane master, FLOW_CONFIG_SETTINGS must name the x8 settings"
}
foreach file [concat [list $corner_lib] $sram_lib [list $layout_file $spef_file $mode_file]] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "$file cannot be read"
  }
}

# =============================================================================
# Design
# =============================================================================

read_liberty $corner_lib
foreach view $sram_lib { read_liberty $view }
read_db $layout_file

set lane_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lane_names [$inst getName]
  }
}
if {[llength $lane_names] == 0} {
  fail "no instance of $lane_master in $layout_file"
}
set lanes [get_cells $lane_names]
if {[llength $lanes] != [llength $lane_names]} {
  fail "the timer finds [llength $lanes] of the [llength $lane_names] lanes"
}

read_spef $spef_file

set ::clock_tree_built 1
set sdc_file $mode_file
if {[catch read_constraints message]} {
  fail "$mode_file: $message"
}
set_propagated_clock [all_clocks]

# =============================================================================
# Lane pins
# =============================================================================

# Clock pins are left out of the data pins, because the clock tree reaches
# them from the clock ports as an unconstrained path, which is no data path.
set lane_clock_pins  {}
set lane_input_pins  {}
set lane_output_pins {}
foreach pin [get_pins -of_objects $lanes] {
  if {[get_property $pin is_register_clock]} {
    lappend lane_clock_pins $pin
  } elseif {[get_property $pin direction] eq "input"} {
    lappend lane_input_pins $pin
  } else {
    lappend lane_output_pins $pin
  }
}
foreach {kind pins} [list clock $lane_clock_pins input $lane_input_pins output $lane_output_pins] {
  if {[llength $pins] == 0} {
    fail "the lanes have no $kind pins"
  }
}
set lane_data_pins [concat $lane_input_pins $lane_output_pins]

# arcs into each lane pin, and those that the timer has turned off
# Each line of the disabled-arc report names a cell arc by its instance,
# from pin and to pin, or a wire by its two pins.
tee -quiet -variable disabled_text report_disabled_edges
set disabled_arcs {}
foreach line [split $disabled_text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 3} {
    continue
  }
  if {[string first / [lindex $words 0]] < 0} {
    set to "[lindex $words 0]/[lindex $words 2]"
  } else {
    set to [lindex $words 1]
  }
  dict incr disabled_arcs $to
}

foreach pin [concat $lane_clock_pins $lane_data_pins] {
  set name  [get_full_name $pin]
  set class [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
  set arcs  [llength [get_timing_edges -to $pin]]
  set off   [expr {[dict exists $disabled_arcs $name] ? [dict get $disabled_arcs $name] : 0}]
  dict incr pin_count $class
  dict incr arc_count $class $arcs
  dict incr off_count $class $off
}

# =============================================================================
# Path search
# =============================================================================

# A setup or hold check at a macro pin ends its path there, which -to
# catches, while -through catches a path that goes on from a lane pin.
# Unconstrained paths are searched too, because neither mode gives scan_en
# or test_mode an input delay. A search that fills its limit may have left
# paths out, so it stops the run.
set path_limit 100000
set searches [list \
  in_to_lane  to      [list -from [all_inputs] -to $lane_input_pins] \
  in_to_lane  through [list -from [all_inputs] -through $lane_data_pins] \
  lane_to_out from    [list -from $lanes -to [all_outputs]] \
  lane_to_out through [list -through $lane_data_pins -to [all_outputs]]]

set found  {}
set counts [dict create in_to_lane 0 lane_to_out 0]
set listed {}
foreach {class form arguments} $searches {
  set paths [find_timing_paths {*}$arguments -path_delay min_max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count $path_limit]
  if {[llength $paths] >= $path_limit} {
    fail "the $class search by -$form reached the limit of $path_limit paths"
  }
  if {[llength $paths] > 0} {
    lappend listed $class $form $arguments
  }
  foreach path $paths {
    set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
    set times [lmap point [get_property $path points] {get_property $point arrival}]
    # A path that both forms find is counted once.
    set key [list $class [$path min_max] [$path end_transition] $pins $times]
    if {[dict exists $found $key]} {
      continue
    }
    set role [expr {[$path is_unconstrained] ? "unconstrained" : [$path check_role]}]
    dict set found $key [list $class [$path min_max] $role [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    dict incr counts $class
  }
}

# =============================================================================
# Ports in the lanes' cones
# =============================================================================

# The cones follow the arcs that the timer keeps after case analysis but
# ignore exceptions, so a port that a false path or a bound hides from the
# search still shows here.
proc ports_of {objects} {
  set names {}
  foreach object $objects {
    set name [get_full_name $object]
    if {[llength [get_ports -quiet [list $name]]] > 0} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}
set fanin_ports  [ports_of [get_fanin -to $lane_input_pins -startpoints_only -trace_arcs enabled]]
set fanout_ports [ports_of [get_fanout -from $lane_output_pins -endpoints_only -trace_arcs enabled]]

# =============================================================================
# Report
# =============================================================================

set out [open $report w]
puts $out "Timing paths between the ports and the kernel lanes, $mode mode at $corner"
puts $out "[file tail $layout_file] with $spef_file and $mode_file"
puts $out ""
puts $out "Lanes ($lane_master):"
foreach name $lane_names {
  puts $out "  $name"
}
puts $out ""
puts $out "Lane pins by name, over all lanes, with the timer's arcs into each pin"
puts $out [format "  %-8s %5s %6s %9s" pin count arcs disabled]
foreach class [lsort [dict keys $pin_count]] {
  puts $out [format "  %-8s %5d %6d %9d" $class [dict get $pin_count $class] [dict get $arc_count $class] \
    [dict get $off_count $class]]
}
puts $out ""
puts $out "Ports in the fan-in of the lane inputs: [expr {[llength $fanin_ports] ? [join $fanin_ports] : {none}}]"
puts $out "Ports in the fan-out of the lane outputs: [expr {[llength $fanout_ports] ? [join $fanout_ports] : {none}}]"
puts $out ""
puts $out "Paths: [dict get $counts in_to_lane] from an input port to a lane pin, [dict get $counts lane_to_out] from a lane to an output port"
if {[dict size $found] > 0} {
  puts $out [format "  %-11s %-3s %-13s %9s  %s" class end check slack "startpoint -> endpoint"]
  foreach row [dict values $found] {
    lassign $row class extreme role slack from to
    set slack [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
    puts $out [format "  %-11s %-3s %-13s %9s  %s -> %s" $class $extreme $role $slack $from $to]
  }
}
close $out

foreach {class form arguments} $listed {
  set out [open $report a]
  puts $out "\n== $class, search by -$form"
  close $out
  tee -quiet -append -file $report [list report_checks {*}$arguments -path_delay min_max -unconstrained \
    -group_path_count $path_limit -endpoint_path_count $path_limit -format full_clock_expanded -digits 3]
}

puts [format "lane_port_paths: %s %s in_to_lane %d lane_to_out %d fanin_ports %d fanout_ports %d" \
  $mode $corner [dict get $counts in_to_lane] [dict get $counts lane_to_out] \
  [llength $fanin_ports] [llength $fanout_ports]]
if {[dict get $counts in_to_lane] + [dict get $counts lane_to_out] + [llength $fanin_ports] + [llength $fanout_ports] > 0} {
  fail "a port reaches a lane or a lane reaches a port, listed in $report"
}
puts "lane_port_paths: report in $report"
