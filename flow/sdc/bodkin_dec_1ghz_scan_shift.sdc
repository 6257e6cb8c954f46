# BODKIN-DEC scan shift constraints, 1 GHz speed grade
# The A stepping's scan shift constraints, with the crossing bound at the grade's core period.

# Core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock, shifting at 100 MHz, asynchronous to clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Propagate both clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en high, so every flop shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their cells carry twice the usual derate
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Drivers and loads at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# Readout input, west edge
set readout_inputs [get_ports {rd_valid rd_data[*] rd_patch[*] rd_last}]
set_input_delay {*}$core_edge -max 445 $readout_inputs
set_input_delay {*}$core_edge -min 0 $readout_inputs
set_output_delay {*}$core_edge -max 445 [get_ports rd_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rd_ready]

# Frame-tracker output, east edge
set tracker_outputs [get_ports {pf_valid pf_data[*] pf_patch[*] pf_basis pf_last pf_flag}]
set_output_delay {*}$core_edge -max 555 $tracker_outputs
set_output_delay {*}$core_edge -min 0 $tracker_outputs
set_input_delay {*}$core_edge -max 555 [get_ports pf_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pf_ready]

# Register port, south edge
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_edge -max 4000 $register_inputs
set_input_delay {*}$register_edge -min 0 $register_inputs
set_output_delay {*}$register_edge -max 4000 $register_outputs
set_output_delay {*}$register_edge -min 0 $register_outputs

# Scan ports, 40% of the shift period
# The chains are stitched per clock domain in name order, so chain 15 holds the reg_clk flops.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 4000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$register_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$register_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$register_edge -min 0 [get_ports {scan_out[15]}]

# Register-port crossing
# The four-phase handshake holds the request, write flag, address and write data stable until the
# acknowledge returns, so each path needs only a bound on its delay and no hold check. The bound is
# the functional core period, as in the functional mode.
set crossing_bound 1000
set front_request [get_cells u_reg_front.req_async*]
set front_held [get_cells {u_reg_front.write_async* u_reg_front.addr_async* u_reg_front.wdata_async*}]
set core_request_stage [get_pins u_regs.u_request_sync.stage1*/D]
set core_acknowledge [get_cells u_regs.ack_core*]
set core_read_data [get_cells u_regs.rdata_core*]
set front_acknowledge_stage [get_pins u_reg_front.u_ack_sync.stage1*/D]

# Request into the core synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $front_request -to $core_request_stage
set_false_path -hold -from $front_request -to $core_request_stage

# Held write flag, address and data, read only behind the synchronized request
set_max_delay $crossing_bound -ignore_clock_latency -from $front_held -to [get_clocks clk]
set_false_path -hold -from $front_held -to [get_clocks clk]

# Acknowledge into the front-end synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $core_acknowledge -to $front_acknowledge_stage
set_false_path -hold -from $core_acknowledge -to $front_acknowledge_stage

# Held read data, read only behind the synchronized acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from $core_read_data -to [get_clocks reg_clk]
set_false_path -hold -from $core_read_data -to [get_clocks reg_clk]

# Reset inputs
# Each reset is asynchronous to its clock, and its bound is its whole budget, so its input delay is
# zero.
set_input_delay 0 {*}$core_edge [get_ports rst_n]
set_input_delay 0 {*}$register_edge [get_ports reg_rst_n]
set core_reset_stage [get_pins u_core_reset_sync.stage1*/D]
set front_reset_stage [get_pins u_front_reset_sync.stage1*/D]

# Core reset into its own two-flop synchronizer, bounded and without hold
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_stage
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stage

# Register-port reset into its own two-flop synchronizer, bounded and without hold
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $front_reset_stage
set_false_path -hold -from [get_ports reg_rst_n] -to $front_reset_stage
