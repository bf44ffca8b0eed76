# The L in microns: die and core boxes, and the inner corner of the notch on the die
# and on the core. The core's own polygon is kept only as its bounding box, so the
# notch is read from the die polygon.
proc l_outline {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [dict create]
  foreach {key box} [list die $die core $core] {
    dict set outline ${key}_x0 [expr {double([$box xMin]) / $dbu}]
    dict set outline ${key}_y0 [expr {double([$box yMin]) / $dbu}]
    dict set outline ${key}_x1 [expr {double([$box xMax]) / $dbu}]
    dict set outline ${key}_y1 [expr {double([$box yMax]) / $dbu}]
  }
  set inner {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[llength $point] == 2} {
      lassign $point x y
    } else {
      set x [$point getX]
      set y [$point getY]
    }
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set inner [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  if {$inner eq ""} {
    utl::error FLW 900 "The die is not the L: its outline has no inner corner."
  }
  lassign $inner x y
  dict set outline notch_x $x
  dict set outline notch_y $y
  dict set outline core_notch_x [expr {$x - ([$core xMin] - [$die xMin]) / double($dbu)}]
  dict set outline core_notch_y [expr {$y - ([$core yMin] - [$die yMin]) / double($dbu)}]
  return $outline
}
