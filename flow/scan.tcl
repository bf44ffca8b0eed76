# SCAN FLOPS
# ASAP7 has one scan flop family, SDFH, the twin of DFFHQN with the same D, CLK and QN.
# Its QN is the inverse of SI in shift, so a chain inverts once per flop.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc is_flop {master} {
  set name [$master getName]
  return [expr {[regexp {^(DFF|SDF)} $name] && [$master findMTerm CLK] ne "NULL"}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "Scan: port $name is missing."
  }
  return [$bterm getNet]
}

# The net that a port's loads hang on, past an input buffer if the flow put one there.
proc port_load_net {name} {
  set net [port_net $name]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# SWAP
# Every flop but the reset synchronizers' becomes its scan twin, with SE on scan_en and
# SI left open until the chains are stitched. The reset synchronizers use DFFASRHQN,
# which has no twin, and stay out of the chains.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_load_net scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [regexp {^SDF} [$master getName]]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  foreach inst $kept {
    set name [$inst getName]
    if {![regexp {(rst|reset)} $name] || ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
      utl::error FLW 931 "Scan: $name ([[$inst getMaster] getName]) has no scan twin and is no reset synchronizer flop."
    }
  }
  puts "Scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept"

  # Synthesis ties every clock gate's test enable low. In test mode the gates
  # must stay open, or a chain stops at each gated register while it shifts.
  set test_enable [port_load_net test_mode]
  set gates 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set tie [$pin getNet]
    $pin disconnect
    $pin connect $test_enable
    if {$tie ne "NULL" && [lsearch -exact $ties $tie] < 0} {
      lappend ties $tie
    }
    incr gates
  }

  # Tie cells left with no load
  foreach tie $ties {
    set iterms [$tie getITerms]
    if {[llength $iterms] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  puts "Scan: $gates clock gates take test_mode as test enable"
}

# CLOCK DOMAINS
# The port that clocks a flop, traced back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Flops that feed a net within a few cells of logic.
proc fanin_flops {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      lappend found $inst
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_flops [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Flops that a net reaches within a few cells of logic.
proc fanout_flops {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_flop [$inst getMaster]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[fanout_flops [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Hilbert index of a point on a 1024 x 1024 grid over the core, with the curve's ends
# on the west edge, where the scan ports are.
proc hilbert {x y} {
  set side 1024
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc location_order {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set u [expr {int(1023.0 * ([$box yCenter] - [$core yMin]) / [$core dy])}]
    set v [expr {int(1023.0 * ([$box xCenter] - [$core xMin]) / [$core dx])}]
    lappend keyed [list [hilbert [expr {max(0, min(1023, $u))}] [expr {max(0, min(1023, $v))}]] $inst]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
}

# The flop of a dict {inst {x y}} nearest a point.
proc nearest_flop {candidates x y} {
  set best ""
  set best_distance 0
  dict for {inst center} $candidates {
    lassign $center cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Second stages are spliced in behind their first stages.
proc with_second_stages {order second_of} {
  set result {}
  foreach inst $order {
    lappend result $inst
    if {[dict exists $second_of $inst]} {
      lappend result [dict get $second_of $inst]
    }
  }
  return $result
}

# STITCH
# Sixteen chains by location after global placement: the ring_clk flops alone in chain
# 15, and the core_clk flops in chains 0 to 14, of equal length to one flop. A
# synchronizer's second stage follows its first, and no chain ends on a flop that
# takes its data from the other clock.
proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains 16
  set ring_chain 15

  set flops {}
  set domain [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
      dict set domain $inst [clock_root [$inst findITerm CLK]]
    }
  }

  # A first stage takes its D from the other clock. Where it feeds one flop of its own
  # clock that is no first stage itself, that flop is its second stage.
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
  foreach inst $flops {
    if {[regexp {first_stage} [$inst getName]] && ![dict exists $second_of $inst]} {
      utl::warn FLW 932 "Scan: [$inst getName] is named as a first stage but not traced as one."
    }
  }

  set groups [dict create core_clk {} ring_clk {}]
  foreach inst $flops {
    set root [dict get $domain $inst]
    if {![dict exists $groups $root]} {
      utl::error FLW 933 "Scan: [$inst getName] is clocked from '$root', neither core_clk nor ring_clk."
    }
    if {![dict exists $first_of $inst]} {
      dict lappend groups $root $inst
    }
  }

  # Chain ends at the ports: each core chain starts at the free flop nearest its scan
  # input and ends at the one nearest its scan output. The Hilbert order alone ends most
  # chains far inside the die, and scan_out counts against core_clk in functional mode.
  set core_chains [expr {$chains - 1}]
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
  set ends [concat [dict values $heads] [dict values $tails]]
  set inner [lmap inst [dict get $groups core_clk] {expr {$inst in $ends ? [continue] : $inst}}]
  set core_order [with_second_stages [location_order $inner] $second_of]
  set ring_order [with_second_stages [location_order [dict get $groups ring_clk]] $second_of]

  set members [dict create]
  set start 0
  set total [llength $core_order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $core_chains}]
    dict set members $chain [concat [dict get $heads $chain] [lrange $core_order $start [expr {$end - 1}]] [dict get $tails $chain]]
    set start $end
  }
  dict set members $ring_chain $ring_order

  # Where a chain would end on a first stage, its last flop that is neither a first nor
  # a second stage moves to the end.
  dict for {chain cells} $members {
    if {![dict exists $first_stages [lindex $cells end]]} {
      continue
    }
    for {set index [expr {[llength $cells] - 2}]} {$index >= 0} {incr index -1} {
      set inst [lindex $cells $index]
      if {![dict exists $first_stages $inst] && ![dict exists $first_of $inst]} {
        dict set members $chain [concat [lreplace $cells $index $index] [list $inst]]
        break
      }
    }
  }

  # Links: each flop's QN drives the next one's SI. An odd chain ends in an inverter,
  # so that every scan output repeats its scan input.
  set report {}
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $members $chain]
    if {[llength $cells] == 0} {
      utl::error FLW 934 "Scan: chain $chain is empty."
    }
    if {[dict exists $first_stages [lindex $cells end]]} {
      utl::error FLW 935 "Scan: chain $chain would end on a synchronizer's first stage."
    }
    set previous [port_load_net "scan_in\[$chain\]"]
    set index 0
    foreach inst $cells {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_${chain}_$index"]
        $output connect $previous
      }
      incr index
    }

    # The port's own output buffer, if the flow put one there, takes the chain's end;
    # otherwise a new driver replaces the tie cell.
    set out_net [port_net "scan_out\[$chain\]"]
    set odd [expr {[llength $cells] % 2}]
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
        utl::error FLW 936 "Scan: the buffer of scan_out\[$chain\] does not take an inverter."
      }
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set cell [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] "scan_out_driver_$chain"]
      [$cell findITerm A] connect $previous
      [$cell findITerm Y] connect $out_net
      set box [[lindex $cells end] getBBox]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
    }

    set clock [dict get $domain [lindex $cells 0]]
    lappend report [format "%2d %-8s %6d %s %s %s" $chain $clock [llength $cells] \
      [expr {$odd ? "inverted" : "straight"}] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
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

  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  puts $file "chain clock length polarity first last"
  foreach line $report {
    puts $file $line
    puts "Scan: $line"
  }
  close $file
  set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
  dict for {chain cells} $members {
    set index 0
    foreach inst $cells {
      puts $file "$chain $index [$inst getName]"
      incr index
    }
  }
  close $file
  puts "Scan: [dict size $first_stages] flops take data from the other clock,\
    [dict size $second_of] of them with their second stage behind them"

  scan_enable_tree scan_en 0 12
  scan_enable_tree test_mode 1 4

  # The new buffers and drivers take their supply pins from the grid's rules.
  global_connect
}

# SCAN ENABLE TREE
# scan_en reaches every SE pin through its own tree: BUFx4 cells drive 24 SE pins each,
# and BUFx12f cells above them drive 12 buffers each, every group taken in placement
# order so that it lies together. Buffers and inverter pairs that timing-driven
# placement put on the net are taken out first. test_mode gets the same tree to the
# clock gates' test enables, since repair's own buffering of that net left 29 of them
# over the slew limit at sign-off. Its leaves lie far apart, so each buffer above them
# drives four, not twelve; at twelve the upper nets broke the slew limit too. A few
# gates take test_mode inverted: those share one inverter from the root.
proc scan_enable_tree {port inverted_ok trunk_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set root [port_load_net $port]

  set loads {}
  set inverted_loads {}
  set buffers {}
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $cell]}]
      } elseif {$inverted && $inverted_ok} {
        lappend inverted_loads $iterm
      } elseif {$inverted} {
        utl::error FLW 937 "Scan: [$inst getName] takes $port inverted."
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  if {[llength $inverted_loads] > 0} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_L] "${port}_inverter"]
    set net [odb::dbNet_create $block "${port}_inverted"]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    set box [[[lindex $inverted_loads 0] getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
    foreach iterm $inverted_loads {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "Scan: [llength $loads] $port loads, [llength $inverted_loads] inverted,\
    [llength $buffers] earlier buffers taken out"
  set level 0
  set tree {}
  set fanout 24
  set master $leaf_master
  while {[llength $loads] > $fanout} {
    set keyed {}
    foreach iterm $loads {
      lappend keyed [list [$iterm getInst] $iterm]
    }
    set order [location_order [lmap pair $keyed {lindex $pair 0}]]
    set by_inst [dict create]
    foreach pair $keyed {
      dict lappend by_inst [lindex $pair 0] [lindex $pair 1]
    }
    set sorted {}
    foreach inst $order {
      lappend sorted {*}[dict get $by_inst $inst]
    }
    set drivers {}
    for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
      set group [lrange $sorted $first [expr {$first + $fanout - 1}]]
      set index [llength $drivers]
      set buffer [odb::dbInst_create $block $master "${port}_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "${port}_net_${level}_$index"]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        set box [[$iterm getInst] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend tree $buffer
      lappend drivers [$buffer findITerm A]
    }
    set loads $drivers
    set fanout $trunk_fanout
    set master $trunk_master
    incr level
  }
  puts "Scan: $port tree of $level levels, [llength $tree] buffers"
}
