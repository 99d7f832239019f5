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
puts $out "Late rising arrival at ss of the $port tree's buffers, [file tail $def_file] with $spef_file"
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
    if {![regexp {\(\S+ \^\) [rf] [-0-9.]+:([-0-9.]+)} $text -> late]} {
      puts "tree_levels: FAIL, no clock arrival at $pin"
      exit 1
    }
    lappend values $late
    puts $out [format "%-28s %-28s %7.3f" $name [[$inst getMaster] getName] $late]
  }
  if {[llength $values] == 0} {
    puts "tree_levels: FAIL, no $level buffer of $port"
    exit 1
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "tree_levels: %-7s %3d buffers, outputs from %.3f to %.3f ns, %3.0f ps apart" \
    $level [llength $values] $low $high [expr {1000 * ($high - $low)}]]
  incr found
}
close $out
puts "tree_levels: list in $report"
