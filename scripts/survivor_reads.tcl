# -----------------------------------------------------------------------------
# survivor_reads.tcl : survivor reads and level-1 clock slew at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl

set corner    $::env(READS_CORNER)
set spef_file $::env(READS_SPEF)
set report    $::env(READS_REPORT)

# corner library
if {![dict exists $check_corners $corner]} {
  puts "survivor_reads: FAIL, corner '$corner' is not one of [dict keys $check_corners]"
  exit 1
}
set corner_lib [lindex [dict get $check_corners $corner] 0]
read_liberty $corner_lib
foreach view $sram_lib { read_liberty $view }
read_lef $tech_lef
read_lef $cell_lef
foreach view $sram_lef { read_lef $view }
read_def $results_dir/final.def

# The parasitics go in ahead of the SDC, because the port budgets take their
# reference register from the propagated clock arrivals when it is read.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# survivor reads
set reads {}
foreach macro {u_survivor_memory.u_states_low.u_macro u_survivor_memory.u_states_high.u_macro} {
  foreach pin [get_pins $macro/dout*] { lappend reads $pin }
}
set targets [dict create traceback {} decision_link {}]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  if {[string match u_traceback.* $name]} { dict lappend targets traceback $pin }
  if {[string match u_decision_link.* $name]} { dict lappend targets decision_link $pin }
}

set out [open $report w]
puts $out "corner $corner period [get_property [get_clocks core_clk] period] lib [file tail $corner_lib] spef $spef_file"
set path_report [file rootname $report].rpt
file delete $path_report
dict for {target pins} $targets {
  set paths [find_timing_paths -through $reads -to $pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set first ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set first $path
    }
  }
  if {$first eq ""} {
    puts $out "read $target endpoints 0"
    continue
  }
  puts $out [format "read %s endpoints %d worst %.4f from %s to %s" $target [llength $paths] $worst \
    [get_full_name [get_property $first startpoint]] [get_full_name [get_property $first endpoint]]]
  report_checks -through $reads -to $pins -path_delay max -fields {slew cap fanout} -digits 4 >> $path_report
}

# level-1 nets of the core clock tree
foreach cell [get_cells core_clk_level1_*] {
  set name [get_full_name $cell]
  if {[string match *_delay $name]} continue
  set driver [get_pins $name/X]
  set worst_slew 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  set out_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
  puts $out [format "level1 %s output %.4f worst %.4f at %s" $name $out_slew $worst_slew $worst_pin]
}
close $out
puts "survivor_reads: $corner done, $report"
