# Usage: tclsh flow/rre4/provisional_views.tcl SLICE_NETLIST OUT_DIR
# Writes stand-in views of the slice until its own exist: an abstract of a 108 um
# square with every signal pin on M5 along its south edge, supply straps on M6 and
# obstructions on M1 to M6, and SS and FF timing models whose arcs are estimates.
lassign $argv netlist out_dir
if {$netlist eq "" || $out_dir eq ""} {
  puts stderr "usage: tclsh flow/rre4/provisional_views.tcl SLICE_NETLIST OUT_DIR"
  exit 1
}

# PORTS FROM THE SLICE NETLIST
set channel [open $netlist]
set text [read $channel]
close $channel
set ports {}
set buses {}
foreach {- direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
  lappend buses [list $name $direction $msb $lsb]
  if {$msb eq ""} {
    lappend ports [list $name $direction]
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      lappend ports [list "$name\[$bit\]" $direction]
    }
  }
}
if {[llength $ports] < 100} {
  puts stderr "provisional_views: only [llength $ports] ports read from $netlist"
  exit 1
}

# ABSTRACT
set size 108.0
set m5_offset 0.012
set m5_pitch 0.048
set pin_step 4
set pin_w 0.024
set pin_h 0.4
set first_track [expr {int(ceil((($size - ([llength $ports] - 1) * $pin_step * $m5_pitch) / 2 - $m5_offset) / $m5_pitch))}]
if {$first_track < 0} {
  puts stderr "provisional_views: [llength $ports] pins do not fit the south edge"
  exit 1
}
file mkdir $out_dir
set lef [open [file join $out_dir rre_slice.lef] w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO rre_slice\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rre_slice 0 0 ;"
puts $lef "  SIZE [format %.3f $size] BY [format %.3f $size] ;\n  SYMMETRY X Y ;"
set track $first_track
foreach port $ports {
  lassign $port name direction
  set x [expr {$m5_offset + $track * $m5_pitch}]
  set use [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}]
  puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef [format "        RECT %.3f 0.000 %.3f %.3f ;" [expr {$x - $pin_w / 2}] [expr {$x + $pin_w / 2}] $pin_h]
  puts $lef "    END\n  END $name"
  incr track $pin_step
}

# Straps of one net every 5.4 um, the other net's halfway between.
set strap_w 0.288
foreach net {VDD VSS} use {POWER GROUND} first {2.7 5.4} {
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
  for {set y $first} {$y + $strap_w / 2 < $size - 0.5} {set y [expr {$y + 5.4}]} {
    puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" [expr {$y - $strap_w / 2}] $size [expr {$y + $strap_w / 2}]]
  }
  puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [format %.3f $size] [format %.3f $size] ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 [format %.3f [expr {$pin_h + 0.2}]] [format %.3f $size] [format %.3f $size] ;"
puts $lef "  END\nEND rre_slice\n\nEND LIBRARY"
close $lef

# TIMING MODELS
# Every signal port is registered inside the slice. The slice's clock tree is taken
# as 200 ps at SS, 150 ps at TT and 110 ps at FF; an output adds 80 ps (SS) of clock
# to output behind it, and an input needs 60 ps (SS) ahead of the register's edge.
set corners {
  ss {insertion 0.200 out 0.080 setup 0.060 hold 0.010 slew 0.040 volts 0.63 degrees 100}
  tt {insertion 0.150 out 0.060 setup 0.045 hold 0.008 slew 0.030 volts 0.70 degrees 25}
  ff {insertion 0.110 out 0.040 setup 0.030 hold 0.005 slew 0.020 volts 0.77 degrees 0}
}
proc scalar {group value} {
  return "        $group (scalar) { values (\"[format %.4f $value]\") ; }"
}
foreach {corner figures} $corners {
  dict with figures {}
  set lib [open [file join $out_dir rre_slice_$corner.lib] w]
  puts $lib "library (rre_slice_$corner) {"
  puts $lib "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;"
  puts $lib "  capacitive_load_unit (1, pf) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1mW\" ;"
  puts $lib "  nom_voltage : $volts ;\n  nom_temperature : $degrees ;\n  nom_process : 1.0 ;"
  puts $lib "  default_max_transition : 0.320 ;\n  input_threshold_pct_rise : 50 ;\n  input_threshold_pct_fall : 50 ;"
  puts $lib "  output_threshold_pct_rise : 50 ;\n  output_threshold_pct_fall : 50 ;\n  slew_lower_threshold_pct_rise : 10 ;"
  puts $lib "  slew_lower_threshold_pct_fall : 10 ;\n  slew_upper_threshold_pct_rise : 90 ;\n  slew_upper_threshold_pct_fall : 90 ;"
  puts $lib "  slew_derate_from_library : 1.0 ;"
  foreach width [lsort -unique -integer [lmap bus $buses {expr {[lindex $bus 2] eq "" ? [continue] : [lindex $bus 2] + 1}}]] {
    puts $lib "  type (bus_$width) {\n    base_type : array ;\n    data_type : bit ;\n    bit_width : $width ;"
    puts $lib "    bit_from : [expr {$width - 1}] ;\n    bit_to : 0 ;\n    downto : true ;\n  }"
  }
  puts $lib "  cell (rre_slice) {\n    area : [format %.3f [expr {$size * $size}]] ;\n    is_macro_cell : true ;\n    dont_touch : true ;\n    dont_use : true ;"
  foreach bus $buses {
    lassign $bus name direction msb
    if {$msb eq ""} {
      puts $lib "    pin ($name) \{\n      direction : $direction ;"
    } else {
      puts $lib "    bus ($name) \{\n      bus_type : bus_[expr {$msb + 1}] ;\n      direction : $direction ;"
    }
    if {$name eq "clk"} {
      puts $lib "      clock : true ;\n      capacitance : 0.0020 ;"
      foreach type {max_clock_tree_path min_clock_tree_path} {
        puts $lib "      timing () {\n        timing_type : $type ;\n        timing_sense : positive_unate ;"
        puts $lib [scalar cell_rise $insertion]
        puts $lib [scalar cell_fall $insertion]
        puts $lib "      }"
      }
    } elseif {$direction eq "input"} {
      puts $lib "      capacitance : 0.0010 ;"
      foreach {type value} [list setup_rising [expr {$setup - $insertion}] hold_rising [expr {$insertion + $hold - 0.020}]] {
        puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
        puts $lib [scalar rise_constraint $value]
        puts $lib [scalar fall_constraint $value]
        puts $lib "      }"
      }
    } else {
      puts $lib "      max_capacitance : 0.0300 ;"
      puts $lib "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n        timing_sense : non_unate ;"
      puts $lib [scalar cell_rise [expr {$insertion + $out}]]
      puts $lib [scalar cell_fall [expr {$insertion + $out}]]
      puts $lib [scalar rise_transition $slew]
      puts $lib [scalar fall_transition $slew]
      puts $lib "      }"
    }
    puts $lib "    \}"
  }
  puts $lib "  }\n}"
  close $lib
}
puts "provisional_views: [llength $ports] ports, views in $out_dir"
