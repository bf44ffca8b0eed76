source [file join [file dirname [file normalize [info script]]] clock.tcl]

# CLOCK WIRES
# Clock nets are estimated on M5, where the router takes them.
set_wire_rc -clock -layer M5

sram_clocks_disconnect
clock_root_at_pin clk BUFx12f_ASAP7_75t_L
