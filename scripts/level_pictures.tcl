# Usage: DEF=... OUT=DIR NAME=LEVEL [EXTRA_LEFS=...] [PLATFORM_DIR=...]
#   openroad -gui -no_init -exit scripts/level_pictures.tcl, with QT_QPA_PLATFORM=offscreen
# Writes OUT/NAME_layout.png and OUT/NAME_congestion.png, the second from a fresh
# global route of the placement, since the router passes over nets that have wires.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEFS)]} {
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)
set out [file normalize $::env(OUT)]
file mkdir $out
set name $::env(NAME)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list -2 -2 [expr {double([$die xMax]) / $dbu + 2}] [expr {double([$die yMax]) / $dbu + 2}]]

# LAYOUT
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1100 $out/${name}_layout.png

# CONGESTION
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source [file join [file dirname [info script]] .. flow global_route.tcl]
global_route -allow_congestion -congestion_report_file $out/${name}_congestion.rpt
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -width 1100 $out/${name}_congestion.png
puts "level_pictures: $name written to $out"
