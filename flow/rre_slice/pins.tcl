set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_w [expr {double([$die dx]) / $dbu}]
set layer_name M5
set layer [$tech findLayer $layer_name]
set pitch [expr {double([$layer getPitchX]) / $dbu}]
set width [expr {double([$layer getWidth]) / $dbu}]
set pin_length 0.4

# PORTS BY INTERFACE
# Every pin is on the south edge, which faces the top's channel in both orientations
# of the slice. West of the clock: results, headers and retire control; east of it:
# the row copy, walk and busy outputs. Each scan chain has its pair on the side
# where its flops lie, and the clock sits in the middle.
proc bit_of {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}
proc field_of {name} {
  regsub {\[[0-9]+\]$} $name {} field
  return $field
}

set west_fields {res_refused res_error res_stray res_hit res_ahead res_pool res_offset res_distance res_pmtu
  disp_valid disp_error disp_opcode disp_row disp_rows disp_psn
  free_valid free_row query_row query_full
  ctl_valid ctl_read ctl_flush ctl_open ctl_walk ctl_write ctl_row ctl_mark ctl_context ctl_entry walk_valid walk_row
  rst_n test_mode scan_en scan_in0 scan_out0}
set east_fields {scan_in1 scan_out1 cleared reg_open seq_count reg_pmtu walk_head walk_count walk_entries busy_rows}

set west {}
set east {}
set clock_port ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set field [field_of $name]
  if {$field in {scan_in scan_out}} {
    append field [bit_of $name]
  }
  if {$name eq "clk"} {
    set clock_port $name
  } elseif {[set rank [lsearch -exact $west_fields $field]] >= 0} {
    lappend west [list [format "%03d %05d" $rank [bit_of $name]] $name]
  } elseif {[set rank [lsearch -exact $east_fields $field]] >= 0} {
    lappend east [list [format "%03d %05d" $rank [bit_of $name]] $name]
  } else {
    utl::error FLW 920 "Pins: port $name belongs to no interface."
  }
}
if {$clock_port eq ""} {
  utl::error FLW 921 "Pins: no clock port clk."
}
set west [lmap pair [lsort -index 0 $west] {lindex $pair 1}]
set east [lmap pair [lsort -index 0 $east] {lindex $pair 1}]

# FREE TRACKS
# A pin sits on an M5 track clear of the M5 straps, with the wide-metal spacing that
# the layer's table gives for the strap's width, so that its wire leaves straight.
proc free_tracks {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne [$layer getName] || [$box yMin] > 3.0 * $dbu} {
          continue
        }
        set clearance [expr {[$layer getSpacing [$box getDX] [$box getDY]] + [$layer getWidth] / 2.0}]
        lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
  set free {}
  foreach x [$grid getGridX] {
    if {$x < $low * $dbu || $x > $high * $dbu} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$x >= [lindex $interval 0] && $x <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $x
    }
  }
  return $free
}

# Picks count tracks spread evenly over the free ones, two track pitches apart at least.
proc spread {free count pitch_dbu} {
  set chosen {}
  set total [llength $free]
  set last -1e12
  set index 0
  for {set pin 0} {$pin < $count} {incr pin} {
    set target [expr {int(($pin + 0.5) * $total / double($count))}]
    set index [expr {max($index, $target)}]
    while {$index < $total && [lindex $free $index] - $last < 2 * $pitch_dbu} {
      incr index
    }
    if {$index >= $total} {
      return {}
    }
    set last [lindex $free $index]
    lappend chosen $last
    incr index
  }
  return $chosen
}

# PLACEMENT
# The clock takes the free track nearest the middle; the other pins keep 3 um from it.
set middle [expr {$die_w / 2}]
set near {}
foreach x [free_tracks $layer [expr {$middle - 1.0}] [expr {$middle + 1.0}]] {
  lappend near [list [expr {abs(double($x) / $dbu - $middle)}] $x]
}
set clock_x [lindex [lsort -real -index 0 $near] 0 1]
set spans [list west $west 2.0 [expr {$middle - 3.0}] east $east [expr {$middle + 3.0}] [expr {$die_w - 2.0}]]
set placements [list [list $clock_port $clock_x]]
foreach {side names low high} $spans {
  set free [free_tracks $layer $low $high]
  set positions [spread $free [llength $names] [$layer getPitchX]]
  if {[llength $positions] != [llength $names]} {
    utl::error FLW 922 "Pins: the $side side needs [llength $names] pins, and [llength $free] free tracks hold fewer."
  }
  foreach name $names position $positions {
    lappend placements [list $name $position]
  }
  puts [format "Pins: %-4s %4d pins on %4d free M5 tracks, %7.3f to %7.3f um" $side [llength $names] [llength $free] $low $high]
}
foreach placement $placements {
  lassign $placement name x
  place_pin -pin_name $name -layer $layer_name -location [list [expr {double($x) / $dbu}] [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length]
}
puts [format "Pins: %s at x = %.3f um, %d pins on the south edge" $clock_port [expr {double($clock_x) / $dbu}] [llength $placements]]
