# Usage: DEF=... SPEF=... OUT=DIR REPORTS=DIR [PLATFORM_DIR=...] QT_QPA_PLATFORM=offscreen
#   openroad -gui -no_init -exit scripts/pictures.tcl
# Labels and rulers need the GUI, which runs offscreen. It drops the code of an
# explicit exit, so every failure raises an error.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set macros {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}
foreach name {DEF SPEF OUT REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "pictures: $name is not set"
  }
}
set out [file normalize $::env(OUT)]
set reports [file normalize $::env(REPORTS)]
file mkdir $out $reports

# LIBRARIES AND LAYOUT
# Power is taken at TT, the corner of the fakeram views.
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rre_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set area [list -2 -2 [expr {$width + 2}] [expr {$height + 2}]]

# The notch's inner corner is the one corner of the die polygon inside its box.
# OpenROAD gives the corners as a vector object, not a list.
set corners [[$block getDieAreaPolygon] getPoints]
set notch_x ""
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  set x [expr {double([$point getX]) / $dbu}]
  set y [expr {double([$point getY]) / $dbu}]
  if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  error "pictures: the die polygon has no inner corner"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc picture {name pixels {area ""} {colors 0}} {
  if {$area eq ""} {
    set area $::area
  }
  save_image -area $area -width $pixels $::out/$name
  set note "Made by scripts/pictures.tcl (make pictures) from [file tail $::env(DEF)] of the ECO stage."
  if {$colors} {
    exec magick $::out/$name -colors $colors -set comment $note PNG8:$::out/$name
  } else {
    exec magick $::out/$name -set comment $note $::out/$name
  }
  set size [file size $::out/$name]
  puts [format "pictures: %s, %d kB" $name [expr {$size / 1024}]]
  if {$size > 200 * 1024} {
    error "pictures: $name is over 200 kB"
  }
}

# UNITS
# Registers keep their RTL names, but the gates of the flat netlist do not. A gate
# takes the unit that most of its neighbours on nets of up to 32 pins belong to,
# round after round from the registers outwards, so wide nets such as clocks,
# resets and scan enable cast no vote.
set units {u_ingress u_payload u_rotate gen_slice u_pool u_retire u_place u_csr}
set unit_names {ingress "payload FIFO" rotator slices pool retire "line placement" CSR}
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^([a-z_]+)[.\\\[]} $name -> prefix] && [set index [lsearch -exact $units $prefix]] >= 0} {
    dict set unit_of $name $index
  } elseif {![string match u_*_reset.* $name]} {
    lappend open $inst
  }
}
puts "pictures: [dict size $unit_of] cells named by unit, [llength $open] to assign"
for {set round 1} {$round <= 8 && [llength $open]} {incr round} {
  set left {}
  foreach inst $open {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pins [$net getITerms]
      if {[llength $pins] > 32} {
        continue
      }
      foreach other $pins {
        set name [[$other getInst] getName]
        if {[dict exists $unit_of $name]} {
          dict incr votes [dict get $unit_of $name]
        }
      }
    }
    if {![dict size $votes]} {
      lappend left $inst
      continue
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    dict set unit_of [$inst getName] $best
  }
  puts "pictures: round $round assigned [expr {[llength $open] - [llength $left]}], [llength $left] left"
  set open $left
}

# Each unit is labelled at the median of its cells, where most of it lies.
set xs [dict create]
set ys [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unit_of $name]} {
    lassign [$inst getLocation] x y
    dict lappend xs [dict get $unit_of $name] $x
    dict lappend ys [dict get $unit_of $name] $y
  }
}
set centres {}
for {set index 0} {$index < [llength $units]} {incr index} {
  if {![dict exists $xs $index]} {
    error "pictures: no cell of [lindex $units $index] was found"
  }
  set column [lsort -integer [dict get $xs $index]]
  set row [lsort -integer [dict get $ys $index]]
  set middle [expr {[llength $column] / 2}]
  lappend centres [list [um [lindex $column $middle]] [um [lindex $row $middle]]]
}

# The last three highlight colours are dark, so their labels are white.
proc label_units {colors} {
  foreach centre $::centres unit $::unit_names color $colors {
    lassign $centre x y
    gui::add_label $x $y $unit center $color 14
  }
}

# PINS
# A pin is a few pixels at most, so each interface's stretch of an edge is drawn as a
# ruler just inside it, with the interface's pin count.
proc pin_rulers {} {
  set groups [dict create]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set interface $name
    regexp {^([a-z]+_)} $name -> interface
    if {$interface in {core_ scan_ test_}} {
      set interface [expr {$interface eq "core_" ? "clock" : "scan"}]
    }
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    # The edge is the nearest of the west, south and the notch's two.
    set edges [list west $x south $y notch_west [expr {abs($x - $::notch_x)}] notch_south [expr {abs($y - $::notch_y)}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $edges] 0]
    dict lappend groups [list $interface $edge] [expr {$edge in {west notch_west} ? $y : $x}]
  }
  # The west edge holds five interfaces, some only a few microns long, so their rulers
  # stand side by side at a 7 um step to keep the labels apart.
  set west_x 1.5
  dict for {key places} $groups {
    lassign $key interface edge
    set places [lsort -real $places]
    set low [lindex $places 0]
    set high [lindex $places end]
    set text "$interface [llength $places]"
    switch $edge {
      west {
        gui::add_ruler $west_x $low $west_x $high $text
        set west_x [expr {$west_x + 7.0}]
      }
      south       { gui::add_ruler $low 1.5 $high 1.5 $text }
      notch_west  { gui::add_ruler [expr {$::notch_x - 1.5}] $low [expr {$::notch_x - 1.5}] $high $text }
      notch_south { gui::add_ruler $low [expr {$::notch_y - 1.5}] $high [expr {$::notch_y - 1.5}] $text }
    }
  }
}

# MACROS
# Each SRAM is named by its role, from its hierarchy.
proc macro_role {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {u_payload\.gen_bank\[(\d+)\]} $name -> bank]} {
    return "FIFO $bank"
  }
  if {[regexp {gen_slice\[(\d+)\].*gen_row\[(\d+)\]} $name -> slice row]} {
    return [expr {$slice ? "slice $slice row $row" : "row $row"}]
  }
  if {[regexp {gen_slice\[(\d+)\].*u_context_([ab])} $name -> slice context]} {
    return "ctx [string toupper $context]"
  }
  if {[regexp {u_pool\.gen_desc\[(\d+)\]} $name -> desc]} {
    return "desc $desc"
  }
  if {[string match *u_pool.u_window* $name]} {
    return "window"
  }
  return [lindex [split $name .] 0]
}

proc label_macros {size} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::add_label $x $y [macro_role [$inst getName]] center black $size
  }
}

# Each view starts from the GUI's defaults with wires, fill and cell names hidden.
gui::save_display_controls
proc view {args} {
  gui::restore_display_controls
  gui::save_display_controls
  foreach control {"Nets/*" "Instances/Physical/*" "Misc/Instances/Names" "Misc/Instances/Pins"} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Labels" visible true
  foreach control $args {
    lassign $control name visible
    gui::set_display_controls $name visible $visible
  }
}

# FLOORPLAN
# Macros, pins and the outline, with each unit named where its cells lie.
view {"Instances/StdCells/*" false}
label_macros 11
label_units {yellow yellow yellow yellow yellow yellow yellow yellow}
pin_rulers
picture rre_floorplan.png 1100
gui::clear_labels
gui::clear_rulers

# PLACEMENT BY UNIT
view
dict for {name unit} $unit_of {
  gui::highlight_inst $name $unit
}
label_units {black black black black black white white white}
# A cell is a pixel or two here, so the picture is cut to a palette of 48 colours
# to stay small. The congestion map below is cut the same way.
picture rre_placement.png 1100 "" 48
gui::clear_labels

# README VIEW
# Macros and outline only, small enough to read at a glance.
gui::clear_highlights -1
view {"Instances/StdCells/*" false}
label_macros 8
picture rre_outline.png 700
gui::clear_labels

# IR DROP
# Logic power at TT with 0.2 toggles a cycle on every data net, test and reset
# inputs still; each macro draws the specification's figure. The parent feeds each
# rail over the M7 stripes along their whole length.
set_power_activity -global -activity 0.2 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en test_mode scan_in* core_rst_n ring_rst_n}] -activity 0
set macro_mw [dict create fakeram7_256x256 6.0 fakeram7_64x256 3.0 fakeram_256x128 3.0 fakeram7_64x28 1.0]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
  }
}
report_power
# design_power lists internal, switching, leakage and total for the design, then for
# the sequential, combinational, clock, macro and pad groups.
set power [sta::design_power [sta::cmd_scene]]
set logic_mw [expr {1e3 * ([lindex $power 7] + [lindex $power 11] + [lindex $power 15])}]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $reports/ir_$net.csv
}
view {"Instances/StdCells/*" false} {"Heat Maps/IR Drop" true}
gui::set_heatmap IRDrop Net VDD
gui::set_heatmap IRDrop Layer M1
gui::set_heatmap IRDrop ShowLegend 1
gui::set_heatmap IRDrop rebuild
gui::add_label 0 [expr {$height + 6}] \
  [format "VDD drop on M1: logic %.0f mW (TT, 0.2 toggles a cycle) and macros %.0f mW, fed along the M7 stripes" \
    $logic_mw $macro_total] "left center" white 12
picture rre_ir_drop.png 1100 [list -2 -2 [expr {$width + 2}] [expr {$height + 12}]]
gui::clear_labels

# CONGESTION
# A fresh global route of the final netlist and placement, with the flow's layers and
# adjustments, or those of FASTROUTE_TCL. The router passes over a net that has wires,
# so the detailed wires are dropped first, in this session only.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source [expr {[info exists ::env(FASTROUTE_TCL)] ? $::env(FASTROUTE_TCL) : [file join [file dirname [info script]] .. flow global_route.tcl]}]
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
view {"Instances/StdCells/*" false} {"Heat Maps/Routing Congestion" true}
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
picture rre_congestion.png 1100 "" 48
puts "pictures: all five written to $out"
