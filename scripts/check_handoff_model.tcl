# Usage: VIEWS=... CORNER=SS|TT|FF FLAT=FLAT_RESULT OUT=RESULT [MODEL=LIB] [PLATFORM_DIR=...]
#        sta -exit scripts/check_handoff_model.tcl
# Times the hand-off timing model of one corner as the top level would, with the
# clocks, mode, drivers, loads and port budgets of the functional hand-off
# constraints, and fails unless every port group's worst setup and hold slack equals
# the flat timing of the final layout (FLAT, written by check_handoff_sdc.tcl) within
# the tolerances below, and each tree's insertion delay in the model equals the flat
# one.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set views $::env(VIEWS)
set corner $::env(CORNER)
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$views/rre_[string tolower $corner].lib"}]
# TOLERANCES
# The integration notes derive them from the top level's margins and port budgets. A
# model may read a slack above flat timing by a quarter of its clock's uncertainty,
# and below it by 2% of the group's outside budget. An insertion delay may differ
# either way by the hold figure of the first kind.
set optimistic {core {setup 5.0 hold 2.0} ring {setup 75.0 hold 2.5}}
set group_clock {rsp core req core hw core ack core retry core cq core ring ring scan core}
set outside_budget {rsp 285.0 req 320.0 hw 357.0 ack 320.0 retry 320.0 cq 320.0 ring 4000.0 scan 285.6}
set pessimistic_share 0.02
source [file join [file dirname [info script]] check_handoff_groups.tcl]

proc fail {message} {
  puts "check_handoff_model: FAIL $message"
  exit 1
}
foreach file [list $model $::env(FLAT) $views/rre_func_[string tolower $corner].sdc] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# LIBRARIES AND WRAPPER
# The wrapper's ports carry the block's names, so the constraints read unchanged.
foreach file [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_*_${corner}_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $model
set channel [open $model r]
set liberty [read $channel]
close $channel
set bus_directions {}
set bus_bits {}
set bits {}
foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : (\w+);} $liberty] {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
    dict set bus_directions $bus $direction
    dict lappend bus_bits $bus $bit
  } else {
    dict set bits $name $direction
  }
}
set declarations {}
set connections {}
dict for {bus direction} $bus_directions {
  set high [tcl::mathfunc::max {*}[dict get $bus_bits $bus]]
  set low [tcl::mathfunc::min {*}[dict get $bus_bits $bus]]
  lappend declarations "  $direction \[$high:$low\] $bus;"
  lappend connections ".$bus\($bus\)"
}
dict for {name direction} $bits {
  lappend declarations "  $direction $name;"
  lappend connections ".$name\($name\)"
}
set ports [concat [dict keys $bus_directions] [dict keys $bits]]
set wrapper [file rootname $::env(OUT)].v
set channel [open $wrapper w]
puts $channel "module rre_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  rre u_rre ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design rre_top

# CONSTRAINTS
# The sections that name only ports, and the derates of cells and nets. The model's
# arcs carry no derate, so the top level derates them as its own cells; the memories'
# own derates are inside the block and stay out.
set channel [open $views/rre_func_[string tolower $corner].sdc r]
set kept {}
set section ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^# ([A-Z][A-Z ]+)$} $line -> heading]} {
    set section $heading
  }
  if {$section in {CLOCKS MODE {DRIVERS AND LOADS} {PORT BUDGETS} {CLOCK TREE}}
      || ($section eq "DERATES" && [regexp {^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} $line])} {
    lappend kept $line
  }
}
close $channel
set sdc [file rootname $::env(OUT)].sdc
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}

# GROUPS
set expected {}
set channel [open $::env(FLAT) r]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[llength $line] == 4} {
    lassign $line group direction check slack
    dict set expected "$group $direction $check" $slack
  } elseif {[lindex $line 0] eq "insertion"} {
    dict set expected [lrange $line 0 2] [lindex $line 3]
  }
}
close $channel

set out [open $::env(OUT) w]
set failed 0
foreach line [handoff_group_slacks] {
  lassign $line group direction check slack
  if {$group eq "all"} {
    continue
  }
  set key "$group $direction $check"
  set flat [expr {[dict exists $expected $key] ? [dict get $expected $key] : "missing"}]
  if {$slack eq "none" || $flat eq "none" || $flat eq "missing"} {
    set verdict [expr {$slack eq $flat ? "PASS" : "FAIL"}]
    set difference ""
  } else {
    if {![dict exists $group_clock $group]} {
      fail "no tolerance for group $group"
    }
    set difference [expr {$slack - $flat}]
    if {$difference > 0} {
      set limit [dict get $optimistic [dict get $group_clock $group] $check]
    } else {
      set limit [expr {$pessimistic_share * [dict get $outside_budget $group]}]
    }
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    set difference [format "%+.1f (limit %.1f)" $difference $limit]
  }
  puts $out "$key $slack $flat"
  puts [format "check_handoff_model: %s %s %-6s %-6s %-5s model %9s ps, flat %9s ps %s" \
    $verdict $corner $group $direction $check $slack $flat $difference]
  if {$verdict ne "PASS"} {
    incr failed
  }
}

# INSERTION DELAY
# The clock pin's own arrival, driver included, plus the model's shortest or longest
# clock tree path at the pin's slew, against the earliest and latest register clock
# pin of the flat timing.
proc table_value {liberty pin type slew} {
  set start [string first "pin(\"$pin\")" $liberty]
  if {$start < 0} {
    return ""
  }
  set at [string first "timing_type : $type;" $liberty $start]
  set next [string first "\n    pin(" $liberty [expr {$start + 1}]]
  if {$at < 0 || ($next >= 0 && $at > $next)} {
    return ""
  }
  set open [string first "cell_rise(" $liberty $at]
  set close [string first ")" $liberty $open]
  set template [string range $liberty [expr {$open + 10}] [expr {$close - 1}]]
  set first [string first "values(\"" $liberty $close]
  set last [string first "\"" $liberty [expr {$first + 8}]]
  set values [split [string range $liberty [expr {$first + 8}] [expr {$last - 1}]] ,]
  set head [string first "lu_table_template($template)" $liberty]
  set first [string first "index_1(\"" $liberty $head]
  set last [string first "\"" $liberty [expr {$first + 9}]]
  set index [split [string range $liberty [expr {$first + 9}] [expr {$last - 1}]] ,]
  for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index $i-1]
  set x1 [lindex $index $i]
  set y0 [lindex $values $i-1]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
# The tree paths are read from the file, so the cell derates are applied here.
set derate {early 1.0 late 1.0}
foreach line $kept {
  if {[regexp {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay$} $line -> side factor]} {
    dict set derate $side $factor
  }
}
foreach clock {core_clk ring_clk} {
  set pin [get_pins u_rre/$clock]
  set slew [get_property $pin slew_max_rise]
  foreach {side type arrival} {early min_clock_tree_path arrival_min_rise late max_clock_tree_path arrival_max_rise} {
    set value [table_value $liberty $clock $type $slew]
    if {$value ne ""} {
      set value [expr {$value * [dict get $derate $side] + [get_property $pin $arrival]}]
    }
    set flat [expr {[dict exists $expected "insertion $clock $side"] ? [dict get $expected "insertion $clock $side"] : ""}]
    if {$value eq "" || $flat eq ""} {
      puts "check_handoff_model: FAIL $corner $clock has no $side insertion delay"
      incr failed
      continue
    }
    set difference [expr {$value - $flat}]
    set limit [dict get $optimistic [string range $clock 0 3] hold]
    set verdict [expr {abs($difference) <= $limit ? "PASS" : "FAIL"}]
    puts $out "insertion $clock $side [format %.3f $value] $flat"
    puts [format "check_handoff_model: %s %s %-8s insertion %-5s model %7.1f ps, flat %7.1f ps %+.1f (limit %.1f)" \
      $verdict $corner $clock $side $value $flat $difference $limit]
    if {$verdict ne "PASS"} {
      incr failed
    }
  }
}
close $out

if {$failed} {
  puts "check_handoff_model: $corner FAILED in $failed items"
  exit 1
}
puts "check_handoff_model: $corner passed"
