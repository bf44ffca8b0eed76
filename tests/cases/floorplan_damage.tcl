# Bad input for scripts/check_floorplan.tcl: the placed layout with six faults, for
# keepout, pins, macros and chains to find. Read by OpenROAD, with
# CHECK_PLATFORM, CHECK_PLACED_DEF and CHECK_DAMAGED_DEF in the environment.
set platform $::env(CHECK_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set corner_x [expr {[$die xMax] - [$die dx] / 10}]
set corner_y [expr {[$die yMax] - [$die dy] / 10}]

# A window macro and a standard cell in the notch.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$corner_x - 20000}] [expr {$corner_y - 90000}]
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation $corner_x $corner_y
    puts "damage: [$inst getName] moved into the notch"
    break
  }
}

# A slice row macro turned away from its channel.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [$inst getOrient] eq "MY" && [string match *slice* [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    puts "damage: [$inst getName] turned to R0"
    break
  }
}

# A host-write pin on the west edge, on M5.
set bterm [$block findBTerm "hw_tdata\[0\]"]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [$tech findLayer M5] 0 100000 24 100400
$bpin setPlacementStatus PLACED

# A request pin moved up onto the notch edge.
set bterm [$block findBTerm req_valid]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set inset [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + $inset}] $x1 [expr {$y1 + $inset}]
$bpin setPlacementStatus PLACED
puts "damage: req_valid moved onto the notch edge"

# Chain 3 cut behind its first flop. The links from the scan input to the first
# flop and from it to the second may pass buffers and inverters that repair put in.
proc next_scan_input {net depth} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || $depth > 8} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $load
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_scan_input [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set first [next_scan_input [[$block findBTerm "scan_in\[3\]"] getNet] 0]
set cut 0
if {$first ne ""} {
  set load [next_scan_input [[[$first getInst] findITerm QN] getNet] 0]
  if {$load ne ""} {
    $load disconnect
    set cut 1
    puts "damage: chain 3 cut at [[$load getInst] getName]"
  }
}
if {!$cut} {
  error "damage: chain 3 not found"
}

write_def $::env(CHECK_DAMAGED_DEF)
