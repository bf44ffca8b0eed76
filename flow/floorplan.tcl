set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA FROM SYNTHESIS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# A 3:2 rectangle less its northeast corner (0.35 W by 0.40 H), so the L covers 0.86 W H.
# Its height in rows was fixed at RTL freeze by the starting utilization, and the L
# keeps it through later RTL changes, so that the top's place for the block stays.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core sits 0.54 um inside the die, so the edge rails stay inside it.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]

set rows $::env(CORE_ROWS)
set core_h [expr {$rows * $row_height}]
set sites [expr {round(1.5 * $core_h / $site_width)}]
set core_w [expr {$sites * $site_width}]
set notch_w [expr {round(0.35 * $core_w / $site_width) * $site_width}]
set notch_h [expr {round(0.40 * $core_h / $row_height) * $row_height}]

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

# REPORT
set core_l [expr {$core_w * $core_h - $notch_w * $notch_h}]
puts "Floorplan: synthesized cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "Floorplan: core L [format %.3f $core_w] x [format %.3f $core_h] um less notch\
  [format %.3f $notch_w] x [format %.3f $notch_h] um = [format %.1f $core_l] um2"
puts "Floorplan: die [format %.3f $die_w] x [format %.3f $die_h] um, utilization\
  [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_l}]]%"

write_def $::env(RESULTS_DIR)/2_1_floorplan.def
