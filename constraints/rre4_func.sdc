# Units: ps and fF, as the ASAP7 cell libraries.
# The layout flow and synthesis read this file with RRE_TEST_INPUTS=free in the
# environment, which leaves scan_en free.

# CLOCKS
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]
set core_period 714

# MODE
# Functional mode: reset synchronizers and clock gates out of test mode.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(RRE_TEST_INPUTS)] || $::env(RRE_TEST_INPUTS) ne "free"} {
    # Functional mode: no scan shift.
    set_case_analysis 0 [get_ports scan_en]
}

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
# The hand-off timing models are written with RRE_VIEWS set, without a driving cell,
# since one would be counted into every arc of the model.
if {![info exists ::env(RRE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Synthesis reads this file with RRE_PORT_CLOCKS=virtual. Once the tree is built the
# budgets count from the registers' mean clock arrival, so synthesis takes them on
# virtual clocks of the same periods, which it times from the registers' edge. On the
# real clocks it charges every port path with its own estimate of the tree's depth.
if {[info exists ::env(RRE_PORT_CLOCKS)] && $::env(RRE_PORT_CLOCKS) eq "virtual"} {
    create_clock -name core_ports -period $core_period
    create_clock -name ring_ports -period 10000
    set_clock_uncertainty -setup 21 [get_clocks core_ports]
    set_clock_uncertainty -hold 8 [get_clocks core_ports]
    set_clock_uncertainty -setup 300 [get_clocks ring_ports]
    set_clock_uncertainty -hold 10 [get_clocks ring_ports]
    set core {-clock core_ports}
    set ring {-clock ring_ports}
}

# response stream
set rsp_inputs [get_ports {rsp_tvalid rsp_tdata* rsp_tkeep* rsp_tlast rsp_tuser*}]
set_input_delay {*}$core -max 285 $rsp_inputs
set_input_delay {*}$core -min 0 $rsp_inputs
set_output_delay {*}$core -max 285 [get_ports rsp_tready]
set_output_delay {*}$core -min 0 [get_ports rsp_tready]

# read registration
set req_inputs [get_ports {req_valid req_op req_qpi* req_psn* req_npkts* req_pmtu* req_host_addr* req_remote_addr* req_lkey* req_rkey* req_length* req_last}]
set_input_delay {*}$core -max 320 $req_inputs
set_input_delay {*}$core -min 0 $req_inputs
set_output_delay {*}$core -max 320 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# host write
set hw_outputs [get_ports {hw_tvalid hw_tdata* hw_tkeep* hw_tlast hw_tuser*}]
set_input_delay {*}$core -max 357 [get_ports hw_tready]
set_input_delay {*}$core -min 0 [get_ports hw_tready]
set_output_delay {*}$core -max 357 $hw_outputs
set_output_delay {*}$core -min 0 $hw_outputs

# acknowledgment, reissue and completion
set queue_inputs [get_ports {ack_ready retry_ready cq_ready}]
set queue_outputs [get_ports {ack_valid ack_qpi* ack_psn* retry_valid retry_qpi* retry_psn* retry_npkts* retry_remote_addr* retry_rkey* retry_length* cq_valid cq_qpi* cq_psn* cq_length* cq_status* cq_last}]
set_input_delay {*}$core -max 320 $queue_inputs
set_input_delay {*}$core -min 0 $queue_inputs
set_output_delay {*}$core -max 320 $queue_outputs
set_output_delay {*}$core -min 0 $queue_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan and test, 40% of the core period
# Chain 15 holds the ring node's flops and counts against ring_clk.
set test_budget [expr {0.4 * $core_period}]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $test_budget [concat [get_ports {scan_en test_mode}] $scan_core_inputs]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $scan_core_inputs]
set_output_delay {*}$core -max $test_budget $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max [expr {0.4 * 10000}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max [expr {0.4 * 10000}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# CROSSINGS
# Register accesses are the only traffic between the clocks. They cross in the CSR
# unit as a four-phase handshake: request and acknowledge pass two-flop synchronizers,
# and the address, write flag and data are held while the other side samples them.

# Request into the core's synchronizer, bounded so that it settles within a core cycle.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_cells u_rre.u_csr.u_request_sync.first_stage*]
# Held address, write flag and write data, stable from before the request rises until the acknowledge is seen.
set_max_delay -ignore_clock_latency $core_period -from [get_cells {u_rre.u_csr.u_node.access_write* u_rre.u_csr.u_node.access_address* u_rre.u_csr.u_node.access_wdata*}] -to [get_clocks core_clk]
# Acknowledge into the ring node's synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_cells u_rre.u_csr.u_node.u_ack_sync.first_stage*]
# Held read data, stable from before the acknowledge rises until the request falls.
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
# Both resets assert asynchronously and release through synchronizers. Assertion must
# reach every register within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n ring_rst_n}]
# The valid and ready ports fall with the reset pins through the clear of their own
# synchronizer chain. Sign-off's timing follows no clear arc, so the bound for the
# ring ports stands in the flow's constraints, where clear arcs are followed, and
# scripts/check_reset_ports.tcl times both bounds on the final layout.

# Release is synchronized, so the reset inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that shift paths get hold repair. It is static in
# each sign-off mode, so it is bounded like the resets. This section does not apply
# in sign-off.
if {[info exists ::env(RRE_TEST_INPUTS)] && $::env(RRE_TEST_INPUTS) eq "free"} {
    # The tester changes scan_en only between shift and capture, with the shift
    # clock at 10 ns, so it has one shift period to reach its 50,000 loads.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    # Static scan enable has no hold relation to either clock.
    set_false_path -hold -from [get_ports scan_en]
}
