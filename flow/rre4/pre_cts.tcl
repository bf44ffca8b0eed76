source [file join [file dirname [info script]] cts.tcl]

# CLOCK WIRES
# Clock nets are estimated on M5, where the router takes them, not at the platform's
# 51 ohm/um average.
set_wire_rc -clock -layer M5

sram_clocks_disconnect
slice_clocks_disconnect
clock_root_at_pin ring_clk BUFx12f_ASAP7_75t_L
