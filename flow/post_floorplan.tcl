source [file join [file dirname [info script]] scan.tcl]

# Path exceptions as write_sdc gives them, one command a count.
proc exception_count {file} {
  write_sdc -no_timestamp $file
  set channel [open $file]
  set count [regexp -all -line {^set_(max_delay|min_delay|false_path|multicycle_path)\M} [read $channel]]
  close $channel
  return $count
}

# CONSTRAINTS THROUGH THE SWAP
# The swap re-creates each flop under its own name, and an exception that names a flop
# would be dropped with it. Such exceptions are taken off before the swap, and the flow
# SDC is read again after it, which finds the scan flops by the same names.
set before [exception_count $::env(RESULTS_DIR)/2_1_before_scan.sdc]
set flops [get_cells -quiet -filter "ref_name =~ DFFHQNx*"]
unset_path_exceptions -from $flops
unset_path_exceptions -to $flops

scan_swap

read_sdc $::env(RRE_SDC)
set after [exception_count $::env(RESULTS_DIR)/2_1_after_scan.sdc]
if {$after != $before} {
  utl::error FLW 938 "Scan: $before path exceptions before the swap and $after after it."
}
puts "Scan: $after path exceptions before and after the swap"
