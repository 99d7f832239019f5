# -----------------------------------------------------------------------------
# func.sdc : functional mode timing constraints, extended-temperature grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The extended-temperature grade runs the core clock at the specification's
# 80 MHz, signed off from -40 to 100 C (block specification, section 16).
# CORE_PERIOD_NS times a layout at another period for measurement only; the
# sign-off and the flow read the 12.5 ns.
set core_period [expr {[info exists ::env(CORE_PERIOD_NS)] ? $::env(CORE_PERIOD_NS) : 12.5}]
create_clock -name core_clk   -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.05 [get_clocks fabric_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift off, SRAM selects and clock gates in functional control
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in circuit
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {slot_valid slot_first slot_counts[*]}]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {dec_valid dec_symbol[*] dec_erasure dec_margin[*]}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# The scan outputs carry the shift load in this mode too, so that repair
# sizes their buffers for the mode that uses them.
set_load 0.020 [get_ports {scan_out[*]}]

# The SRAM address and mask pins are held to this limit in place of the
# 0.04 ns of their Liberty, which no cell of the library can drive. It is the
# default limit of the SRAM library for its other pins.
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
# grade's five corners: late by the largest, 2.399 at ss -40 C, and early by
# the smallest, 0.532 at ff -40 C. The one envelope stands at every corner,
# since the macro's own corner is unknown, and its check arcs are scaled in
# the run-time view (block specification, section 16).
set_timing_derate -early 0.53 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late  2.40 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Slot binner
set_input_delay  {*}$core_edge -max 4.4 [get_ports {slot_valid slot_first slot_counts[*]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {slot_valid slot_first slot_counts[*]}]

# Decoder link
set_input_delay  {*}$core_edge -max 6.2 [get_ports dec_credit]
set_input_delay  {*}$core_edge -min 0.0 [get_ports dec_credit]
set_output_delay {*}$core_edge -max 6.2 [get_ports {dec_valid dec_symbol[*] dec_erasure dec_margin[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dec_valid dec_symbol[*] dec_erasure dec_margin[*]}]

# Core reset, timed as recovery and removal
set_input_delay  {*}$core_edge -max 6.2 [get_ports core_rst_n]
set_input_delay  {*}$core_edge -min 0.0 [get_ports core_rst_n]

# Scan chains 0 to 6, idle in this mode
set_input_delay  {*}$core_edge -max 6.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_edge -max 6.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# -----------------------------------------------------------------------------
# Fabric clock interfaces
# -----------------------------------------------------------------------------

set fabric_edge [at_mean_arrival fabric_clk]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay  {*}$fabric_edge -max 9.0  $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0.0  $ahb_inputs
set_output_delay {*}$fabric_edge -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0  $ahb_outputs

# Fabric reset, timed as recovery and removal
set_input_delay  {*}$fabric_edge -max 9.0 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_edge -min 0.0 [get_ports fabric_rst_n]

# Scan chain 7, idle in this mode
set_input_delay  {*}$fabric_edge -max 9.0  [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric_edge -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_edge -min 0.0  [get_ports {scan_out[7]}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Each crossing is bounded by its receiving clock (block specification,
# section 5.2). Bridge request into its core synchronizer, settled within
# one core period
set_max_delay $core_period -ignore_clock_latency -from [get_cells u_host_bridge.request*] -to [get_cells u_host_bridge.u_request_sync.first_stage*]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells u_host_bridge.request*] -to [get_cells u_host_bridge.u_request_sync.first_stage*]

# Bridge acknowledge into its fabric synchronizer, bounded as in release
# 1.3, since the fabric clock does not change
set_max_delay 12.5 -ignore_clock_latency -from [get_cells u_host_bridge.acknowledge*] -to [get_cells u_host_bridge.u_acknowledge_sync.first_stage*]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells u_host_bridge.acknowledge*] -to [get_cells u_host_bridge.u_acknowledge_sync.first_stage*]

# The request word loads with the request and holds until the acknowledge is
# seen. One core period is less than the two synchronizer stages, so the word
# has settled before the core takes it.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_host_bridge.core_write* u_host_bridge.core_address*}] -to [get_clocks core_clk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells {u_host_bridge.core_write* u_host_bridge.core_address*}] -to [get_clocks core_clk]

# Response word, loaded as the acknowledge rises, into the fabric clock,
# bounded as in release 1.3
set_max_delay 12.5 -ignore_clock_latency -from [get_cells {u_host_bridge.response_error* u_host_bridge.response_data*}] -to [get_clocks fabric_clk]
# Asynchronous clocks, so no hold relation
set_false_path -hold -from [get_cells {u_host_bridge.response_error* u_host_bridge.response_data*}] -to [get_clocks fabric_clk]

# The core reset clears the fabric-side synchronizer at once, and two fabric
# edges release it there. The bound follows from the reset's minimum length
# and the fabric period, not from the core period (block specification,
# section 5.2).
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_fabric.stages*]
# Asynchronous clocks, so no removal relation
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_fabric.stages*]

# The fabric reset clears the core-side synchronizer in the same way, with
# the same derived bound
set_max_delay 12.5 -ignore_clock_latency -from [get_ports fabric_rst_n] -to [get_cells u_fabric_reset_core.stages*]
# Asynchronous clocks, so no removal relation
set_false_path -hold -from [get_ports fabric_rst_n] -to [get_cells u_fabric_reset_core.stages*]
