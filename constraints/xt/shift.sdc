# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode timing constraints, extended-temperature grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift on, SRAMs deselected and clock gates open
set_case_analysis 1 [get_ports scan_en]
# Reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset inactive while it shifts
set_case_analysis 1 [get_ports core_rst_n]
# The tester holds the fabric reset inactive while it shifts
set_case_analysis 1 [get_ports fabric_rst_n]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM address and mask pins are held to this limit in place of the
# 0.04 ns of their Liberty, which no cell of the library can drive.
set_max_transition 0.5 [current_design]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. Their delays take the widest
# slow-to-typical and fast-to-typical ratios of the kit's cells at the SRAM
# pins' slews and loads (block specification, section 9.2), here over the
# grade's five corners, at every corner, and their check arcs are scaled in
# the run-time view (block specification, section 16).
set_timing_derate -early 0.53 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  2.40 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

set core_inputs [get_ports {slot_valid slot_first slot_counts[*] dec_credit scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dec_valid dec_symbol[*] dec_erasure dec_margin[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 16.0 $core_inputs
set_input_delay  {*}$core_edge -min 0.0  $core_inputs
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0  $core_outputs

# -----------------------------------------------------------------------------
# Fabric clock ports
# -----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival fabric_clk]

set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay  {*}$fabric_edge -max 16.0 $fabric_inputs
set_input_delay  {*}$fabric_edge -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_edge -max 16.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0  $fabric_outputs

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# No chain crosses between the clocks, but the functional bridge paths stay
# live while shifting and are bounded as in functional mode.

# Bridge request into its core synchronizer, settled within 12.5 ns
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_host_bridge.request*] -to [get_cells u_host_bridge.u_request_sync.first_stage*]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells u_host_bridge.request*] -to [get_cells u_host_bridge.u_request_sync.first_stage*]

# Bridge acknowledge into its fabric synchronizer, bounded alike
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_host_bridge.acknowledge*] -to [get_cells u_host_bridge.u_acknowledge_sync.first_stage*]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells u_host_bridge.acknowledge*] -to [get_cells u_host_bridge.u_acknowledge_sync.first_stage*]

# Request word, loaded with the request and held while it is up
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_host_bridge.core_write* u_host_bridge.core_address*}] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells {u_host_bridge.core_write* u_host_bridge.core_address*}] -to [get_clocks core_clk]

# Response word, loaded as the acknowledge rises
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_host_bridge.response_error* u_host_bridge.response_data*}] -to [get_clocks fabric_clk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells {u_host_bridge.response_error* u_host_bridge.response_data*}] -to [get_clocks fabric_clk]
