# -----------------------------------------------------------------------------
# global_route.tcl : global routes, antenna repair and timing on routes
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 4_cts
read_tree_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# =============================================================================
# Routes
# =============================================================================

global_route -congestion_report_file $results_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "global routes"

# =============================================================================
# Antennas
# =============================================================================

repair_antennas $diode_master -ratio_margin $antenna_margin
check_antennas -report_file $results_dir/5_1_antennas.rpt

# =============================================================================
# Timing repair
# =============================================================================

global_route -start_incremental
set_opt_config -keep_port_buffers 1
set_max_fanout $max_fanout [current_design]
repair_design_with_test_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
estimate_parasitics -global_routing
report_corners "functional mode repaired on global routes"
repair_shift_hold
set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
report_corners "shift mode repaired on global routes"

save_stage 5_1_global_route
