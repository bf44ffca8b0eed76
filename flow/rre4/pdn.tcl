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
set macro_mw [dict create fakeram7_256x256 6.0 fakeram7_64x256 3.0 fakeram_256x128 3.0]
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
# As rre's grid: 1.5% of the 0.7 V supply on each rail, half the 3% limit, summed over
# the rail, the M5 and M6 runs and the via stacks, at the higher current density of
# the macros or of logic packed at the placement density. The slices draw through
# their own straps and are left out. Sheet resistances are the platform's layer RC at
# minimum width.
set supply 0.7
set budget [expr {0.015 * $supply}]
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

set rail_r [expr {1.0 / ($rail_w / [dict get $sheet M1] + $rail_w / [dict get $sheet M2])}]
set drop_rail [expr {$density * $rail_pitch * $rail_r * $m5_pitch * $m5_pitch / 8}]
set drop_m5 [expr {$density * $m5_pitch * [dict get $sheet M5] / $m5_w * $m6_pitch * $m6_pitch / 8}]
set stack_r [expr {[dict get $via V1] + [dict get $via V2] + [dict get $via V3] + [dict get $via V4]}]
set drop_stack [expr {$density * $rail_pitch * $m5_pitch * $stack_r}]
set drop_v5 [expr {$density * $m5_pitch * $m6_pitch * [dict get $via V5] / 8}]
set m6_budget [expr {$budget - $drop_rail - $drop_m5 - $drop_stack - $drop_v5}]

# M7 pitch: the M6 run between stripes grows with its square, and the V6 arrays under
# each crossing (eight cuts at the pitch below) with the pitch itself.
if {$m6_budget <= 0} {
  utl::error FLW 940 "Grid: the rails, M5 and vias alone exceed the drop budget."
}
set m6_r [expr {[dict get $sheet M6] / $m6_w}]
set square [expr {$density * $m6_pitch * $m6_r / 8}]
set linear [expr {$density * $m6_pitch * [dict get $via V6] / 8}]
set m7_pitch [expr {(-$linear + sqrt($linear * $linear + 4 * $square * $m6_budget)) / (2 * $square)}]
set m7_pitch [expr {floor($m7_pitch / 0.128) * 0.128}]
set drop_m6 [expr {$density * $m6_pitch * $m6_r * $m7_pitch * $m7_pitch / 8}]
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
# Rails, straps and stripes as rre's. M7 stripes are laid one by one: at the pitch
# above outside the slices' columns, and over each column at the slice's own pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_w -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_w -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_w -pitch $m5_pitch -offset 1.35
add_pdn_stripe -grid core -layer M6 -width $m6_w -pitch $m6_pitch -offset 2.7

# SLICE COLUMNS
# Over a slice, VDD stands at x = 5.4 + 21.6 k and VSS at 16.2 + 21.6 k in the slice's
# own coordinates, which mirroring about x leaves unchanged. The stripes of a column
# run the core's full height, so that they join the core's M6 straps above and below.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rre_slice"} {
    continue
  }
  set box [$inst getBBox]
  set column [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  if {[lsearch -exact $columns $column] < 0} {
    lappend columns $column
  }
}
set stripes {}
foreach column $columns {
  lassign $column x0 x1
  for {set k 0} {$x0 + 16.2 + 21.6 * $k < $x1} {incr k} {
    lappend stripes [list VDD [expr {$x0 + 5.4 + 21.6 * $k}]]
    lappend stripes [list VSS [expr {$x0 + 16.2 + 21.6 * $k}]]
  }
}

# Stripes at the regular pitch, VSS a quarter and VDD three quarters of a pitch into
# each period, and a VDD stripe at the west edge. One that falls within a column, or
# within 2 um of it, is left out, since the column has its own.
proc in_column {x columns} {
  foreach column $columns {
    lassign $column x0 x1
    if {$x > $x0 - 2.0 && $x < $x1 + 2.0} {
      return 1
    }
  }
  return 0
}
lappend stripes [list VDD [expr {$core_x + 1.0 + $m7_w / 2}]]
for {set k 0} {$core_x + ($k + 0.25) * $m7_pitch < $core_x1 - $m7_w} {incr k} {
  foreach net {VSS VDD} share {0.25 0.75} {
    set x [expr {$core_x + ($k + $share) * $m7_pitch}]
    if {$x < $core_x1 - $m7_w && ![in_column $x $columns]} {
      lappend stripes [list $net $x]
    }
  }
}
# pdngen centres a single stripe on its offset from the core's edge.
foreach stripe [lsort -real -index 1 $stripes] {
  lassign $stripe net x
  add_pdn_stripe -grid core -layer M7 -width $m7_w -nets [list $net] \
    -offset [expr {$x - $core_x}] -pitch $m7_pitch -number_of_straps 1
}
puts "Grid: [llength $stripes] M7 stripes, [expr {10 * [llength $columns]}] of them over [llength $columns] slice columns"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen puts V6 cuts 34 nm apart, under the kit's 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# MACRO GRIDS
# The fakeram supply pins are M4 bars across each macro, which the core's M5 straps
# cross, and a macro grid adds the M4 to M5 vias. The slice's supply pins are M6
# straps, which the column's M7 stripes cross.
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram7_256x256 fakeram_256x128} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
define_pdn_grid -name slices -macro -cells rre_slice -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
