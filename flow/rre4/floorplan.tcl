set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] drawing.tcl]

# AREA COUNTED FLAT
set area [flat_area $::env(SLICE_NETLIST)]
dict with area {}

# OUTLINE AT THE STARTING UTILIZATION
# The core sits 0.54 um inside the die, as rre's.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set start_rows [start_rows $flat $row_height]

# SMALLEST OUTLINE OF THAT SHAPE THAT HOLDS THE DRAWING
set figures [drawing_figures]
set rows $start_rows
while 1 {
  lassign [outline_of $rows $site_width $row_height] core_w core_h notch_w notch_h
  set layout [drawing $figures $core_w $core_h $notch_w $notch_h]
  if {$rows == $start_rows} {
    set start_layout $layout
    set start_outline [list $core_w $core_h $notch_w $notch_h]
  }
  if {[drawing_fits $layout]} {
    break
  }
  if {$rows > 2 * $start_rows} {
    utl::error FLW 972 "Floorplan: the drawing fits no outline up to twice the starting height."
  }
  incr rows
}

# REPORT
set core_l [expr {$core_w * $core_h - $notch_w * $notch_h}]
lassign $start_outline start_w start_h start_notch_w start_notch_h
set start_l [expr {$start_w * $start_h - $start_notch_w * $start_notch_h}]
set slice_area [expr {$slice_cells + $slice_macros}]
puts [format "Floorplan: top cells %.1f um2, top macros %.1f um2; each slice %d instances, cells %.1f um2, macros %.1f um2" \
  $top_cells $top_macros $slice_count $slice_cells $slice_macros]
puts [format "Floorplan: counted flat %.1f um2; at %.0f%% the core L is %.3f x %.3f um less %.3f x %.3f um = %.1f um2 (%.2f%%)" \
  $flat $::env(CORE_UTILIZATION) $start_w $start_h $start_notch_w $start_notch_h $start_l [expr {100 * $flat / $start_l}]]
dict with figures {
  puts [format "Drawing: slices %.3f x %.3f um, halo %.1f um, %d nets through a channel of %.3f um, east-west demand %d nets at %.1f tracks/um" \
    $slice_w $slice_h $halo $slice_net_count $channel $demand $open_tracks]
  puts [format "Drawing: south strip %.3f um, pool %.3f x %.3f um, FIFO %.3f x %.3f um" $south $pool_w $pool_h $fifo_w $fifo_h]
}
foreach {label layout_core} [list "at $::env(CORE_UTILIZATION)%" $start_layout "in the outline drawn" $layout] {
  set line "Drawing: $label:"
  dict for {rule margin} [dict get $layout_core margins] {
    append line [format " %s %.1f%s" $rule $margin [expr {$margin < 0 ? " MISS" : ""}]]
  }
  puts $line
}
if {$rows == $start_rows} {
  puts [format "Floorplan: the drawing fits at %.0f%%" $::env(CORE_UTILIZATION)]
} else {
  puts [format "Floorplan: MISS the drawing does not fit at %.0f%%; the smallest L that holds it is %d rows high" \
    $::env(CORE_UTILIZATION) $rows]
}
puts [format "Floorplan: core L %.3f x %.3f um less notch %.3f x %.3f um = %.1f um2; flat utilization %.2f%%" \
  $core_w $core_h $notch_w $notch_h $core_l [expr {100 * $flat / $core_l}]]
puts [format "Floorplan: top level %.2f%% (its cells and macros with the slices as %.1f um2 blocks); slice level %.2f%% of its %.1f um2" \
  [expr {100 * ($top_cells + $top_macros + $slice_blocks) / $core_l}] [expr {$slice_blocks / $slices}] \
  [expr {100 * $slice_area * $slices / $slice_blocks}] [expr {$slice_blocks / $slices}]]

# DIE
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set inner_x [expr {$die_w - $notch_w}]
set inner_y [expr {$die_h - $notch_h}]
set die_outline [list 0 0 $die_w 0 $die_w $inner_y $inner_x $inner_y $inner_x $die_h 0 $die_h]
set core_outline [list \
  $margin_x $margin_y \
  [expr {$die_w - $margin_x}] $margin_y \
  [expr {$die_w - $margin_x}] [expr {$inner_y - $margin_y}] \
  [expr {$inner_x - $margin_x}] [expr {$inner_y - $margin_y}] \
  [expr {$inner_x - $margin_x}] [expr {$die_h - $margin_y}] \
  $margin_x [expr {$die_h - $margin_y}]]
set die_outline [lmap value $die_outline {format %.3f $value}]
set core_outline [lmap value $core_outline {format %.3f $value}]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site [$site getName]
source $::env(MAKE_TRACKS)
puts [format "Floorplan: die %.3f x %.3f um, inner corner of the notch at (%.3f, %.3f)" $die_w $die_h $inner_x $inner_y]

# The counts behind the outline, for the drawing's picture, which reads a later DEF.
set channel [open $::env(RESULTS_DIR)/2_1_outline.txt w]
puts $channel "flat $flat start_rows $start_rows rows $rows"
close $channel

# The figures that chose the outline, from which the macro step places the blocks.
set channel [open $::env(RESULTS_DIR)/2_1_drawing.txt w]
puts $channel $figures
close $channel

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
