source [file join [file dirname [file dirname [info script]]] cts.tcl]

# SRAMS AND SLICES
# rre's procedures take every block with a clock pin for an SRAM. Here the SRAMs are
# the fakerams alone; the slices are hardened blocks with a clock tree of their own
# and are tapped apart.
proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc slice_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rre_slice"} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The tree builder would put the slices' clock pins on a macro tree of their own.
# They are taken off before the tree is built, their net kept on the instance as a
# property, as for the SRAMs.
proc slice_clocks_disconnect {} {
  foreach inst [slice_instances] {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      utl::error FLW 985 "Clock: [$inst getName] has no clock net."
    }
    set property [odb::dbStringProperty_find $inst rre_clock_net]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $inst rre_clock_net [$net getName]
    } else {
      $property setValue [$net getName]
    }
    $pin disconnect
  }
  puts "Clock: [llength [slice_instances]] slice clock pins taken off the tree"
}

# SLICE INSERTION DELAY
# The midpoint of the slice model's earliest and latest clock tree paths at its
# smallest input slew, in ps.
proc slice_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set paths {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s\s*;[^\}]*?cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-0-9.e]+)} $type]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 986 "Clock: $lib_file has no $type of the slice clock."
    }
    lappend paths [expr {$value * $scale}]
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# Mean latency of a sample of a clock's registers at one corner.
proc register_mean {clock scene step} {
  set latencies {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [incr index] % $step} {
      continue
    }
    set latency [rise_latency "[$inst getName]/CLK" $clock $scene]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  return [mean $latencies]
}

# SLICE CLOCK TAPS
# Each slice clock pin is driven by a chain of buffers, one every spacing_um along the
# way, from an ungated, non-inverting net of the built tree. The pin must see the
# clock one slice insertion delay ahead of the top registers' mean latency, so that
# the slice's registers and the top's are clocked together. The tree builder takes
# no notice of a block pin's latency, so the chain does it by structure: candidate
# nets are tried by their own latency at SS, each chain timed with its wires, until
# one lands within 3 ps of the target.

# The chain of a slice from a net to its clock pin, replacing any earlier one.
proc slice_chain {inst net stages buffer_master} {
  set block [ord::get_db_block]
  set pin [$inst findITerm clk]
  set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
  for {set stage 1} {[set cell [$block findInst "${name}_clock_tap_$stage"]] ne "NULL"} {incr stage} {
    set output [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  lassign [pin_location $driver] x y
  lassign [pin_location $pin] pin_x pin_y
  set chain {}
  set input $net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [odb::dbInst_create $block $buffer_master "${name}_clock_tap_$stage"]
    set output [odb::dbNet_create $block "${name}_clock_tap_net_$stage"]
    $output setSigType CLOCK
    [$cell findITerm A] connect $input
    if {$stage == $stages} {
      $pin connect $output
    }
    [$cell findITerm Y] connect $output
    set share [expr {double($stage) / $stages}]
    $cell setLocation [expr {round($x + $share * ($pin_x - $x))}] [expr {round($y + $share * ($pin_y - $y))}]
    $cell setPlacementStatus PLACED
    lappend chain $cell
    set input $output
  }
  return $chain
}

proc slice_clocks_tap {clock insertion_ps buffer_cell spacing_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set mean_slow [register_mean $clock slow 8]
  set target [expr {$mean_slow - $insertion_ps}]
  puts [format "Clock: %s registers' mean latency at SS %.1f ps, slice insertion %.1f ps, slice pins aimed at %.1f ps" \
    $clock $mean_slow $insertion_ps $target]

  set drivers {}
  dict for {net parity} [ungated_clock_nets $clock] {
    foreach iterm [$net getITerms] {
      if {!$parity && [$iterm isOutputSignal]} {
        set latency [rise_latency [pin_name $iterm] $clock slow]
        if {$latency ne "" && $latency < $target} {
          lappend drivers [list $net $latency {*}[pin_location $iterm]]
        }
      }
    }
  }
  if {[llength $drivers] == 0} {
    utl::error FLW 987 "Clock: no net of $clock arrives before [format %.1f $target] ps at SS."
  }

  set stage_ps 25.0
  set report {}
  foreach inst [slice_instances] {
    set pin [$inst findITerm clk]
    if {[set old [$pin getNet]] ne "NULL"} {
      $pin disconnect
    }
    lassign [pin_location $pin] pin_x pin_y
    set best ""
    set tried {}
    while {[llength $tried] < 8} {
      set ranked {}
      foreach driver $drivers {
        lassign $driver net latency x y
        if {$net in $tried} {
          continue
        }
        set stages [expr {max(1, int(ceil(double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu / $spacing_um)))}]
        lappend ranked [list [expr {abs($latency + $stages * $stage_ps - $target)}] $net $latency $stages]
      }
      if {[llength $ranked] == 0} {
        break
      }
      lassign [lindex [lsort -real -index 0 $ranked] 0] - net latency stages
      lappend tried $net
      slice_chain $inst $net $stages $buffer_master
      estimate_parasitics -placement
      set measured [rise_latency [pin_name $pin] $clock slow]
      if {$measured eq ""} {
        continue
      }
      set stage_ps [expr {($measured - $latency) / $stages}]
      set error [expr {$measured - $target}]
      if {$best eq "" || abs($error) < abs([lindex $best 1])} {
        set best [list $net $error $stages $latency]
      }
      if {abs($error) <= 3.0} {
        break
      }
    }
    if {$best eq ""} {
      utl::error FLW 988 "Clock: no tap of $clock reaches [$inst getName]."
    }
    lassign $best net error stages latency
    foreach cell [slice_chain $inst $net $stages $buffer_master] {
      $cell setDoNotTouch 1
    }
    lappend report [list $inst $net $stages]
    puts [format "Clock: %s tapped from %s (%.1f ps at SS) through %d %s, %.1f ps from its aim" \
      [$inst getName] [$net getName] $latency $stages $buffer_cell $error]
  }
  global_connect
  estimate_parasitics -placement
  return $report
}

# Slice registers against the top's, at each corner: the pin's arrival plus the
# slice's insertion delay at that corner, less the top registers' mean latency.
proc slice_clocks_report {report clock insertions file_name} {
  set file [open $file_name w]
  puts $file [format "%-32s %6s %9s %9s %9s %9s %9s" slice corner pin_ps insert_ps slice_ps top_ps skew_ps]
  set lines {}
  foreach scene {slow fast} {
    set top [register_mean $clock $scene 4]
    set insertion [dict get $insertions $scene]
    set skews {}
    foreach entry $report {
      lassign $entry inst
      set arrival [rise_latency "[$inst getName]/clk" $clock $scene]
      set skew [expr {$arrival + $insertion - $top}]
      lappend skews $skew
      puts $file [format "%-32s %6s %9.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $scene $arrival $insertion \
        [expr {$arrival + $insertion}] $top $skew]
    }
    lappend lines [format "slice registers against the top's at %s: %.1f to %.1f ps (top mean %.1f ps)" $scene \
      [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $top]
  }
  foreach line $lines {
    puts $file $line
    puts "Clock: $line"
  }
  close $file
}
