# -----------------------------------------------------------------------------
# power.tcl : power of every instance on the workload activity
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage_db       [setting_from_env POWER_DB         $results_dir/4_cts.odb]
set parasitics     [setting_from_env POWER_PARASITICS placement]
set vcd_file       [setting_from_env POWER_VCD        build/power/workload.vcd]
set vcd_scope      [setting_from_env POWER_SCOPE      activity_dump/bench/dut]
set vcd_window     [setting_from_env POWER_WINDOW     ""]
set activity_file  [setting_from_env POWER_ACTIVITY   build/power/activity.tsv]
set annotation     [setting_from_env POWER_ANNOTATION all]
set power_dir      [setting_from_env POWER_DIR        build/power/cts]

foreach file [list $stage_db $vcd_file] {
  if {![file readable $file]} {
    error "power: $file cannot be read"
  }
}
if {$annotation ni {ports gates all}} {
  error "power: POWER_ANNOTATION is $annotation, not ports, gates or all"
}
file mkdir $power_dir

# =============================================================================
# Design at the typical corner
# =============================================================================

read_liberty $typical_lib
foreach view $sram_lib { read_liberty $view }
read_db $stage_db

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_cmd_units -time ns

# =============================================================================
# Parasitics
# =============================================================================

# placement and global_routing are estimates, extract takes the typical
# rules, and any other value names a SPEF file.
switch -- $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -ext_model_file $rc_rules(typical)
    write_spef $power_dir/typical.spef
    read_spef $power_dir/typical.spef
  }
  default {
    read_spef $parasitics
  }
}

# =============================================================================
# Activity
# =============================================================================

# A window is a begin and an optional end, in the dump's time steps.
set window_options {}
lassign $vcd_window begin end
if {$begin ne ""} {
  lappend window_options -begin_time $begin
}
if {$end ne ""} {
  lappend window_options -end_time $end
}
read_vcd -scope $vcd_scope {*}$window_options $vcd_file

# The dump comes from the RTL, so only the ports match the flat layout by
# name. A gated clock would be propagated from its enable as if it were data
# and clock its registers far too seldom, so every gate output, copies
# included, takes the activity of its RTL gate, and every register output
# that of its RTL bit. The table gives densities per second, and the
# commands take them per ns.
set activity  [dict create gate {} register {}]
set annotated [dict create gate 0 register 0 missing 0]
if {$annotation ne "ports"} {
  set handle [open $activity_file]
  gets $handle header
  if {$header ne "kind\tname\tdensity\tduty"} {
    error "power: $activity_file does not start with the activity header"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] kind name density duty
    if {![dict exists $activity $kind] || ![string is double -strict $density] || ![string is double -strict $duty]} {
      error "power: $activity_file holds the unreadable line '$line'"
    }
    dict set activity $kind $name [list [expr {$density * 1e-9}] $duty]
  }
  close $handle

  foreach cell [get_cells *] {
    set name   [string map {\\ {}} [get_full_name $cell]]
    set master [get_property $cell ref_name]
    if {[string match *dlclkp* $master]} {
      regsub {\.u_cell(_copy[0-9]+|_[a-z]+_[0-9]+)?$} $name {} gate
      set pin  GCLK
      set kind gate
      set key  $gate
    } elseif {$annotation eq "all" && [string match $flop_pattern $master]} {
      set pin  Q
      set kind register
      set key  $name
    } else {
      continue
    }
    if {![dict exists $activity $kind $key]} {
      dict incr annotated missing
      continue
    }
    lassign [dict get $activity $kind $key] density duty
    set_power_activity -pins [get_pins -of_objects $cell -filter "lib_pin_name == $pin"] -density $density -duty $duty
    dict incr annotated $kind
  }
}
puts [format "power: %d gate outputs and %d register outputs annotated, %d gates and registers not in the table" \
  [dict get $annotated gate] [dict get $annotated register] [dict get $annotated missing]]

# =============================================================================
# Reports
# =============================================================================

tee -file $power_dir/power.log {report_power -digits 4}

set table [open $power_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

# registers and macros, cells with a clock on an output, and the clock ports
set groups [open $power_dir/clocks.log w]
foreach cell [all_registers -cells] {
  puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $cell]]"
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[llength [get_property $pin clocks]] > 0} {
    puts $groups "GROUP clock [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]"
  }
}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  puts $groups "CLOCK $port [get_property $clock period] [llength [all_registers -clock $clock]]"
}
close $groups

puts "power: $power_dir/instances.tsv and $power_dir/clocks.log from [file tail $stage_db], parasitics $parasitics"
