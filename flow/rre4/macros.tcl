set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] drawing.tcl]
source [file join [file dirname [file dirname [info script]]] outline.tcl]

# DRAWING IN THIS OUTLINE
set outline [l_outline]
set core_x0 [dict get $outline core_x0]
set core_y0 [dict get $outline core_y0]
set core_x1 [dict get $outline core_x1]
set core_y1 [dict get $outline core_y1]
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set notch_w [expr {$core_x1 - [dict get $outline core_notch_x]}]
set notch_h [expr {$core_y1 - [dict get $outline core_notch_y]}]
# The floorplan's figures place the blocks. The flow buffers some nets that reach
# several slices apart after the floorplan, so the count here runs a little higher
# and is only reported.
set channel [open $::env(RESULTS_DIR)/2_1_drawing.txt]
set figures [read $channel]
close $channel
set now [drawing_figures]
puts [format "Macros: %d slice nets and %d of east-west demand now, %d and %d when the outline was chosen" \
  [dict get $now slice_net_count] [dict get $now demand] [dict get $figures slice_net_count] [dict get $figures demand]]
set layout [drawing $figures $core_w $core_h $notch_w $notch_h]
dict with figures {}
if {![drawing_fits $layout]} {
  utl::error FLW 973 "Macros: the drawing does not fit this outline: [dict get $layout margins]."
}

set slices [insts_of rre_slice]
set fifo [insts_of fakeram7_64x256]
set descriptors [insts_of fakeram7_256x256]
set windows [insts_of fakeram_256x128]
if {[llength $slices] != 4 || [llength $fifo] != 4 || [llength $descriptors] != 2 || [llength $windows] != 1} {
  utl::error FLW 974 "Macros: expected 4 slices, 4 FIFO, 2 descriptor and 1 window macros, found\
    [llength $slices], [llength $fifo], [llength $descriptors] and [llength $windows]."
}

# PLACEMENT
# A fakeram goes to the site grid in x and to the M4 pitch in y, which puts its pins
# on M4 tracks. A slice goes to a multiple of 10.8 um in x and of two rows in y. In x
# that is a whole number of sites and of M5 tracks, where its pins lie, and of the
# 1.35 um between M5 straps, so that the top's straps line up with the slice's own,
# which its pins keep clear of. Off that grid the straps of the channel shut seven
# pins of each slice in (DRT-0073 at global route). In y the mirrored copies keep the
# rows' order around them.
set placed {}
proc put_macro {inst x y orient x_step y_step} {
  upvar placed placed core_x0 core_x0 core_y0 core_y0
  set x [expr {floor(($core_x0 + $x) / $x_step + 1e-6) * $x_step}]
  set y [expr {ceil(($core_y0 + $y) / $y_step - 1e-6) * $y_step}]
  place_macro -macro_name [$inst getName] -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# Slices: 0 and 1 in the east column beside the mouth, lower and upper, then 2 and 3
# in the west column. The lower pair is mirrored (MX), so that both pairs' pins face
# the channel.
set slice_step 10.8
set column_pitch [expr {ceil(($slice_w + 2 * $halo) / $slice_step) * $slice_step}]
foreach inst $slices position {{lower 1} {upper 1} {lower 0} {upper 0}} {
  foreach slice [dict get $layout slices] {
    lassign $slice level column orient x y
    if {[list $level $column] eq $position} {
      if {$column == 1} {
        set east_x [expr {floor(($core_x0 + $x) / $slice_step + 1e-6) * $slice_step - $core_x0}]
      }
      set x [expr {$east_x - (1 - $column) * $column_pitch}]
      put_macro $inst $x $y $orient $slice_step 0.54
    }
  }
}

# Pool: at the east edge under the notch, the descriptor pair facing one channel and
# the window back to back with the western one, facing west to the channel's mouth.
lassign [dict get $layout pool] pool_x pool_y
set descriptor_x [expr {$core_w - $descriptor_w}]
put_macro [lindex $descriptors 1] $descriptor_x $pool_y R0 0.054 0.048
set descriptor_x [expr {$descriptor_x - $macro_channel - $descriptor_w}]
put_macro [lindex $descriptors 0] $descriptor_x $pool_y MY 0.054 0.048
put_macro [lindex $windows 0] [expr {$descriptor_x - $back_gap - $window_w}] $pool_y R0 0.054 0.048

# Payload FIFO: two rows of one facing pair under the pool.
lassign [dict get $layout fifo] fifo_x fifo_y
foreach inst $fifo index {0 1 2 3} {
  set column [expr {$index % 2}]
  set level [expr {$index / 2}]
  set x [expr {$fifo_x + $column * ($wide_w + $macro_channel)}]
  set y [expr {$fifo_y + $level * ($wide_h + $fifo_gap)}]
  put_macro $inst $x $y [expr {$column == 0 ? "MY" : "R0"}] 0.054 0.048
}

# CHECK
set notch_x [dict get $outline notch_x]
set notch_y [dict get $outline notch_y]
set core [$block getCoreArea]
foreach inst $placed {
  set box [$inst getBBox]
  puts [format "Macros: %-40s %-17s %s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 975 "Macros: [$inst getName] lies outside the core."
  }
  if {[$box xMax] > round($notch_x * $dbu) && [$box yMax] > round($notch_y * $dbu)} {
    utl::error FLW 976 "Macros: [$inst getName] lies in the notch."
  }
}
if {[llength $placed] != 11} {
  utl::error FLW 977 "Macros: placed [llength $placed] of 11 blocks and macros."
}
lassign [dict get $layout channel] channel_x0 channel_y0 channel_x1 channel_y1
puts [format "Macros: slice channel from (%.3f, %.3f) to (%.3f, %.3f), its mouth under the notch" \
  [expr {$core_x0 + $channel_x0}] [expr {$core_y0 + $channel_y0}] [expr {$core_x0 + $channel_x1}] [expr {$core_y0 + $channel_y1}]]
