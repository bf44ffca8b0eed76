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

# SLVT RECOVERY
# The specification allows SLVT in at most 28% of the instances and LVT without limit.
# An SLVT cell is swapped for its LVT twin, which has the same footprint and pins, so
# that no wire changes, where the worst setup and hold slacks through its outputs,
# through the outputs of the cells that it drives and through the cells that drive its
# inputs are at least the threshold both before and after the swap; else the swap is
# undone. Its delay moves only paths through it, its output slew also the slew that
# the cells it drives pass on (the worst of their inputs'), and the small change of its
# input capacitance paths through its drivers, so no path ends below the threshold
# through a swap, and a path that had less keeps its timing. Candidates go from the most slack down, each read again at
# its turn. Registers and clock gates, whose clock pins load the tree from which the
# port budgets count, cells on clock nets, cells driven by a port, and cells that are
# not to be touched (the port buffers) keep their flavour, as do taps, fillers and
# decaps. The swaps are chosen with the SRAM paths scaled, and taken back whole if
# setup, hold, or a count of slew or capacitance misses ends worse, with the SRAM
# paths scaled or as constrained.
# The worst setup and hold slack through an instance's outputs, through the outputs
# of the cells that it drives, and through the drivers of its inputs; -1e30 where a
# clock net, a port or an unknown driver touches it.
proc neighbour_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return -1e30
    }
    if {[$iterm isOutputSignal]} {
      # The pin itself, and each load's outputs, whose slew follows the worst of
      # their inputs.
      set pins [list [$inst getName]/[[$iterm getMTerm] getName]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [[$load getInst] getName]/[[$output getMTerm] getName]
          }
        }
      }
    } else {
      if {[llength [$net getBTerms]] > 0} {
        return -1e30
      }
      set pins {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
        }
      }
      if {[llength $pins] == 0} {
        return -1e30
      }
    }
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        return -1e30
      }
      foreach slack [list [get_property $pin slack_max] [get_property $pin slack_min]] {
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc vt_counts {block} {
  set count [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $name] && [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr count $flavour
    }
  }
  return $count
}

# The worst slack of the reported paths, setup (max) or hold (min).
proc path_slack {delay} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc recover_slvt {threshold} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count [vt_counts $block]
  set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]
        || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_L]
    if {$twin eq "NULL"} {
      continue
    }
    set slack [neighbour_slack $inst]
    if {$slack >= $threshold} {
      lappend candidates [list $slack $inst [$inst getMaster] $twin]
    }
  }
  set swapped {}
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate - inst master twin
    if {[neighbour_slack $inst] < $threshold} {
      continue
    }
    if {![$inst swapMaster $twin]} {
      continue
    }
    if {[neighbour_slack $inst] < $threshold} {
      $inst swapMaster $master
      incr undone
      continue
    }
    lappend swapped [list $inst $master]
  }
  puts [format "SLVT recovery: %d of %d SLVT cells swapped to LVT, %d swaps undone (threshold %.1f ps), SLVT %.2f%% -> %.2f%% of %d cells" \
    [llength $swapped] [dict get $count SL] $undone $threshold \
    [expr {100.0 * [dict get $count SL] / $cells}] \
    [expr {100.0 * ([dict get $count SL] - [llength $swapped]) / $cells}] $cells]
  return $swapped
}

# Setup, hold, and the counts of slew and capacitance misses.
proc timing_figures {} {
  return [list [path_slack max] [path_slack min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# True where any figure of AFTER is worse than in BEFORE, by more than 0.05 ps for a
# slack.
proc figures_worse {before after} {
  lassign $before setup hold slews caps
  lassign $after setup_after hold_after slews_after caps_after
  return [expr {$setup_after < $setup - 0.05 || $hold_after < $hold - 0.05
    || $slews_after > $slews || $caps_after > $caps}]
}

proc figures_text {before after} {
  lassign $before setup hold slews caps
  lassign $after setup_after hold_after slews_after caps_after
  return [format "setup %.2f -> %.2f ps, hold %.2f -> %.2f ps, slew misses %d -> %d, capacitance misses %d -> %d" \
    $setup $setup_after $hold $hold_after $slews $slews_after $caps $caps_after]
}

# Threshold of the recovery, ps: the ECO's setup margin and the 6 ps by which flat
# timing across the hierarchy reads hold inside the slice worse than the slice alone,
# with a few ps to spare.
set vt_recover_slack 15

# The recovery with the SRAM paths scaled, judged with them scaled and as
# constrained. Called with the constraints' derates in place.
proc recover_vt {sram_cells} {
  set plain_before [timing_figures]
  sram_scale $sram_cells $::env(ECO_SRAM_RATIO)
  set scaled_before [timing_figures]
  set swapped [recover_slvt $::vt_recover_slack]
  set scaled_after [timing_figures]
  sram_scale $sram_cells [expr {1.10 / 1.05}]
  set_timing_derate -late 1.0 -cell_check $sram_cells
  set plain_after [timing_figures]
  puts "SLVT recovery, SRAMs at $::env(ECO_SRAM_RATIO): [figures_text $scaled_before $scaled_after]"
  puts "SLVT recovery, as constrained: [figures_text $plain_before $plain_after]"
  if {[figures_worse $scaled_before $scaled_after] || [figures_worse $plain_before $plain_after]} {
    foreach pair $swapped {
      [lindex $pair 0] swapMaster [lindex $pair 1]
    }
    puts "SLVT recovery: taken back, since a figure above ended worse"
  }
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
  recover_vt $sram_cells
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
# Where the repair with the SRAM paths scaled leaves a miss as constrained, or was
# taken back as it ended worse there (the slice's SRAM paths read over 20 ps short
# when scaled), the paths that sign-off judges are repaired as constrained. The
# scaled figure is printed after the routing, as before.
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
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
recover_vt $sram_cells
slack_summary "after SLVT recovery"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
