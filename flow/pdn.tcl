set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# POWER
# Macro power is the specification's figure for each view. Logic power is an upper
# estimate: the fast corner at a toggle rate of 0.2 per cycle on every data net, plus
# half again for the clock tree and wires that do not exist yet.
set macro_mw [dict create fakeram7_256x256 6.0 fakeram7_64x256 3.0 fakeram_256x128 3.0 fakeram7_64x28 1.0]
set macro_power 0.0
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[dict exists $macro_mw [$master getName]]} {
    set power [dict get $macro_mw [$master getName]]
    set macro_power [expr {$macro_power + $power}]
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The clock, reset and scan nets have no buffers yet, so their slew is set to that of
# a tree's leaves for the estimate, and test and reset inputs hold still.
set_power_activity -global -activity 0.2 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en test_mode scan_in* core_rst_n ring_rst_n}] -activity 0
suppress_message STA 3643
set_assigned_transition -corner fast 30 [all_inputs]
unsuppress_message STA 3643

# design_power lists internal, switching, leakage and total for the design, then for the
# sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::find_corner fast]]
set logic_power [expr {1.5e3 * ([lindex $power 7] + [lindex $power 11] + [lindex $power 15])}]
set logic_density [expr {$logic_power / $cell_area * $::env(PLACE_DENSITY)}]

# IR-DROP BUDGET
# The grid is sized for 1.5% of the 0.7 V supply on each rail, the block's half of the
# 3% limit. The M7 pitch is a setting of the flow, since the stripes are the block's
# supply pins. The estimate below spreads the current evenly over the rail, the M5
# and M6 runs and the via stacks, at the higher current density of the macros or of
# logic packed at the placement density. The sheet resistances are the platform's
# layer RC at minimum width.
set supply 0.7
set macro_density [expr {$macro_power / $macro_area}]
set density [expr {max($macro_density, $logic_density) * 1e-3 / $supply}]
set sheet [dict create M1 1.27 M2 0.83 M5 0.46 M6 0.38 M7 0.40]
set via [dict create V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2]

set rail_pitch 0.54
set rail_w 0.018
set m5_w 0.12
set m5_pitch 2.7
set m6_w 0.288
set m6_pitch 5.4
set m7_w 0.544
set m7_pitch $::env(PDN_M7_PITCH)

set rail_r [expr {1.0 / ($rail_w / [dict get $sheet M1] + $rail_w / [dict get $sheet M2])}]
set drop_rail [expr {$density * $rail_pitch * $rail_r * $m5_pitch * $m5_pitch / 8}]
set drop_m5 [expr {$density * $m5_pitch * [dict get $sheet M5] / $m5_w * $m6_pitch * $m6_pitch / 8}]
set stack_r [expr {[dict get $via V1] + [dict get $via V2] + [dict get $via V3] + [dict get $via V4]}]
set drop_stack [expr {$density * $rail_pitch * $m5_pitch * $stack_r}]
set drop_v5 [expr {$density * $m5_pitch * $m6_pitch * [dict get $via V5] / 8}]
set drop_m6 [expr {$density * $m6_pitch * [dict get $sheet M6] / $m6_w * $m7_pitch * $m7_pitch / 8}]
set drop_v6 [expr {$density * $m6_pitch * $m7_pitch * [dict get $via V6] / 8}]
set drop [expr {$drop_rail + $drop_m5 + $drop_stack + $drop_v5 + $drop_m6 + $drop_v6}]

puts [format "Grid: macros %.1f mW, logic %.1f mW (estimate), peak density %.2f uA/um2" \
  $macro_power $logic_power [expr {$density * 1e6}]]
puts [format "Grid: drop rail %.2f, M5 %.2f, stacks %.2f, V5 %.2f, M6 %.2f, V6 %.2f mV" \
  [expr {$drop_rail * 1e3}] [expr {$drop_m5 * 1e3}] [expr {$drop_stack * 1e3}] \
  [expr {$drop_v5 * 1e3}] [expr {$drop_m6 * 1e3}] [expr {$drop_v6 * 1e3}]]
puts [format "Grid: M7 pitch %.3f um, estimated drop %.2f mV (%.2f%% of %.2f V)" \
  $m7_pitch [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $supply]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_w -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_w -followpins
# The 64x28 context macros are 14.6 um wide, and at a 5.4 um pitch only two or three
# straps of each net crossed their M4 supply bars (29 mV at the macro in run 010).
add_pdn_stripe -grid core -layer M5 -width $m5_w -pitch $m5_pitch -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_w -pitch $m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_w -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid
# The first VDD stripe lies three quarters of a pitch from the west edge, so the cells
# along that edge drew their current over a one-sided M6 run twice the usual length
# (20 mV in run 010). A VDD stripe at the edge itself ends that run.
add_pdn_stripe -grid core -layer M7 -width $m7_w -nets {VDD} -offset 1.0 -pitch $m7_pitch -number_of_straps 1 -snap_to_grid

# A 64x28 context macro draws its current through the straps within its 14.6 um, so
# a stripe of each net stands over it unless one of that net lies within 4 um already
# (21 mV at context macro A without). A stripe keeps 2 um from the other net's.
set core_x [[$block getCoreArea] xMin]
proc regular_stripes {net core_x dbu pitch} {
  set first [expr {$net eq "VSS" ? $pitch / 4 : 3 * $pitch / 4}]
  set list {}
  for {set k 0} {$k < 40} {incr k} {
    lappend list [expr {double($core_x) / $dbu + $first + $k * $pitch}]
  }
  return $list
}
set added [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach net {VDD VSS} other {VSS VDD} {
    set near 0
    foreach x [regular_stripes $net $core_x $dbu $m7_pitch] {
      if {abs($x - $centre) < 4.0} {
        set near 1
      }
    }
    if {$near} {
      continue
    }
    set place $centre
    foreach shift {0 2.5 -2.5 5.0 -5.0} {
      set place [expr {$centre + $shift}]
      set clear 1
      foreach x [concat [regular_stripes $other $core_x $dbu $m7_pitch] [dict get $added $other]] {
        if {abs($x - $place) < 2.0} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
    }
    if {!$clear} {
      utl::error FLW 941 "Grid: no room for a $net stripe over [$inst getName]."
    }
    dict lappend added $net $place
    puts [format "Grid: %s stripe over %s at x = %.3f um" $net [$inst getName] $place]
    add_pdn_stripe -grid core -layer M7 -width $m7_w -nets [list $net] \
      -offset [expr {$place - double($core_x) / $dbu - $m7_w / 2}] -pitch $m7_pitch -number_of_straps 1 -snap_to_grid
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The fakeram supply pins are M4 bars across each macro. The core's M5 straps cross
# them, since the macros block only M1 to M4, and a macro grid adds the M4 to M5 vias.
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# A context macro draws about 5 mW, its clock pin's Liberty power and the 1 mW of the
# limits, on 88 um2. Over its 6 um height the core grid has one M6 strap of each net,
# which carried the whole current sideways to the stripe, and the M6 straps over the
# macro read up to 9.5 of its 13.6 mV (run 019). The macro's own grid replaces the
# core's M5 and M6 there: M5 every 1.152 um, and three M6 straps of each net at twice
# the core's width, with vias straight up to the M7 stripes that cross the macro.
set context_m5_pitch 1.152
set context_m6_w 0.576
set context_m6_pitch 2.176
define_pdn_grid -name context -macro -cells fakeram7_64x28 -voltage_domains CORE -halo $halo
add_pdn_stripe -grid context -layer M5 -width $m5_w -pitch $context_m5_pitch -offset 0.27 -snap_to_grid
add_pdn_stripe -grid context -layer M6 -width $context_m6_w -pitch $context_m6_pitch -offset 0.3 -snap_to_grid
add_pdn_connect -grid context -layers {M4 M5}
add_pdn_connect -grid context -layers {M5 M6}
add_pdn_connect -grid context -layers {M6 M7} -cut_pitch {0.34 0.08}

set other_masters [lsearch -all -inline -not -exact $macro_masters fakeram7_64x28]
define_pdn_grid -name macros -macro -cells $other_masters -voltage_domains CORE -halo $halo
add_pdn_connect -grid macros -layers {M4 M5}
