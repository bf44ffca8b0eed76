# The drawing of rre4 in a given L: the four slice blocks around one channel in the
# west arm, and the top's own macros under the notch. floorplan.tcl searches the
# smallest outline in which it fits, and macros.tcl places the macros from it.
# Coordinates are in um from the core's lower left corner.

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc port_count {pattern} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# AREA COUNTED FLAT
# The top's cells and macros from its netlist, and each slice as its own synthesized
# netlist, cells and macros, never as its block outline.
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc flat_area {slice_netlist} {
  set top_cells 0.0
  set top_macros 0.0
  set slice_blocks 0.0
  set slices 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "rre_slice"} {
      incr slices
      set slice_blocks [expr {$slice_blocks + [master_area $master]}]
    } elseif {[$master isBlock]} {
      set top_macros [expr {$top_macros + [master_area $master]}]
    } elseif {[$master getType] eq "CORE"} {
      set top_cells [expr {$top_cells + [master_area $master]}]
    }
  }
  if {$slices != 4} {
    utl::error FLW 970 "Floorplan: expected four slice instances, found $slices."
  }

  set channel [open $slice_netlist]
  set text [read $channel]
  close $channel
  set slice_cells 0.0
  set slice_macros 0.0
  set slice_count 0
  foreach {- master_name} [regexp -all -inline -line {^\s+([A-Za-z]\w*)\s+\\?\S+\s*\($} $text] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 971 "Floorplan: the slice netlist names $master_name, which no LEF holds."
    }
    incr slice_count
    if {[$master isBlock]} {
      set slice_macros [expr {$slice_macros + [master_area $master]}]
    } else {
      set slice_cells [expr {$slice_cells + [master_area $master]}]
    }
  }
  set flat [expr {$top_cells + $top_macros + $slices * ($slice_cells + $slice_macros)}]
  return [dict create top_cells $top_cells top_macros $top_macros slice_blocks $slice_blocks slices $slices \
    slice_cells $slice_cells slice_macros $slice_macros slice_count $slice_count flat $flat]
}

# rre's L: a 3:2 rectangle less its northeast corner (0.35 W by 0.40 H), in whole rows
# and sites.
proc outline_of {rows site_width row_height} {
  set core_h [expr {$rows * $row_height}]
  set core_w [expr {round(1.5 * $core_h / $site_width) * $site_width}]
  set notch_w [expr {round(0.35 * $core_w / $site_width) * $site_width}]
  set notch_h [expr {round(0.40 * $core_h / $row_height) * $row_height}]
  return [list $core_w $core_h $notch_w $notch_h]
}

proc start_rows {flat row_height} {
  set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
  return [expr {round(sqrt($flat / $utilization / (0.86 * 1.5)) / $row_height)}]
}

# FIGURES FROM THE NETLIST
# Sizes, halos, channels and strips that do not depend on the outline.
proc drawing_figures {} {
  set figures [dict create]
  lassign [master_size rre_slice] slice_w slice_h
  lassign [master_size fakeram7_64x256] wide_w wide_h
  lassign [master_size fakeram7_256x256] descriptor_w descriptor_h
  lassign [master_size fakeram_256x128] window_w window_h
  lassign [master_size SDFHx1_ASAP7_75t_L] flop_w row_h
  set halo [lindex $::env(MACRO_PLACE_HALO) 0]
  set density $::env(PLACE_DENSITY)

  # Over open rows M2 (half of it), M4 and M6 run east and west, each at 75% of its
  # tracks and M6 less its straps; over a macro only M6 does, and over a slice none.
  set open_tracks [expr {0.75 * (0.5 / 0.036 + 1 / 0.048 + 0.87 / 0.064)}]
  set over_tracks [expr {0.75 * 0.87 / 0.064}]

  # Slice channel: every net on a slice pin but the clock and the tied inputs leaves
  # through the channel's mouth, and the channel carries them all between two halos.
  # The scan pins are tied until the chains are stitched after the floorplan, and are
  # counted as the nets that the stitching makes of them.
  set slice_nets [dict create]
  foreach inst [insts_of rre_slice] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin] || [string match scan_out* $pin]} {
        dict set slice_nets "[$inst getName]/$pin" 1
        continue
      }
      if {$pin in {scan_en test_mode}} {
        dict set slice_nets $pin 1
        continue
      }
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $pin eq "clk"} {
        continue
      }
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        dict set slice_nets [$net getName] 1
      }
    }
  }
  set slice_net_count [dict size $slice_nets]
  set channel [expr {ceil(($slice_net_count / $open_tracks + 2 * $halo) / $row_h) * $row_h}]

  # East-west demand across the west arm at the slices' east edge: the slice nets,
  # the response stream from the west edge and the host-write pins on the south edge
  # west of the inner corner, all of whose logic lies east of the slices.
  set response_pins [port_count rsp_*]
  set hw_pins [port_count hw_*]
  set demand [expr {$slice_net_count + $response_pins + $hw_pins}]

  # Strips of rre: the response inputs' two register ranks along the west edge, and
  # under the slices the host-write wires, which run east to the rotator.
  set south [expr {ceil(($hw_pins / $open_tracks + $halo) / $row_h) * $row_h}]

  # Pool and FIFO in rre's forms: a channel between facing macros for their read
  # registers, and between the FIFO rows the beat that crosses them.
  set read_bits 256
  set band_rows [expr {$read_bits * 0.048 / $row_h}]
  set band_w [expr {ceil($read_bits / $band_rows) * $flop_w / $density}]
  set macro_channel [expr {ceil((max(2 * $band_w, 14.0) + 2 * $halo) / 0.216) * 0.216}]
  set beat [expr {[port_count rsp_tdata*] + [port_count rsp_tkeep*]}]
  set fifo_gap [expr {ceil(2 * max(0, $beat - 2 * $wide_h * $over_tracks) / $open_tracks / 0.048) * 0.048}]
  set back_gap [expr {0.072 + 0.054}]

  foreach name {slice_w slice_h wide_w wide_h descriptor_w descriptor_h window_w window_h flop_w row_h halo
      density open_tracks slice_net_count channel response_pins hw_pins demand south macro_channel fifo_gap back_gap} {
    dict set figures $name [set $name]
  }
  dict set figures fifo_w [expr {2 * $wide_w + $macro_channel}]
  dict set figures fifo_h [expr {2 * $wide_h + $fifo_gap}]
  dict set figures pool_w [expr {2 * $descriptor_w + $macro_channel + $back_gap + $window_w}]
  dict set figures pool_h [expr {max($descriptor_h, $window_h)}]
  return $figures
}

# DRAWING IN ONE OUTLINE
# core_w and core_h bound the L, notch_w and notch_h its northeast notch. Returns the
# rectangles and, for each rule, its margin in um (negative where it fails).
proc drawing {figures core_w core_h notch_w notch_h} {
  dict with figures {}
  set notch_x [expr {$core_w - $notch_w}]
  set notch_y [expr {$core_h - $notch_h}]
  set span_rows [expr {floor(2.0 / 3.0 * $core_h / $row_h)}]
  set west [expr {max(ceil(2.0 * $response_pins / $span_rows) * $flop_w / $density, 14.0) + $halo}]

  # Slices: two columns, each a pair facing the channel, pushed east to 14 um of rows
  # and a halo short of the inner corner; the upper pair as high as the north edge
  # and the notch allow, so that the channel's mouth lies under the notch.
  set arm_x1 [expr {$notch_x - 14.0 - $halo}]
  set slices_x0 [expr {$arm_x1 - 2 * $slice_w - 2 * $halo}]
  set upper_top [expr {min($core_h - $halo, $notch_y + $slice_h)}]
  set upper_y [expr {$upper_top - $slice_h}]
  set lower_y [expr {$upper_y - $channel - $slice_h}]
  set slices {}
  foreach column {0 1} {
    set x [expr {$slices_x0 + $column * ($slice_w + 2 * $halo)}]
    lappend slices [list lower $column MX $x $lower_y]
    lappend slices [list upper $column R0 $x $upper_y]
  }

  # Pool at the east edge just under the notch, its window facing the mouth; the
  # FIFO's two rows under it.
  set pool_x [expr {$core_w - $pool_w}]
  set pool_y [expr {$notch_y - $halo - $pool_h}]
  set fifo_x [expr {$core_w - ($pool_w + $fifo_w) / 2}]
  set fifo_y $halo

  set margins [dict create \
    west_strip [expr {$slices_x0 - $halo - $west}] \
    south_strip [expr {$lower_y - $halo - $south}] \
    mouth [expr {$notch_y - $upper_y}] \
    crossing [expr {($core_h - 2 * $slice_h - 4 * $halo) - $demand / $open_tracks}] \
    pool_width [expr {$notch_w - 14.0 - $halo - $pool_w}] \
    pool_and_fifo [expr {$pool_y - $halo - ($fifo_y + $fifo_h)}]]
  return [dict create slices $slices channel [list $slices_x0 [expr {$lower_y + $slice_h}] [expr {$arm_x1 - $halo}] $upper_y] \
    pool [list $pool_x $pool_y] fifo [list $fifo_x $fifo_y] west $west margins $margins \
    notch_x $notch_x notch_y $notch_y]
}

proc drawing_fits {drawing} {
  foreach margin [dict values [dict get $drawing margins]] {
    if {$margin < 0} {
      return 0
    }
  }
  return 1
}
