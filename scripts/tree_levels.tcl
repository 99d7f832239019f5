# -----------------------------------------------------------------------------
# tree_levels.tcl : clock arrival at each level of the core tree
# -----------------------------------------------------------------------------
#
# Late rising arrival at ss at the output of every root, level-2 and level-1
# buffer of a clock, on given parasitics, with the earliest and latest of
# each level. Environment: TREE_DEF, TREE_SPEF, TREE_PORT (core_clk),
# TREE_REPORT.

source [file join [file dirname [info script]] .. flow common.tcl]

set def_file  [setting_from_env TREE_DEF    $results_dir/final.def]
set spef_file [setting_from_env TREE_SPEF   ""]
set port      [setting_from_env TREE_PORT   core_clk]
set report    [setting_from_env TREE_REPORT $results_dir/tree_levels.txt]

# A corner of the settings' check corners may stand in for the slow library.
set corner    [setting_from_env TREE_CORNER ""]
if {$corner ne ""} {
  if {![dict exists $check_corners $corner]} {
    puts "tree_levels: FAIL, corner '$corner' is not one of [dict keys $check_corners]"
    exit 1
  }
  set slow_lib [lindex [dict get $check_corners $corner] 0]
}

foreach {what file} [list DEF $def_file parasitics $spef_file] {
  if {$file eq "" || ![file readable $file]} {
    puts "tree_levels: FAIL, $what file '$file' cannot be read"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lef { read_lef $view }
read_liberty $slow_lib
foreach view $sram_lib { read_liberty $view }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set out [open $report w]
puts $out "Late arrival at [expr {$corner ne "" ? $corner : "ss"}] of the $port tree's buffers, [file tail $def_file] with $spef_file"
set found 0
foreach level {root level2 level1} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match ${port}_${level}_* $name] || [string match *_delay $name]} {
      continue
    }
    set pin $name/[[[clock_output $inst] getMTerm] getName]
    tee -quiet -variable text [list report_arrival -digits 4 [get_pins $pin]]
    # the output's edge that follows the clock's rising edge
    set late ""
    if {[regexp {\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text -> rise fall]} {
      set late [expr {[string is double -strict $rise] ? $rise : $fall}]
    }
    if {![string is double -strict $late]} {
      puts "tree_levels: FAIL, no clock arrival at $pin"
      exit 1
    }
    lappend values $late

    # worst transition on the net that the cell drives
    set driver [get_pins $pin]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver]] {
      foreach edge {rise fall} {
        set slew [get_property $load slew_max_$edge]
        if {![string is double -strict $slew]} {
          continue
        }
        set slews($level) [expr {max([info exists slews($level)] ? $slews($level) : 0.0, $slew)}]
      }
    }
    puts $out [format "%-28s %-28s %7.3f" $name [[$inst getMaster] getName] $late]
  }
  if {[llength $values] == 0} {
    puts "tree_levels: FAIL, no $level buffer of $port"
    exit 1
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "tree_levels: %-7s %3d buffers, outputs from %.3f to %.3f ns, %3.0f ps apart, slew at most %.3f ns" \
    $level [llength $values] $low $high [expr {1000 * ($high - $low)}] $slews($level)]
  incr found
}
close $out
puts "tree_levels: list in $report"
