# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing and its checks
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 5_1_global_route
read_tree_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
  -output_drc $results_dir/5_2_route_drc.rpt \
  -droute_end_iter $route_end_iteration \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $max_signal_layer \
  -verbose 1

check_antennas -report_file $results_dir/5_2_antennas.rpt

save_stage 5_2_route
