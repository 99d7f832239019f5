# -----------------------------------------------------------------------------
# sram_paths.tcl : worst SRAM path of each class at one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set layout_file [setting_from_env SRAM_PATHS_ODB    $results_dir/final.odb]
set corner      [setting_from_env SRAM_PATHS_CORNER ss]
set report      [setting_from_env SRAM_PATHS_REPORT $results_dir/sram_paths_$corner.txt]

# A corner by the kit's name, or ss, tt or ff for the first of that kind
foreach {name views} $check_corners {
  lassign $views corner_lib($name) corner_rules($name)
  set kind [string range $name 0 1]
  if {![info exists corner_lib($kind)]} {
    lassign $views corner_lib($kind) corner_rules($kind)
  }
}
if {![info exists corner_lib($corner)]} {
  puts "sram_paths: FAIL, unknown corner $corner"
  exit 1
}

# =============================================================================
# Design
# =============================================================================

read_liberty $corner_lib($corner)
foreach view $sram_lib { read_liberty $view }
read_db $layout_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $corner_rules($corner)
set spef $results_dir/sram_paths_$corner.spef
write_spef $spef
read_spef $spef

# =============================================================================
# Path classes
# =============================================================================

proc macro_pins {pattern direction} {
  set pins {}
  foreach cell [get_cells $pattern] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq $direction && ![string match *clk* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set survivor_outputs [macro_pins u_survivor_memory.u_states_*.u_macro output]

# The x8 derivative's lanes give word 1 straight to the row register, half
# a cycle after the falling edge, and word 0 to the held word.
if {[llength [get_cells -quiet u_kernel_fetch.u_lane*.u_macro]] > 0} {
  set macro_inputs [concat [macro_pins u_kernel_fetch.u_lane*.u_macro input] \
                           [macro_pins u_survivor_memory.u_states_*.u_macro input]]
  set classes {}
  foreach lane {0 1 2 3} {
    lappend classes "lane $lane read to row register" \
      [list -from [macro_pins u_kernel_fetch.u_lane$lane.u_macro output] -to [get_cells u_kernel_fetch.row*]]
  }
  lappend classes \
    "lane read to held word register"  [list -from [macro_pins u_kernel_fetch.u_lane*.u_macro output] \
                                          -to [get_cells u_kernel_fetch.g_read*]] \
    "survivor read to traceback state" [list -from $survivor_outputs -to [get_cells u_traceback.*]] \
    "host test read"                   [list -from $survivor_outputs -to [get_cells u_survivor_memory.test_read_data*]] \
    "SRAM input setup"                 [list -to $macro_inputs] \
    "held word register to row register" [list -from [get_cells u_kernel_fetch.g_read*] -to [get_cells u_kernel_fetch.row*]]
} else {
  set kernel_outputs [macro_pins u_kernel_fetch.u_bank*.u_macro output]
  set macro_inputs   [concat [macro_pins u_kernel_fetch.u_bank*.u_macro input] \
                             [macro_pins u_survivor_memory.u_states_*.u_macro input]]
  set classes [list \
    "kernel read to bank multiplexer register" [list -from $kernel_outputs -to [get_cells u_kernel_fetch.g_read*]] \
    "survivor read to traceback state"         [list -from $survivor_outputs -to [get_cells u_traceback.*]] \
    "survivor read to decision FIFO"           [list -from $survivor_outputs -to [get_cells u_decision_link.*]] \
    "host test read"                           [list -from $survivor_outputs -to [get_cells u_survivor_memory.test_read_data*]] \
    "SRAM input setup"                         [list -to $macro_inputs] \
    "bank multiplexer register to row register" [list -from [get_cells u_kernel_fetch.g_read*] -to [get_cells u_kernel_fetch.row*]] \
  ]
}

set out [open $report w]
puts $out "Worst setup path of each SRAM class, func mode, corner $corner, [file tail $layout_file]"
set failed 0
foreach {title arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments]
  if {[llength $paths] == 0} {
    puts "sram_paths: FAIL, no path for $title"
    set failed 1
    continue
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "sram_paths: %-42s slack %7.3f ns, %s to %s" $title $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out "\n== $title"
  close $out
  tee -append -file $report [list report_checks -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 3 {*}$arguments]
  set out [open $report a]
  if {$slack < 0} {
    set failed 1
  }
}
close $out

if {$failed} {
  puts "sram_paths: FAIL"
  exit 1
}
puts "sram_paths: PASS, report in $report"
