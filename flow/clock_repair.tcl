# -----------------------------------------------------------------------------
# clock_repair.tcl : timing repair behind the built clock trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

load_corner_stage 4_1_clock_tree
read_tree_constraints
estimate_parasitics -placement
report_corners "clock trees built"

set_opt_config -keep_port_buffers 1
buffer_every_port

# The copied clock gates share each enable and test enable, which now need
# buffer trees.
set_max_fanout $max_fanout [current_design]
repair_design_with_test_ports

set_opt_config -spend_slack 1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
report_corners "functional mode repaired"

repair_shift_hold

set_placement_padding -masters $padding_masters -left $padding_sites -right $padding_sites
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "shift mode repaired"

save_stage 4_cts
