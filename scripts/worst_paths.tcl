# -----------------------------------------------------------------------------
# worst_paths.tcl : worst path of each clock and check
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set def_file  [setting_from_env WORST_PATHS_DEF    $results_dir/final.def]
set spef_dir  [setting_from_env WORST_PATHS_SPEF   ""]
set corner    [setting_from_env WORST_PATHS_CORNER ss_100C_1v60]
set report    [setting_from_env WORST_PATHS_REPORT $results_dir/worst_paths_$corner.txt]

# corner names of the sign-off parasitics, and the library for each
array set corner_sdc  [list func $sdc_file shift $shift_sdc_file]
foreach {name views} $check_corners {
  set corner_lib($name) [lindex $views 0]
}

# setup-side checks at the slow corners, hold-side at the fast ones, both at
# the typical corner
set runs {}
foreach name [array names corner_lib] {
  foreach mode {func shift} {
    switch -glob $name {
      ss_* { lappend runs $name $mode max }
      ff_* { lappend runs $name $mode min }
      default { lappend runs $name $mode max $name $mode min }
    }
  }
}

if {![info exists corner_lib($corner)]} {
  puts "worst_paths: FAIL, unknown corner $corner"
  exit 1
}
if {$spef_dir eq ""} {
  puts "worst_paths: FAIL, WORST_PATHS_SPEF names no folder of parasitics"
  exit 1
}
set spef_file $spef_dir/$corner.spef
if {![file readable $spef_file]} {
  puts "worst_paths: FAIL, $spef_file cannot be read"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lef { read_lef $view }
read_liberty $corner_lib($corner)
foreach view $sram_lib { read_liberty $view }
read_def $def_file
read_spef $spef_file

set out [open $report w]
puts $out "Worst path of each clock and check at $corner, [file tail $def_file] with $spef_file"
close $out

# The check of a path end: its role (setup, recovery and so on), marked as a
# bound where a set_max_delay sets the required time.
proc check_of {path} {
  if {[$path is_output_delay]} {
    return "output"
  }
  if {[$path is_gated_clock]} {
    return "clock gating"
  }
  set role [$path check_role]
  if {[$path is_path_delay]} {
    return "$role bound"
  }
  return $role
}

set found 0
foreach {run_corner mode side} $runs {
  if {$run_corner ne $corner} {
    continue
  }
  set ::clock_tree_built 1
  read_sdc $corner_sdc($mode)
  set_propagated_clock [all_clocks]

  foreach clock {core_clk fabric_clk} {
    array unset worst
    set paths [find_timing_paths -path_delay $side -to [get_clocks $clock] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set check [check_of $path]
      set slack [get_property $path slack]
      if {![info exists worst($check)] || $slack < [get_property $worst($check) slack]} {
        set worst($check) $path
      }
    }
    if {[array size worst] == 0} {
      puts "worst_paths: FAIL, no $side path to $clock in $mode"
      exit 1
    }

    foreach check [lsort [array names worst]] {
      set path  $worst($check)
      set slack [get_property $path slack]
      set from  [get_property $path startpoint]
      set to    [get_property $path endpoint]
      incr found
      puts [format "worst_paths: %-5s %-10s %-15s slack %7.3f ns, %s to %s" $mode $clock $check \
        $slack [get_full_name $from] [get_full_name $to]]
      set out [open $report a]
      puts $out "\n== $mode $corner $clock $check, slack [format %.3f $slack] ns"
      close $out
      tee -append -file $report [list report_checks -path_delay $side -from $from -to $to \
        -format full_clock_expanded -fields {fanout cap slew} -digits 3]
    }
  }
}

if {$found == 0} {
  puts "worst_paths: FAIL, no path found"
  exit 1
}
puts "worst_paths: $found paths in $report"
