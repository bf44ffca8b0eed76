# Usage: DEF=... SLICE_LEF=... OUT=DIR [PLATFORM_DIR=...] QT_QPA_PLATFORM=offscreen
#   openroad -gui -no_init -exit flow/rre4/drawing_image.tcl
# Two pictures of the floorplan: the drawing at the starting utilization, with the
# margin of each rule, and the floorplan as built in the smallest L that holds it.
# Labels and rulers need the GUI, which runs offscreen and drops the code of an
# explicit exit, so every failure raises an error.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
foreach name {DEF SLICE_LEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "drawing_image: $name is not set"
  }
}
set out [file normalize $::env(OUT)]
file mkdir $out

# Settings of the flow that the drawing reads.
set channel [open flow/rre4/config.mk]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^export\s+(CORE_UTILIZATION|MACRO_PLACE_HALO|PLACE_DENSITY)\s*=\s*(.*\S)} $line -> name value]} {
    set ::env($name) $value
  }
}
close $channel

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
source flow/rre4/drawing.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
# The flat count and starting outline are the floorplan's, since scan and repair have
# changed the cells of this DEF since then.
set channel [open [file join [file dirname $::env(DEF)] 2_1_outline.txt]]
set area [read $channel]
close $channel
set figures [drawing_figures]
set rows [dict get $area start_rows]
lassign [outline_of $rows $site_width $row_height] start_w start_h start_notch_w start_notch_h
set start [drawing $figures $start_w $start_h $start_notch_w $start_notch_h]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# The notch's inner corner is the one corner of the die polygon inside its box.
# OpenROAD gives the corners as a vector object, not a list.
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x ""
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set x [expr {double([$point getX]) / $dbu}]
  set y [expr {double([$point getY]) / $dbu}]
  if {$x > 0 && $x < $die_w && $y > 0 && $y < $die_h} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  error "drawing_image: the die polygon has no inner corner"
}
set core_w [expr {$die_w - 2 * $margin_x}]
set core_h [expr {$die_h - 2 * $margin_y}]
set notch_w [expr {$die_w - $notch_x}]
set notch_h [expr {$die_h - $notch_y}]

# DRAWING HELPERS
# Core coordinates to die coordinates, the drawing at the starting utilization
# shifted east of the die by ::shift.
set shift 0.0
proc die_x {x} {
  return [expr {$x + $::margin_x + $::shift}]
}
proc die_y {y} {
  return [expr {$y + $::margin_y}]
}
proc box {x0 y0 x1 y1} {
  foreach {xa ya xb yb} [list $x0 $y0 $x1 $y0 $x1 $y0 $x1 $y1 $x1 $y1 $x0 $y1 $x0 $y1 $x0 $y0] {
    gui::add_ruler [die_x $xa] [die_y $ya] [die_x $xb] [die_y $yb] ""
  }
}
proc label {x y text {color white} {size 12}} {
  gui::add_label [die_x $x] [die_y $y] $text center $color $size
}
proc l_shape {core_w core_h notch_w notch_h} {
  set notch_x [expr {$core_w - $notch_w}]
  set notch_y [expr {$core_h - $notch_h}]
  set points [list 0 0 $core_w 0 $core_w $notch_y $notch_x $notch_y $notch_x $core_h 0 $core_h 0 0]
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    gui::add_ruler [die_x $x0] [die_y $y0] [die_x $x1] [die_y $y1] ""
  }
}

# Slices, channel, pool and FIFO of one drawing, with each rule's margin.
proc draw {layout} {
  dict with ::figures {}
  foreach slice [dict get $layout slices] {
    lassign $slice level column orient x y
    box $x $y [expr {$x + $slice_w}] [expr {$y + $slice_h}]
    label [expr {$x + $slice_w / 2}] [expr {$y + $slice_h / 2}] "slice $orient" yellow 14
  }
  lassign [dict get $layout channel] x0 y0 x1 y1
  label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [format "channel %.1f um, %d nets" $channel $slice_net_count] cyan 14
  lassign [dict get $layout pool] x y
  box $x $y [expr {$x + $pool_w}] [expr {$y + $pool_h}]
  label [expr {$x + $pool_w / 2}] [expr {$y + $pool_h / 2}] "pool" yellow 14
  lassign [dict get $layout fifo] x y
  box $x $y [expr {$x + $fifo_w}] [expr {$y + $fifo_h}]
  label [expr {$x + $fifo_w / 2}] [expr {$y + $fifo_h / 2}] "payload FIFO" yellow 14
  set y [expr {[dict get $layout notch_y] + 10}]
  dict for {rule margin} [dict get $layout margins] {
    set color [expr {$margin < 0 ? "red" : "green"}]
    label [expr {[dict get $layout notch_x] + 60}] $y [format "%s %.1f um%s" $rule $margin [expr {$margin < 0 ? " MISS" : ""}]] $color 13
    set y [expr {$y + 9}]
  }
}

# DRAWING
# West: the floorplan as built in the smallest L that holds the drawing. East: the
# drawing in the L of the starting utilization, where its rules fail.
foreach control {"Nets/*" "Instances/Physical/*" "Misc/Instances/Names" "Misc/Instances/Pins"} {
  gui::set_display_controls $control visible false
}
gui::set_display_controls "Misc/Labels" visible true
draw [drawing $figures $core_w $core_h $notch_w $notch_h]
label [expr {$core_w / 2}] [expr {$core_h + 10}] [format "as built: core L %.1f x %.1f um, %.1f%% counted flat" \
  $core_w $core_h [expr {100 * [dict get $area flat] / ($core_w * $core_h - $notch_w * $notch_h)}]] white 16
set shift [expr {$die_w + 40}]
l_shape $start_w $start_h $start_notch_w $start_notch_h
draw $start
label [expr {$start_w / 2}] [expr {$core_h + 10}] [format "at %s%%: core L %.1f x %.1f um" \
  $::env(CORE_UTILIZATION) $start_w $start_h] white 16
save_image -area [list -5 -5 [expr {$shift + $start_w + 10}] [expr {$die_h + 25}]] -width 2400 $out/drawing.png
puts "drawing_image: $out/drawing.png"
