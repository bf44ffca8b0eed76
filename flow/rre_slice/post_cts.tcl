source [file join [file dirname [file normalize [info script]]] clock.tcl]
clock_root_merge clk

# PORT BUDGETS AFTER THE TREE
# The flow unsets SDC_FILE by now, so the SDC comes by a name of its own. Read again
# with the tree built, every port delay counts from the registers' mean latency.
set ::clock_tree_built 1
read_sdc $::env(RRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
set taps [slice_clocks_tap clk core_clk 45 30 BUFx4_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement

# REPAIR
# Setup and hold at SS and FF together, hold into the SRAMs included.
set before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement
estimate_parasitics -placement
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
sram_clocks_report $taps core_clk $::env(REPORTS_DIR)/4_sram_clocks.rpt

# REPORTS
proc captured {command} {
  with_output_to_variable text $command
  return $text
}
set file [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $file "cells added by repair: $added"
puts $file [clock_pin_wire clk]
puts $file [register_latency core_clk slow]
puts $file [register_latency core_clk fast]
puts $file "\n== slow"
puts $file [captured {report_clock_latency -scenes slow -digits 1}]
puts $file [captured {report_clock_skew -scenes slow -digits 1}]
puts $file "\n== fast"
puts $file [captured {report_clock_latency -scenes fast -digits 1}]
puts $file [captured {report_clock_skew -scenes fast -digits 1}]
puts $file "\n== setup"
puts $file [captured [list report_worst_slack -max -digits 1]]
puts $file [captured [list report_tns -digits 1]]
puts $file [captured [list report_worst_slack -min -digits 1]]
close $file
