source [file join [file dirname [info script]] outline.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set outline [l_outline]
set die_h [expr {[dict get $outline die_y1] - [dict get $outline die_y0]}]
set die_w [expr {[dict get $outline die_x1] - [dict get $outline die_x0]}]
set notch_x [dict get $outline notch_x]
set notch_y [dict get $outline notch_y]

# PORTS BY INTERFACE
# Data lanes keep each byte beside its byte enable, and bits of a bus go in order.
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

set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -regexp -- $name {
    {^rsp_}                  {set group rsp}
    {^ring_}                 {set group ring}
    {^(scan_|test_mode$)}    {set group scan}
    {^core_(clk|rst_n)$}     {set group clock}
    {^hw_}                   {set group hw}
    {^cq_}                   {set group cq}
    {^req_}                  {set group req}
    {^retry_}                {set group retry}
    {^ack_}                  {set group ack}
    default {
      utl::error FLW 920 "Pins: port $name belongs to no interface."
    }
  }
  dict lappend ports $group $name
}

# Sort key: lane data first (byte lane, then byte enable after its eight bits), then the
# fields in the order given, each bus by bit.
proc port_order {names fields} {
  set keyed {}
  foreach name $names {
    set field [field_of $name]
    set bit [bit_of $name]
    if {[regexp {_tdata$} $field]} {
      set key [format "0 %05d %d" [expr {$bit / 8}] [expr {$bit % 8}]]
    } elseif {[regexp {_tkeep$} $field]} {
      set key [format "0 %05d 8" $bit]
    } else {
      set rank [lsearch -exact $fields $field]
      if {$rank < 0} {
        set rank [llength $fields]
      }
      set key [format "1 %03d %s %05d" $rank $field $bit]
    }
    lappend keyed [list $key $name]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

set order [dict create \
  rsp   {rsp_tlast rsp_tvalid rsp_tready rsp_tuser} \
  ring  {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data ring_out_valid ring_out_ready ring_out_data} \
  scan  {test_mode scan_en scan_in scan_out} \
  clock {core_rst_n core_clk} \
  hw    {hw_tlast hw_tvalid hw_tready hw_tuser} \
  cq    {cq_valid cq_ready cq_status cq_last cq_qpi cq_psn cq_length} \
  req   {req_valid req_ready req_op req_last req_qpi req_psn req_npkts req_pmtu req_length req_lkey req_rkey req_host_addr req_remote_addr} \
  retry {retry_valid retry_ready retry_qpi retry_psn retry_npkts retry_length retry_rkey retry_remote_addr} \
  ack   {ack_valid ack_ready ack_qpi ack_psn}]

# Chains go in pairs, each scan input beside its output.
proc scan_order {names} {
  set keyed {}
  foreach name $names {
    set field [field_of $name]
    switch $field {
      test_mode {set key "0 00 0"}
      scan_en   {set key "0 01 0"}
      scan_in   {set key [format "1 %02d 0" [bit_of $name]]}
      default   {set key [format "1 %02d 1" [bit_of $name]]}
    }
    lappend keyed [list $key $name]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

# EDGES AND SPANS
# Each group runs along one stretch of one edge, from the first coordinate to the
# second, in microns along the edge.
set clock_y [expr {$die_h / 2}]
set spans [dict create \
  rsp   [list west 2.0 [expr {$die_h * 2 / 3.0}]] \
  clock [list west [expr {$clock_y - 0.6}] [expr {$clock_y + 0.6}]] \
  scan  [list west [expr {$die_h * 0.70}] [expr {$die_h * 0.84}]] \
  ring  [list west [expr {$die_h * 0.88}] [expr {$die_h - 2.0}]] \
  hw    [list south 2.0 [expr {$die_w / 2 - 2.0}]] \
  cq    [list south [expr {$die_w * 0.58}] [expr {$die_w * 0.70}]] \
  req   [list notch_south [expr {$notch_x + 2.0}] [expr {$notch_x + 0.62 * ($die_w - $notch_x)}]] \
  retry [list notch_south [expr {$notch_x + 0.66 * ($die_w - $notch_x)}] [expr {$die_w - 2.0}]] \
  ack   [list notch_west [expr {$notch_y + 0.3 * ($die_h - $notch_y)}] [expr {$notch_y + 0.7 * ($die_h - $notch_y)}]]]

# The response pins leave room for clock and reset in the middle of the west edge.
set clock_keepout [list [expr {$clock_y - 3.0}] [expr {$clock_y + 3.0}]]
set edge_layers [dict create west {M4 M6} notch_west {M4 M6} south {M5} notch_south {M5}]
set pin_length 0.4
set notch_inset 0.072

# FREE TRACKS
# A pin sits on a track of its layer, at least two tracks from the next pin, and
# clear of the grid's straps on that layer, so that its wire leaves straight.
proc edge_tracks {layer_name edge low high keepouts} {
  upvar outline outline
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set across [expr {$edge in {west notch_west} ? "y" : "x"}]
  set coordinates [expr {$across eq "y" ? [$grid getGridY] : [$grid getGridX]}]

  # Straps near the edge, as intervals across it.
  switch $edge {
    west        {set near [list 0 0 3.0 1e9]}
    south       {set near [list 0 0 1e9 3.0]}
    notch_south {set near [list [dict get $outline notch_x] [expr {[dict get $outline notch_y] - 3.0}] 1e9 1e9]}
    notch_west  {set near [list [expr {[dict get $outline notch_x] - 3.0}] [dict get $outline notch_y] 1e9 1e9]}
  }
  lassign $near near_x0 near_y0 near_x1 near_y1
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMax] < $near_x0 * $dbu || [$box xMin] > $near_x1 * $dbu ||
            [$box yMax] < $near_y0 * $dbu || [$box yMin] > $near_y1 * $dbu} {
          continue
        }
        # A strap is wide metal, so a pin keeps the spacing that the layer's table gives
        # for the strap's width, not the minimum.
        set strap_w [expr {min([$box getDX], [$box getDY])}]
        set strap_l [expr {max([$box getDX], [$box getDY])}]
        set clearance [expr {[$layer getSpacing $strap_w $strap_l] + [$layer getWidth] / 2.0}]
        if {$across eq "y"} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  foreach keepout $keepouts {
    lappend blocked [list [expr {[lindex $keepout 0] * $dbu}] [expr {[lindex $keepout 1] * $dbu}]]
  }

  set free {}
  foreach coordinate $coordinates {
    if {$coordinate < $low * $dbu || $coordinate > $high * $dbu} {
      continue
    }
    set clear 1
    foreach interval $blocked {
      if {$coordinate >= [lindex $interval 0] && $coordinate <= [lindex $interval 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $coordinate
    }
  }
  return $free
}

# Picks count tracks spread evenly over the free ones, two track pitches apart at least.
proc spread {free count pitch} {
  set chosen {}
  set total [llength $free]
  set last -1e12
  set index 0
  for {set pin 0} {$pin < $count} {incr pin} {
    set target [expr {int(($pin + 0.5) * $total / double($count))}]
    set index [expr {max($index, $target)}]
    while {$index < $total && [lindex $free $index] - $last < 2 * $pitch} {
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
set summary {}
set edge_totals [dict create]
foreach group {rsp clock scan ring hw cq req retry ack} {
  if {![dict exists $ports $group]} {
    utl::error FLW 921 "Pins: interface $group has no ports."
  }
  set names [dict get $ports $group]
  set names [expr {$group eq "scan" ? [scan_order $names] : [port_order $names [dict get $order $group]]}]
  lassign [dict get $spans $group] edge low high
  set layers [dict get $edge_layers $edge]
  set keepouts [expr {$group eq "rsp" ? [list $clock_keepout] : {}}]

  # Pins alternate over the edge's layers, each layer spread over the whole span.
  set capacity 0
  set placements {}
  foreach layer_name $layers layer_index [lsearch -all $layers *] {
    set layer [$tech findLayer $layer_name]
    set pitch [expr {$edge in {west notch_west} ? [$layer getPitchY] : [$layer getPitchX]}]
    set share {}
    set index 0
    foreach name $names {
      if {$index % [llength $layers] == $layer_index} {
        lappend share $name
      }
      incr index
    }
    set free [edge_tracks $layer_name $edge $low $high $keepouts]
    set fit [expr {[llength $free] / 2}]
    incr capacity $fit
    set positions [spread $free [llength $share] $pitch]
    if {[llength $share] > $fit || [llength $positions] != [llength $share]} {
      utl::error FLW 922 "Pins: $group needs [llength $share] pins on $layer_name, and its span holds $fit."
    }
    foreach name $share position $positions {
      lappend placements [list $name $layer_name [expr {double($position) / $dbu}]]
    }
  }

  foreach placement $placements {
    lassign $placement name layer_name along
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    switch $edge {
      west {
        set location [list [expr {$pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      notch_west {
        set location [list [expr {$notch_x - $notch_inset - $pin_length / 2}] $along]
        set size [list $pin_length $width]
      }
      south {
        set location [list $along [expr {$pin_length / 2}]]
        set size [list $width $pin_length]
      }
      notch_south {
        set location [list $along [expr {$notch_y - $notch_inset - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
  }
  dict incr edge_totals $edge [llength $names]
  lappend summary [format "Pins: %-6s %-12s %5d pins, %5d places, %8.3f to %8.3f um" \
    $group $edge [llength $names] $capacity $low $high]
}

foreach line $summary {
  puts $line
}
dict for {edge count} $edge_totals {
  puts [format "Pins: %-12s %5d pins" $edge $count]
}
