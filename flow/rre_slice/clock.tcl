source [file join [file dirname [file dirname [file normalize [info script]]]] cts.tcl]

# SRAM CLOCK TAPS
# rre's taps, for a clock whose SDC name (core_clk) is not its port's (clk): each
# SRAM gets a buffer beside its clock pin, fed from the ungated net of the tree whose
# latency at FF comes nearest early_ps ahead of the registers that drive the SRAM.
proc slice_clocks_tap {port clock early_ps reach_um buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set drivers [dict create]
  dict for {net parity} [ungated_clock_nets $port] {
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
    if {$property eq "NULL" || [$property getValue] ne $port} {
      utl::error FLW 953 "Clock: [$inst getName] was not taken off the $port tree."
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
