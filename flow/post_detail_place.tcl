# READY INPUTS
# Each ready input is its group's only input on the block's side, so its pin net sets
# how well the hand-off model agrees with flat timing. The model times that net from
# an ideal ramp at the pin, the top from its own driver, and 80 um of wire parted them
# by 3 ps. Each port buffer is therefore moved beside its pin and fixed there. The data
# buses keep their buffers near their registers, since a thousand of them would crowd
# the pin edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port {hw_tready ack_ready retry_ready cq_ready} {
  set bterm [$block findBTerm $port]
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    utl::error FLW 960 "Ports: $port does not drive one port buffer."
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xCenter] [$box yCenter]
  $buffer setPlacementStatus PLACED
  detailed_placement
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "Ports: %s buffer %s at (%.2f, %.2f), %.1f um from its pin" $port [$buffer getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}]]
}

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
