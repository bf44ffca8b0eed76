# Units: ps and fF, as the ASAP7 cell libraries.
# Synthesis reads the flow's constraints with the port budgets on virtual clocks.
set ::env(RRE_PORT_CLOCKS) virtual
source [file join [file dirname [file normalize [info script]]] rre4_flow.sdc]
