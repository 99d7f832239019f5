# -----------------------------------------------------------------------------
# paths.tcl : timing of the ERASURE_SENT paths on sign-off parasitics
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]

set spef_dir [setting_from_env ECO_PATHS_SPEF ""]
set corner   [setting_from_env ECO_PATHS_CORNER ss_100C_1v60]
set report   [setting_from_env ECO_PATHS_REPORT $eco_dir/eco_paths_$corner.txt]

array set corner_lib [list ss_100C_1v60 $slow_lib ff_n40C_1v95 $fast_lib]
array set corner_sdc [list func $sdc_file shift $shift_sdc_file]
array set corner_side [list ss_100C_1v60 max ff_n40C_1v95 min]

if {![info exists corner_lib($corner)]} {
  puts "eco_paths: FAIL, unknown corner $corner"
  exit 1
}
set spef_file $spef_dir/$corner.spef
if {$spef_dir eq "" || ![file readable $spef_file]} {
  puts "eco_paths: FAIL, no parasitics at $spef_dir/$corner.spef"
  exit 1
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib($corner)
read_liberty $sram_lib
read_def $eco_dir/final.def
read_spef $spef_file

set flop  ${spare_prefix}${flop_group}_flop
set links {}
foreach iterm [[[[[ord::get_db_block] findInst $flop] findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend links [[$iterm getInst] getName]/SCD
  }
}
if {[llength $links] != 1} {
  puts "eco_paths: FAIL, $flop drives [llength $links] scan inputs"
  exit 1
}

# term, mode, and the pins that a path passes
set terms [list \
  event  func  [list -through [get_nets ${net_prefix}event] -to $flop/D] \
  clear  func  [list -through [get_nets ${net_prefix}clear] -to $flop/D] \
  hold   func  [list -to $flop/D] \
  read   func  [list -from $flop/CLK -through [get_nets ${net_prefix}read_term]] \
  "scan in"  shift [list -to $flop/SCD] \
  "scan out" shift [list -from $flop/CLK -to [lindex $links 0]]]

set side $corner_side($corner)
set out [open $report w]
puts $out "Paths of the ERASURE_SENT change at $corner, [file tail $eco_dir/final.def] with $spef_file"
close $out

set found 0
foreach mode {func shift} {
  set ::clock_tree_built 1
  read_sdc $corner_sdc($mode)
  set_propagated_clock [all_clocks]
  foreach {term term_mode pins} $terms {
    if {$term_mode ne $mode} {
      continue
    }
    set paths [find_timing_paths -path_delay $side {*}$pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts "eco_paths: FAIL, no $side path for $term in $mode"
      exit 1
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    puts [format "eco_paths: %-5s %-13s %-8s %-4s slack %7.3f ns, %s to %s" $mode $corner $term $side \
      $slack $from $to]
    set out [open $report a]
    puts $out "\n== $term, $mode $corner $side, slack [format %.3f $slack] ns"
    close $out
    tee -append -file $report [list report_checks -path_delay $side {*}$pins \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3]
    incr found
  }
}
puts "eco_paths: $found paths in $report"
