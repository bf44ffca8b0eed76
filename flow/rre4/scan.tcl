source [file join [file dirname [file dirname [info script]]] scan.tcl]

# SLICE SEGMENTS
# Each slice holds two chain segments, scan_in[i] to scan_out[i], stitched in its own
# layout. Their lengths come from the slice's chain list, or, until its layout has
# one, from half the flops of its netlist. Like every chain of rre, a segment's
# output repeats its input.
proc slice_segments {} {
  set lengths {}
  if {[info exists ::env(SLICE_CHAINS)] && [file exists $::env(SLICE_CHAINS)]} {
    set counts [dict create 0 0 1 0]
    set channel [open $::env(SLICE_CHAINS)]
    foreach line [split [read $channel] "\n"] {
      if {[llength $line] == 3} {
        dict incr counts [lindex $line 0]
      }
    }
    close $channel
    set lengths [list [dict get $counts 0] [dict get $counts 1]]
    puts "Scan: slice segments of $lengths flops, from $::env(SLICE_CHAINS)"
  } else {
    set channel [open $::env(SLICE_NETLIST)]
    set flops [regexp -all -line {^\s+DFFHQNx\d_ASAP7_75t_\w+\s} [read $channel]]
    close $channel
    set lengths [list [expr {($flops + 1) / 2}] [expr {$flops / 2}]]
    puts "Scan: slice segments of $lengths flops, estimated from the $flops flops of $::env(SLICE_NETLIST)"
  }
  if {[lindex $lengths 0] == 0 || [lindex $lengths 1] == 0} {
    utl::error FLW 980 "Scan: a slice segment has no flops."
  }

  set block [ord::get_db_block]
  set segments {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rre_slice"} {
      continue
    }
    foreach index {0 1} {
      set pin [$inst findITerm "scan_in\[$index\]"]
      lassign [pin_location $pin] x y
      lappend segments [dict create inst $inst index $index length [lindex $lengths $index] x $x y $y]
    }
  }
  return [lsort -command {apply {{a b} {string compare [[dict get $a inst] getName] [[dict get $b inst] getName]}}} $segments]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

proc hilbert_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set u [expr {int(1023.0 * ($y - [$core yMin]) / [$core dy])}]
  set v [expr {int(1023.0 * ($x - [$core xMin]) / [$core dx])}]
  return [hilbert [expr {max(0, min(1023, $u))}] [expr {max(0, min(1023, $v))}]]
}

# STITCH
# As rre's chains, with each slice segment one long element at its scan input pin:
# the ring_clk flops alone in chain 15, and the core_clk flops and the eight segments
# in chains 0 to 14, balanced by flop count. A chain closes before an element that
# would overshoot its share by more than leaving it out falls short, so that no chain
# takes two segments.
proc scan_stitch_levels {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains 16
  set ring_chain 15
  set core_chains 15

  set flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set domain $inst [clock_root [$inst findITerm CLK]]
    }
  }

  # Synchronizers, as in rre: a first stage takes its D from the other clock, and
  # its one flop of its own clock behind it is its second stage.
  set first_stages [dict create]
  foreach inst $flops {
    set own [dict get $domain $inst]
    foreach source [lsort -unique [fanin_flops [[$inst findITerm D] getNet] 3]] {
      if {[dict exists $domain $source] && [dict get $domain $source] ne $own} {
        dict set first_stages $inst 1
      }
    }
  }
  set second_of [dict create]
  set first_of [dict create]
  foreach inst [dict keys $first_stages] {
    set sinks [lsort -unique [fanout_flops [[$inst findITerm QN] getNet] 2]]
    set sink [lindex $sinks 0]
    if {[llength $sinks] == 1 && [dict exists $domain $sink] && [dict get $domain $sink] eq [dict get $domain $inst]
        && ![dict exists $first_stages $sink] && ![dict exists $first_of $sink]} {
      dict set second_of $inst $sink
      dict set first_of $sink $inst
    }
  }

  set groups [dict create core_clk {} ring_clk {}]
  foreach inst $flops {
    set root [dict get $domain $inst]
    if {![dict exists $groups $root]} {
      utl::error FLW 981 "Scan: [$inst getName] is clocked from '$root', neither core_clk nor ring_clk."
    }
    if {![dict exists $first_of $inst]} {
      dict lappend groups $root $inst
    }
  }

  # Chain ends at the ports, as in rre.
  set free [dict create]
  foreach inst [dict get $groups core_clk] {
    if {![dict exists $first_stages $inst] && ![dict exists $second_of $inst]} {
      set box [$inst getBBox]
      dict set free $inst [list [$box xCenter] [$box yCenter]]
    }
  }
  set heads [dict create]
  set tails [dict create]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    foreach {port ends} [list "scan_in\[$chain\]" heads "scan_out\[$chain\]" tails] {
      set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set nearest [nearest_flop $free [$pin_box xCenter] [$pin_box yCenter]]
      dict set $ends $chain $nearest
      dict unset free $nearest
    }
  }

  # Elements in Hilbert order: a flop with its second stage behind it, or a segment.
  set ends [concat [dict values $heads] [dict values $tails]]
  set keyed {}
  foreach inst [dict get $groups core_clk] {
    if {$inst in $ends} {
      continue
    }
    set box [$inst getBBox]
    set element [list flop $inst]
    if {[dict exists $second_of $inst]} {
      lappend element [dict get $second_of $inst]
    }
    lappend keyed [list [hilbert_of [$box xCenter] [$box yCenter]] $element [expr {[llength $element] - 1}]]
  }
  set segments [slice_segments]
  foreach segment $segments {
    lappend keyed [list [hilbert_of [dict get $segment x] [dict get $segment y]] [list segment $segment] [dict get $segment length]]
  }
  set keyed [lsort -integer -index 0 $keyed]

  # Chains take the flops in Hilbert order, each an equal share of what is left. A
  # chain takes the next segment where it falls within the chain's stretch, or where
  # the segments left would otherwise outnumber the chains, and then that many flops
  # fewer. A segment stands in its chain where its place in the order falls.
  set flop_elements {}
  set segment_places {}
  set place 0
  foreach entry $keyed {
    lassign $entry - element size
    if {[lindex $element 0] eq "flop"} {
      lappend flop_elements [list $element $size]
      incr place $size
    } else {
      lappend segment_places [list $place $element $size]
    }
  }
  set remaining 0
  foreach entry $keyed {
    incr remaining [lindex $entry 2]
  }
  set members [dict create]
  set next_flop 0
  set taken 0
  set next_segment 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set chains_left [expr {$core_chains - $chain}]
    set body [expr {double($remaining) / $chains_left}]
    set segment ""
    if {$next_segment < [llength $segment_places]} {
      lassign [lindex $segment_places $next_segment] place element size
      if {[llength $segment_places] - $next_segment >= $chains_left || $place < $taken + $body - $size} {
        set segment [list $place $element $size]
        incr next_segment
      }
    }
    set budget [expr {$body - ($segment eq "" ? 0 : [lindex $segment 2])}]
    set list {}
    set weight 0
    while {$next_flop < [llength $flop_elements]} {
      lassign [lindex $flop_elements $next_flop] element size
      if {$chain < $core_chains - 1 && $weight + $size > $budget + 0.5} {
        break
      }
      if {$segment ne "" && [lindex $segment 0] <= $taken} {
        lappend list [lindex $segment 1]
        incr weight [lindex $segment 2]
        set budget [expr {$budget + [lindex $segment 2]}]
        set segment ""
      }
      lappend list $element
      incr weight $size
      incr taken $size
      incr next_flop
    }
    if {$segment ne ""} {
      lappend list [lindex $segment 1]
      incr weight [lindex $segment 2]
    }
    if {$chain == $core_chains - 1} {
      foreach entry [lrange $segment_places $next_segment end] {
        lappend list [lindex $entry 1]
        incr weight [lindex $entry 2]
      }
    }
    dict set members $chain $list
    set remaining [expr {$remaining - $weight}]
  }

  # Links: each flop's QN drives the next element's scan input; a segment's scan
  # output net drives the element after it. A chain of an odd number of top-level
  # flops ends in an inverter.
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
  set report {}
  set listing {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $ring_chain} {
      set elements [lmap inst [with_second_stages [location_order [dict get $groups ring_clk]] $second_of] {list flop $inst}]
    } else {
      set elements [concat [list [list flop [dict get $heads $chain]]] [dict get $members $chain] [list [list flop [dict get $tails $chain]]]]
    }
    set previous [port_load_net "scan_in\[$chain\]"]
    set flops_in_chain 0
    set segments_in_chain 0
    set length 0
    set position 0
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        foreach inst [lrange $element 1 end] {
          [$inst findITerm SI] connect $previous
          set output [$inst findITerm QN]
          set previous [$output getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
            $output connect $previous
          }
          lappend listing [list $chain [$inst getName]]
          incr position
          incr flops_in_chain
          incr length
        }
      } else {
        set segment [lindex $element 1]
        set inst [dict get $segment inst]
        set index [dict get $segment index]
        set input [$inst findITerm "scan_in\[$index\]"]
        set tie [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
          set driver [[lindex [$tie getITerms] 0] getInst]
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $tie
        }
        set output [$inst findITerm "scan_out\[$index\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
          $output connect $previous
        }
        lappend listing [list $chain [$inst getName] [dict get $segment length] $index]
        incr position
        incr segments_in_chain
        incr length [dict get $segment length]
      }
    }

    # The port's own output buffer, if the flow put one there, takes the chain's end;
    # otherwise a new driver replaces the tie cell.
    set out_net [port_net "scan_out\[$chain\]"]
    set odd [expr {$flops_in_chain % 2}]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      [$cell findITerm A] disconnect
      [$cell findITerm A] connect $previous
      if {$odd && ![$cell swapMaster $inverter_master]} {
        utl::error FLW 983 "Scan: the buffer of scan_out\[$chain\] does not take an inverter."
      }
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set cell [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] "scan_out_driver_$chain"]
      [$cell findITerm A] connect $previous
      [$cell findITerm Y] connect $out_net
      set last [lindex $elements end]
      set box [expr {[lindex $last 0] eq "flop" ? [[lindex $last end] getBBox] : [[dict get [lindex $last 1] inst] getBBox]}]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
    }
    lappend report [format "%2d %-8s %6d %6d %2d %s" $chain [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}] \
      $length $flops_in_chain $segments_in_chain [expr {$odd ? "inverted" : "straight"}]]
  }

  # Tie cells that drove the scan outputs before stitching now drive nothing.
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^TIE} [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "Scan: $removed unused tie cells removed"

  set lengths [lmap line [lrange $report 0 [expr {$core_chains - 1}]] {lindex $line 2}]
  set spread [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file "chain clock length top_flops segments polarity"
  foreach line $report {
    puts $file $line
    puts "Scan: $line"
  }
  puts $file [format "core chains %d to %d flops, spread %.1f%%" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]
  close $file
  puts [format "Scan: core chains of %d to %d flops, spread %.1f%%" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $spread]

  # Chain list: the top's flops as rre lists them, and each segment as the slice's
  # own flops in their order, under the slice instance's name. Without the slice's
  # list a segment stays one line that names its scan input pin and length.
  # The slice's names are kept as its list writes them, brackets escaped.
  set slice_cells [dict create]
  if {[info exists ::env(SLICE_CHAINS)] && [file exists $::env(SLICE_CHAINS)]} {
    set channel [open $::env(SLICE_CHAINS)]
    set entries {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^([01])\s+([0-9]+)\s+(\S+)$} $line -> segment position cell]} {
        lappend entries [list $segment $position $cell]
      }
    }
    close $channel
    foreach entry [lsort -integer -index 1 $entries] {
      dict lappend slice_cells [lindex $entry 0] [lindex $entry 2]
    }
  }
  set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set segment_file [open $::env(RESULTS_DIR)/scan_segments.txt w]
  set next [dict create]
  proc list_line {file chain name} {
    upvar next next
    set position [expr {[dict exists $next $chain] ? [dict get $next $chain] : 0}]
    puts $file "$chain $position $name"
    dict set next $chain [expr {$position + 1}]
  }
  foreach entry $listing {
    lassign $entry chain name length index
    if {$length eq ""} {
      list_line $file $chain $name
    } elseif {[dict exists $slice_cells $index]} {
      puts $segment_file "$chain $name $index $length"
      foreach cell [dict get $slice_cells $index] {
        list_line $file $chain $name/$cell
      }
    } else {
      puts $segment_file "$chain $name $index $length"
      list_line $file $chain "$name/scan_in\\\[$index\\\]"
    }
  }
  close $file
  close $segment_file

  scan_enable_tree scan_en 0 12
  scan_enable_tree test_mode 1 4
  global_connect
}
