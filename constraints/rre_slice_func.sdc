# Units: ps and fF, as the ASAP7 cell libraries.
# The layout flow and synthesis read this file with RRE_TEST_INPUTS=free in the
# environment, which leaves scan_en free.

# CLOCKS
create_clock -name core_clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set core_period 714

# MODE
# Functional mode: clock gates out of test mode.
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
foreach macro {fakeram7_64x28 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# The timing views are written with RRE_VIEWS set, without a driving cell, since one
# would be counted into every arc of the model.
if {![info exists ::env(RRE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Synthesis reads this file with RRE_PORT_CLOCKS=virtual and takes the budgets on a
# virtual clock of the same period, timed from the registers' edge, since on the real
# clock it would charge every port path with its own estimate of the tree.
if {[info exists ::env(RRE_PORT_CLOCKS)] && $::env(RRE_PORT_CLOCKS) eq "virtual"} {
    create_clock -name core_ports -period $core_period
    set_clock_uncertainty -setup 21 [get_clocks core_ports]
    set_clock_uncertainty -hold 8 [get_clocks core_ports]
    set core {-clock core_ports}
}

# headers and retire control, 380 ps outside
set control_inputs [get_ports {rst_n disp_valid disp_psn* disp_opcode* disp_error ctl_valid ctl_read ctl_flush ctl_open ctl_walk ctl_write ctl_context* ctl_mark* ctl_entry* free_valid walk_valid}]
set_input_delay {*}$core -max 380 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# row numbers, 300 ps outside
# Each selects or decodes one of the 64 rows inside, through a wide buffer tree.
set row_inputs [get_ports {disp_row* disp_rows* ctl_row* free_row* walk_row*}]
set_input_delay {*}$core -max 300 $row_inputs
set_input_delay {*}$core -min 0 $row_inputs

# registered results, 420 ps outside
set result_outputs [get_ports {cleared reg_open seq_count* reg_pmtu* walk_head* walk_count* walk_entries* busy_rows* res_*}]
set_output_delay {*}$core -max 420 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# full-ring query, 210 ps outside on each side
# query_row passes the slice to query_full through a 64-row select with no register.
set_input_delay {*}$core -max 210 [get_ports query_row*]
set_input_delay {*}$core -min 0 [get_ports query_row*]
set_output_delay {*}$core -max 210 [get_ports query_full]
set_output_delay {*}$core -min 0 [get_ports query_full]

# scan and test, 40% of the period
set test_budget [expr {0.4 * $core_period}]
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1]}]
set test_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_output_delay {*}$core -max $test_budget $test_outputs
set_output_delay {*}$core -min 0 $test_outputs

# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that shift paths get hold repair. It is static in
# each sign-off mode. This section does not apply in sign-off.
if {[info exists ::env(RRE_TEST_INPUTS)] && $::env(RRE_TEST_INPUTS) eq "free"} {
    # The tester changes scan_en only between shift and capture, with the shift clock
    # at 10 ns, so it has one shift period to reach every scan flop.
    set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
    # Static scan enable has no hold relation to the clock.
    set_false_path -hold -from [get_ports scan_en]
}
