source [file join [file dirname [file dirname [file normalize [info script]]]] scan.tcl]

# STITCH
# Two chains by location after global placement, of equal length to one flop. Each
# starts at the free flop nearest its scan input and ends at the one nearest its
# scan output; the flops between them follow the core's Hilbert order, the first
# half in chain 0 and the second in chain 1. The slice has one clock and no
# synchronizer, so any flop may end a chain.
proc slice_scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set chains 2

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne "clk"} {
        utl::error FLW 933 "Scan: [$inst getName] is clocked from '$root', not clk."
      }
      lappend flops $inst
    }
  }

  set free [dict create]
  foreach inst $flops {
    set box [$inst getBBox]
    dict set free $inst [list [$box xCenter] [$box yCenter]]
  }
  set heads [dict create]
  set tails [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {port ends} [list "scan_in\[$chain\]" heads "scan_out\[$chain\]" tails] {
      set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
      set nearest [nearest_flop $free [$pin_box xCenter] [$pin_box yCenter]]
      dict set $ends $chain $nearest
      dict unset free $nearest
    }
  }
  set order [location_order [dict keys $free]]

  set members [dict create]
  set start 0
  set total [llength $order]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    dict set members $chain [concat [dict get $heads $chain] [lrange $order $start [expr {$end - 1}]] [dict get $tails $chain]]
    set start $end
  }

  # Links: each flop's QN drives the next one's SI. An odd chain ends in an inverter,
  # so that every scan output repeats its scan input.
  set report {}
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_L]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cells [dict get $members $chain]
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
    lappend report [format "%2d %-8s %6d %s %s %s" $chain core_clk [llength $cells] \
      [expr {$odd ? "inverted" : "straight"}] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
  }

  set lengths [lmap chain [dict keys $members] {llength [dict get $members $chain]}]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    utl::error FLW 939 "Scan: chain lengths $lengths differ by more than one flop."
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

  scan_enable_tree scan_en 0 12
  scan_enable_tree test_mode 1 4
  global_connect
}

slice_scan_stitch

# PORT BUFFERS
# As in rre: every input that switches gets a buffer of its own, kept from later
# repairs by dont_touch, and an input whose one load is already a buffer keeps that
# buffer. The clock and the static test inputs have trees of their own.
set added 0
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in {clk scan_en test_mode}} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx6f_ASAP7_75t_SL \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr added
}
puts "Ports: $added input buffers added, $kept kept"
