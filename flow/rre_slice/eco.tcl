source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_FROM).odb $::env(ECO_FROM).sdc
set block [ord::get_db_block]

# CONSTRAINTS AND PARASITICS
# Port budgets count from the tree as it now stands, as in the clock-tree step. Both
# corners take the same extracted parasitics, each read for its own corner.
set ::clock_tree_built 1
read_sdc $::env(RRE_SDC)
set_propagated_clock [all_clocks]

# Sign-off times each corner in a session of its own, with its own extraction, and
# in rre it read hold from the input ports up to 13 ps below this stage, so those
# paths alone are held to a further margin by a lower minimum input delay.
set port_inputs [get_ports {rst_n disp_* ctl_* query_row* free_* scan_in*}]
set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(ECO_PORT_HOLD_MARGIN)}] $port_inputs
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef
proc extract_both {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc slack_summary {label} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set failing_setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set failing_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts [format "ECO %s: setup %.1f ps (%d endpoints failing), hold %.1f ps (%d failing)" \
    $label $setup $failing_setup $hold $failing_hold]
  return [list $setup $hold]
}

extract_both $spef
lassign [slack_summary before] setup hold

# SRAM PATHS AT THE KIT'S SS RATIO
# The fakeram views are typical only, and the constraints allow them 10%. Setup is
# also repaired with their delays and checks scaled by ECO_SRAM_RATIO, the SS to TT
# ratio of the kit's own cells around them (make sram-derate), so that the SRAM paths
# still meet at SS if the macros slow down as the cells do. Hold keeps the
# constraints' derates.
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256}]
proc sram_scale {cells ratio} {
  set_timing_derate -late [expr {1.05 * $ratio}] -cell_delay $cells
  set_timing_derate -late $ratio -cell_check $cells
}
sram_scale $sram_cells $::env(ECO_SRAM_RATIO)
set sram_setup [sta::worst_slack -max]
puts [format "ECO before, SRAMs at %.2f: setup %.1f ps" $::env(ECO_SRAM_RATIO) $sram_setup]
set setup [expr {min($setup, $sram_setup)}]
sram_scale $sram_cells [expr {1.10 / 1.05}]
set_timing_derate -late 1.0 -cell_check $sram_cells

# REPAIR
# The margins aim a little past zero, because sign-off extracts afresh and times each
# corner in a session of its own.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup >= $setup_margin && $hold >= $hold_margin} {
  puts "ECO: setup and hold met with their margins, nothing to repair"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Each signal net's pins, with their cells' masters and places, before the repair.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins $block]

remove_fillers
global_route -start_incremental
# Hold is repaired only where it misses its margin, since the repair also pads
# endpoints that meet it narrowly.
if {$setup < $setup_margin} {
  sram_scale $sram_cells $::env(ECO_SRAM_RATIO)
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  sram_scale $sram_cells [expr {1.10 / 1.05}]
  set_timing_derate -late 1.0 -cell_check $sram_cells
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Only new and resized cells move: the others are locked while the legalizer runs.
set masters [dict create]
foreach pins [dict values $before] {
  foreach pin $pins {
    dict set masters [lindex $pin 0] [lindex $pin 2]
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net is routed again where it is new or one of its pins is new, resized or moved.
# Its old wire goes first, so that the router keeps no wire that misses its pins.
set after [net_pins $block]
set wires 0
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  incr touched
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "ECO: $touched nets touched, $wires wires taken up"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# AFTER
extract_both $::env(RESULTS_DIR)/5_4_eco_after.spef
slack_summary after
sram_scale $sram_cells $::env(ECO_SRAM_RATIO)
puts [format "ECO after, SRAMs at %.2f: setup %.1f ps" $::env(ECO_SRAM_RATIO) [sta::worst_slack -max]]
sram_scale $sram_cells [expr {1.10 / 1.05}]
set_timing_derate -late 1.0 -cell_check $sram_cells
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
