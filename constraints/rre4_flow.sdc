# Units: ps and fF, as the ASAP7 cell libraries.
# Synthesis and layout read the functional constraints with scan_en left free, so
# that the shift paths get hold repair. Sign-off reads the mode files alone.
set ::env(RRE_TEST_INPUTS) free
source [file join [file dirname [file normalize [info script]]] rre4_func.sdc]

source [file join [file dirname [file normalize [info script]]] rre_reset_ports.sdc]
