# SRAM CLOCK TAPS
# The tree builder would put the SRAM clock pins on a macro tree of their own, clocked
# well ahead of the registers. They are taken off before the tree is built and hung
# back on the register tree after it, at a tap about 45 ps at FF ahead of the registers
# that drive their inputs.

proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The clock net of each SRAM stays on the instance as a property, so that a later
# session finds it too.
proc sram_clocks_disconnect {} {
  set count 0
  foreach inst [sram_macros] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 950 "Clock: [$inst getName] has no clock net."
    }
    set property [odb::dbStringProperty_find $inst rre_clock_net]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $inst rre_clock_net [$net getName]
    } else {
      $property setValue [$net getName]
    }
    $pin disconnect
    incr count
  }
  puts "Clock: $count SRAM clock pins taken off the tree"
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [regexp {^(DFF|SDF)} [$master getName]]}]
}

# Registers within a few cells of logic ahead of a net.
proc registers_ahead {net depth} {
  set found {}
  if {$net eq "NULL" || $depth < 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[registers_ahead [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Nets that carry the clock through buffers only, from the clock port down to the
# clock gates and registers, each with its number of inversions.
proc ungated_clock_nets {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [dict create $root 0]
  set pending [list $root 0]
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $nets $output]} {
        set inverted [expr {$parity ^ [regexp {^(INV|CKINV)} $cell]}]
        dict set nets $output $inverted
        lappend pending $output $inverted
      }
    }
  }
  return $nets
}

# Latency of a rising edge of the clock at a pin, midway between early and late.
proc rise_latency {pin_name clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return [list $x $y]
}

# Registers that drive an SRAM's inputs.
proc sram_drivers {inst} {
  set registers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend registers {*}[registers_ahead [$iterm getNet] 4]
    }
  }
  return [lsort -unique $registers]
}

proc mean_latency {registers clock scene} {
  set latencies {}
  foreach register $registers {
    set latency [rise_latency "[$register getName]/CLK" $clock $scene]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  if {[llength $latencies] == 0} {
    return ""
  }
  return [mean $latencies]
}

# Each SRAM gets a buffer beside its clock pin, fed from an ungated net of the tree.
# Taps are tried in the order of their own latency at FF against the target, nearest
# first, and each try is timed with its wires; the search widens while no tap comes
# within a few ps of the target.
proc sram_clocks_tap {clock early_ps reach_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set drivers [dict create]
  dict for {net parity} [ungated_clock_nets $clock] {
    foreach iterm [$net getITerms] {
      if {!$parity && [$iterm isOutputSignal]} {
        dict set drivers $net [list $iterm [rise_latency [pin_name $iterm] $clock fast] {*}[pin_location $iterm]]
      }
    }
  }

  set report {}
  set delay 15.0
  foreach inst [sram_macros] {
    set pin [$inst findITerm clk]
    set property [odb::dbStringProperty_find $inst rre_clock_net]
    if {$property eq "NULL" || [$property getValue] ne $clock} {
      continue
    }
    set registers [sram_drivers $inst]
    set reference [mean_latency $registers $clock fast]
    if {$reference eq ""} {
      utl::error FLW 951 "Clock: no register with a clock drives [$inst getName]."
    }
    set target [expr {$reference - $early_ps}]

    lassign [pin_location $pin] pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_tap"]
    set tap_net [odb::dbNet_create $block "[$inst getName]_clock_tap_net"]
    $tap_net setSigType CLOCK
    [$buffer findITerm Y] connect $tap_net
    $pin connect $tap_net
    $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED

    set best ""
    set tried {}
    for {set reach $reach_um} {$reach <= 8 * $reach_um} {set reach [expr {2 * $reach}]} {
      set candidates {}
      dict for {net entry} $drivers {
        lassign $entry driver latency x y
        if {$latency ne "" && $net ni $tried && abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu} {
          lappend candidates [list [expr {abs($latency + $delay - $target)}] $net $latency]
        }
      }
      foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
        lassign $candidate - net latency
        lappend tried $net
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set measured [rise_latency [pin_name $pin] $clock fast]
        if {$measured eq ""} {
          continue
        }
        set delay [expr {$measured - $latency}]
        set error [expr {abs($measured - $target)}]
        if {$best eq "" || $error < $best_error} {
          set best $net
          set best_error $error
        }
        if {$error <= 3.0} {
          break
        }
      }
      if {$best ne "" && $best_error <= 3.0} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 952 "Clock: no tap of $clock reaches [$inst getName]."
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $best
    lappend report [list $inst [llength $registers] $reference $best]
  }
  global_connect
  estimate_parasitics -placement
  return $report
}

# Early-ness of each SRAM clock against the registers that drive it, at each corner.
proc sram_clocks_report {report clock file_name} {
  set file [open $file_name w]
  puts $file [format "%-58s %5s %9s %9s %9s %9s %s" macro regs "regs FF" "early FF" "regs SS" "early SS" tap]
  set early_fast {}
  set early_slow {}
  foreach entry $report {
    lassign $entry inst count - tap
    set registers [sram_drivers $inst]
    set line [format "%-58s %5d" [$inst getName] $count]
    foreach scene {fast slow} {
      set reference [mean_latency $registers $clock $scene]
      set early [expr {$reference - [rise_latency "[$inst getName]/clk" $clock $scene]}]
      lappend early_$scene $early
      append line [format " %9.1f %9.1f" $reference $early]
    }
    puts $file "$line [$tap getName]"
  }
  set summary [format "SRAM clocks early by %.1f to %.1f ps at FF (mean %.1f), %.1f to %.1f ps at SS (mean %.1f)" \
    [tcl::mathfunc::min {*}$early_fast] [tcl::mathfunc::max {*}$early_fast] [mean $early_fast] \
    [tcl::mathfunc::min {*}$early_slow] [tcl::mathfunc::max {*}$early_slow] [mean $early_slow]]
  puts $file $summary
  close $file
  puts "Clock: $summary"
}

# Least, mean and largest latency of a clock's registers at one corner, the SRAMs and
# clock gates left out.
proc register_latency {clock scene} {
  set latencies {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set latency [rise_latency "[$inst getName]/CLK" $clock $scene]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [format "%s at %s: %d registers, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $clock $scene \
    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [mean $latencies] \
    [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
}

# CLOCK ROOT AT THE PIN
# The tree builder puts the root of a small tree near its registers, so the ring_clk
# pin drove about 80 um of wire, which a timing model times from an ideal ramp at the
# pin and the top from its own driver. A root buffer beside the pin gives the top a
# small pin load and a tree that does not depend on its driver. The buffer is fixed
# and kept from the tree builder and repairs by dont_touch.
proc clock_root_at_pin {port cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {double([$box xCenter]) / $dbu}]
  set pin_y [expr {double([$box yCenter]) / $dbu}]
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $cell \
    -location [list $pin_x $pin_y] -buffer_name ${port}_root -net_name ${port}_root_net]
  set inst [$block findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  detailed_placement
  $inst setPlacementStatus FIRM
  set_dont_touch $buffer
  lassign [$inst getLocation] x y
  puts [format "Clock: %s root %s at (%.2f, %.2f), pin at (%.2f, %.2f)" $port [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin_x $pin_y]
}

# The tree builder puts a root cell of its own between the pin and the fixed root
# buffer. One that drives nothing else is removed.
proc clock_root_merge {port} {
  set block [ord::get_db_block]
  set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return
  }
  set cell [[lindex $loads 0] getInst]
  if {[string match ${port}_root* [$cell getName]] || ![regexp {^BUF} [[$cell getMaster] getName]]} {
    return
  }
  set next [lmap iterm [[[$cell findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $next] == 1 && [string match ${port}_root* [[[lindex $next 0] getInst] getName]]} {
    set root [lindex $next 0]
    set pin_net [[lindex $loads 0] getNet]
    set old_net [$root getNet]
    puts "Clock: [$cell getName] removed ahead of [[$root getInst] getName]"
    [$root getInst] setDoNotTouch 0
    $root disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old_net
    $root connect $pin_net
    [$root getInst] setDoNotTouch 1
  }
}

# Wire from each clock pin to the first cell of its tree, as routed or, before
# routing, as the distance between the two.
proc clock_pin_wire {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set iterm [lindex [$net getITerms] 0]
  lassign [pin_location $iterm] x y
  set wire [$net getWire]
  set routed [expr {$wire eq "NULL" ? "not routed" : [format "%.1f um routed" [expr {double([$wire getLength]) / $dbu}]]}]
  return [format "%s pin to %s: %.1f um apart, %s" $port [[$iterm getInst] getName] \
    [expr {double(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / $dbu}] $routed]
}
