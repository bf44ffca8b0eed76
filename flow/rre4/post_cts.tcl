source [file join [file dirname [info script]] cts.tcl]
clock_root_merge ring_clk

# PORT BUDGETS AFTER THE TREE
# The flow unsets SDC_FILE by now, so the SDC comes by a name of its own. Read again
# with the tree built, every port delay counts from the registers' mean latency.
set ::clock_tree_built 1
read_sdc $::env(RRE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
set taps [sram_clocks_tap core_clk 45 30 BUFx4_ASAP7_75t_L]
detailed_placement
estimate_parasitics -placement

# SLICE CLOCK TAPS
# The slice's insertion delay at each corner comes from its own timing models.
set insertions [dict create slow [slice_insertion $::env(SLICE_LIB_SS)] fast [slice_insertion $::env(SLICE_LIB_FF)]]
puts [format "Clock: slice insertion %.1f ps at SS and %.1f ps at FF, from %s and %s" [dict get $insertions slow] \
  [dict get $insertions fast] $::env(SLICE_LIB_SS) $::env(SLICE_LIB_FF)]
set slice_taps [slice_clocks_tap core_clk [dict get $insertions slow] BUFx12f_ASAP7_75t_L 60]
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
slice_clocks_report $slice_taps core_clk $insertions $::env(REPORTS_DIR)/4_slice_clocks.rpt

# REPORTS
proc captured {command} {
  with_output_to_variable text $command
  return $text
}
set sram_inputs {}
foreach inst [sram_macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend sram_inputs [pin_name $iterm]
    }
  }
}
# Hold cells by the pin that their chain ends on: an SRAM input, a scan input or
# another pin.
set hold_cells [dict create sram 0 scan 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set kind other
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set kind sram
      } elseif {[[$iterm getMTerm] getName] eq "SI" && $kind ne "sram"} {
        set kind scan
      }
    }
  }
  dict incr hold_cells $kind
}
set hold_paths [find_timing_paths -path_delay min -scenes fast -to [get_pins $sram_inputs] \
  -group_path_count [llength $sram_inputs] -endpoint_path_count 1]
set hold_failing 0
set hold_worst ""
foreach path $hold_paths {
  set slack [get_property $path slack]
  if {$slack < 0} {
    incr hold_failing
  }
  if {$hold_worst eq "" || $slack < $hold_worst} {
    set hold_worst $slack
  }
}
set file [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
puts $file "cells added by repair: $added"
puts $file "hold cells by the pin they serve: [dict get $hold_cells sram] SRAM inputs,\
  [dict get $hold_cells scan] scan inputs, [dict get $hold_cells other] others"
puts $file "hold into [llength $sram_inputs] SRAM inputs at FF: [llength $hold_paths] timed,\
  $hold_failing failing, worst slack [format %.1f $hold_worst] ps"
puts $file [clock_pin_wire core_clk]
puts $file [clock_pin_wire ring_clk]
puts $file [register_latency core_clk slow]
puts $file [register_latency core_clk fast]
puts $file [register_latency ring_clk slow]
puts $file [register_latency ring_clk fast]
puts $file "\n== slow"
puts $file [captured {report_clock_latency -scenes slow -digits 1}]
puts $file [captured {report_clock_skew -scenes slow -digits 1}]
puts $file "\n== fast"
puts $file [captured {report_clock_latency -scenes fast -digits 1}]
puts $file [captured {report_clock_skew -scenes fast -digits 1}]
puts $file "\n== hold into the SRAMs, fast"
puts $file [captured [list report_checks -path_delay min -scenes fast -to [get_pins $sram_inputs] -group_path_count 3 -format full_clock]]
puts $file "\n== setup"
puts $file [captured [list report_worst_slack -max -digits 1]]
puts $file [captured [list report_tns -digits 1]]
close $file
