# Usage: LEF=ABSTRACT.lef OUT=DIR PLATFORM_DIR=... ROUTER -exit scripts/check_slice_pin_access.tcl
set platform $::env(PLATFORM_DIR)
set lef [file normalize $::env(LEF)]
set out [file normalize $::env(OUT)]
set cell rre_slice
file mkdir $out

proc fail {message} {
  puts "check_slice_pin_access: FAIL $message"
  exit 1
}

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL" || $master eq ""} {
  fail "$lef holds no macro $cell"
}
set width [expr {double([$master getWidth]) / 1000}]
set height [expr {double([$master getHeight]) / 1000}]

# NETLIST
# The router looks for access only on nets of two pins or more, so each signal pin
# of the R0 slice shares a net with the same pin of the MX slice.
set channel [open $out/pair.v w]
puts $channel "module pair ();\n  $cell slice_r0 ();\n  $cell slice_mx ();\nendmodule"
close $channel
read_verilog $out/pair.v
link_design pair
set block [ord::get_db_block]
set signals 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    $iterm connect $net
    incr signals
  }
}
if {$signals == 0} {
  fail "$cell has no signal pin"
}

# FLOORPLAN
# Both slices sit on the top's 10.8 um grid, 21.6 um apart and from the die's edge,
# and the mirrored one has its pins along its north edge.
set margin 21.6
set die_w [expr {3 * $margin + 2 * $width}]
set die_h [expr {2 * $margin + $height}]
initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 1.08 1.08 [expr {$die_w - 1.08}] [expr {$die_h - 1.08}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7
foreach {name orient x} [list slice_r0 R0 $margin slice_mx MX [expr {2 * $margin + $width}]] {
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($margin * 1000)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "check_slice_pin_access: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orient \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}

# PIN ACCESS
set status [catch {pin_access} message]
set missing {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {$status} {
  puts $message
  fail "the router's pin access stopped, [llength $missing] of $signals pins without an access point"
}
if {[llength $missing]} {
  fail "[llength $missing] of $signals pins without an access point, first [lrange $missing 0 4]"
}
puts "check_slice_pin_access: $signals pins of $lef have access points, R0 and MX, passed"
