# SETUP REPAIR AFTER PLACEMENT
# As in rre: setup is repaired on the placement's wires, so that the clock tree is
# built on data paths that fit the period. Hold waits for the tree.
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
