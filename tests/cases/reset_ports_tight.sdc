# A bound on the fall of the core ports that the layout cannot meet, for the check
# of the reset paths to fail on.
set_max_delay -ignore_clock_latency 100 -from [get_ports core_rst_n] -to [get_ports {rsp_tready req_ready hw_tvalid ack_valid retry_valid cq_valid}]
