set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS BY MASTER
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set rows [macros_of $block fakeram7_64x256]
set contexts [macros_of $block fakeram7_64x28]
if {[llength $rows] != 3 || [llength $contexts] != 2} {
  utl::error FLW 905 "Macros: expected 3 row and 2 context macros, found [llength $rows] and [llength $contexts]."
}
lassign $rows row0 row1 row2
lassign $contexts context_a context_b

# COLUMNS
# Two columns flush with the north edge face one channel between them, which holds
# the logic and leads south to the pins. The west column stacks rows 0 and 1 facing
# east (MY); the east column stacks row 2 and both contexts facing west (R0), with
# the contexts flush with the pin side. Stacked macros stand two M4 pitches apart,
# since flush the lowest pin of the upper macro lay 12 nm from the lower one's M4
# obstruction in rre.
set stack_gap 0.096
set wide_w [expr {double([[$row0 getMaster] getWidth]) / $dbu}]

# x goes to the site grid, and y to a multiple of the M4 pitch, which puts every
# fakeram pin on an M4 track.
set placed {}
proc put_macro {inst x y orient} {
  upvar placed placed
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

proc stack {insts x top orient} {
  upvar placed placed stack_gap stack_gap
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y $top
  foreach inst $insts {
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set y [expr {floor(($y - $height) / 0.048 + 1e-6) * 0.048}]
    put_macro $inst $x $y $orient
    set y [expr {$y - $stack_gap}]
  }
}

set top [expr {floor($core_y1 / 0.048 + 1e-6) * 0.048}]
stack [list $row0 $row1] $core_x0 $top MY

set east_x [expr {floor(($core_x1 - $wide_w) / 0.054 + 1e-6) * 0.054}]
stack [list $row2 $context_b $context_a] $east_x $top R0

# The pocket behind the contexts is closed to cells, so that the registers that take
# their read data stay in the channel in front of them.
set pocket_x0 [expr {double([[$context_a getBBox] xMax]) / $dbu}]
set pocket_y0 [expr {double([[$context_a getBBox] yMin]) / $dbu}]
set pocket_y1 [expr {double([[$context_b getBBox] yMax]) / $dbu}]
create_blockage -region [list $pocket_x0 $pocket_y0 [expr {$east_x + $wide_w}] $pocket_y1]

# CHECK
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-16s %s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 907 "Macros: [$inst getName] lies outside the core."
  }
}
puts [format "Macros: channel %.3f um wide, west column down to y = %.3f um, east column down to y = %.3f um" \
  [expr {$east_x - $core_x0 - $wide_w}] [expr {double([[$row1 getBBox] yMin]) / $dbu}] \
  [expr {double([[$context_a getBBox] yMin]) / $dbu}]]
