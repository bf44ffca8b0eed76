# SETUP REPAIR AFTER PLACEMENT
# The netlist meets the placement's wires here for the first time. Setup is repaired
# now, so that the clock tree is built on data paths that fit the period. Hold waits
# for the tree, since the clocks are still ideal.
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
