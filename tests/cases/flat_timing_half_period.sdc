# core_clk at half its period, 357 ps, far below what either level was closed at, so
# flat timing must fail on setup.
create_clock -name core_clk -period 357 [get_ports core_clk]
