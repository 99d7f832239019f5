# -----------------------------------------------------------------------------
# views.tcl : hand-off abstract and timing model of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner     [setting_from_env VIEW_CORNER slow]
set views_dir  [setting_from_env VIEWS_DIR build/views]
set view_sdc   [setting_from_env VIEW_SDC $sdc_file]
set libraries  [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
set corner_names [dict create slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95]
file mkdir $views_dir

# One corner a session, since with several loaded a model takes the slow
# clock-to-output at every corner.
read_liberty [dict get $libraries $corner]
read_liberty $sram_lib
read_db $results_dir/final.odb

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
  write_verilog $views_dir/$design_top.v
}

extract_parasitics -ext_model_file $rc_rules($corner)
write_spef $views_dir/$design_top.[dict get $corner_names $corner].spef

# The model's constraints carry no driving cell, because the top level drives
# the pins with its own cells and would count the driver twice.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design_top}_[dict get $corner_names $corner] \
  $views_dir/$design_top.[dict get $corner_names $corner].lib
puts "views: $corner written to $views_dir"
