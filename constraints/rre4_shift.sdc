# Units: ps and fF, as the ASAP7 cell libraries.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]
set core_period 10000

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: resets come from the pins and clock gates are open.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port has 40% of the period outside. Chain 15 and the ring interface
# count against ring_clk, the other ports against core_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set budget [expr {0.4 * $core_period}]

set core_inputs [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser* req_valid req_op req_qpi* req_psn* req_npkts* req_pmtu* req_host_addr* req_remote_addr* req_lkey* req_rkey* req_length* req_last hw_tready ack_ready retry_ready cq_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {rsp_tready req_ready hw_tvalid hw_tdata* hw_tkeep* hw_tlast hw_tuser* ack_valid ack_qpi* ack_psn* retry_valid retry_qpi* retry_psn* retry_npkts* retry_remote_addr* retry_rkey* retry_length* cq_valid cq_qpi* cq_psn* cq_length* cq_status* cq_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready scan_in[15]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out[15]}]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# As in functional mode. While shifting, every flop takes its scan input, so these
# paths only exist in capture cycles.

# Request into the core's synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_cells u_rre.u_csr.u_request_sync.first_stage*]
# Held address, write flag and write data into the core.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_rre.u_csr.u_node.access_write* u_rre.u_csr.u_node.access_address* u_rre.u_csr.u_node.access_wdata*}] -to [get_clocks core_clk]
# Acknowledge into the ring node's synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_cells u_rre.u_csr.u_node.u_ack_sync.first_stage*]
# Held read data into the ring node.
set_max_delay -ignore_clock_latency $core_period -from [get_cells u_rre.u_csr.access_rdata*] -to [get_clocks ring_clk]
# The request crossing has no hold relation, since the clocks have no phase relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_rre.u_csr.u_request_sync.first_stage*]
# Held bundles into the core, as above.
set_false_path -hold -from [get_cells {u_rre.u_csr.u_node.access_write* u_rre.u_csr.u_node.access_address* u_rre.u_csr.u_node.access_wdata*}] -to [get_clocks core_clk]
# Acknowledge into the ring node, as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_cells u_rre.u_csr.u_node.u_ack_sync.first_stage*]
# Held read data into the ring node, as above.
set_false_path -hold -from [get_cells u_rre.u_csr.access_rdata*] -to [get_clocks ring_clk]

# RESETS
# In test mode the resets bypass their synchronizers. Assertion must still reach
# every register within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
# Reset to the forced-low valid and ready outputs, one core period from pin to pin.
# A maximum delay to a port subtracts its output delay, so that budget is added back.
set_max_delay -ignore_clock_latency [expr {$core_period + $budget}] -from [get_ports core_rst_n] -to [get_ports {rsp_tready req_ready hw_tvalid ack_valid retry_valid cq_valid}]
# Ring ready and valid, as above.
set_max_delay -ignore_clock_latency [expr {$core_period + $budget}] -from [get_ports ring_rst_n] -to [get_ports {ring_in_ready ring_out_valid}]
# The reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
