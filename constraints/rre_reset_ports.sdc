# Units: ps and fF, as the ASAP7 cell libraries.
# The valid and ready ports fall with the reset pins through the clears of their
# port chains. The timer follows these paths only with clear arcs turned on, which
# sign-off's timing does not do, so this file is read by the flow and by
# scripts/check_reset_ports.tcl, after the functional constraints. A core port must
# fall within a core period less its output budget, which the bound from the reset
# pins in the functional constraints gives, and a ring port within a ring period
# less its budget.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n] -to [get_ports {ring_in_ready ring_out_valid}]
