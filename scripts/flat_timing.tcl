# Usage: MODE=func|shift CORNER=SS|FF TOP_NETLIST=... TOP_SPEF=... BLOCK_NETLIST=... BLOCK_SPEF=...
#        OUT=SUMMARY [BLOCK_INSTANCES="..."] [EXTRA_SDC=...] [PLATFORM_DIR=...] <timer> scripts/flat_timing.tcl
# Times rre4 flat, each rre_slice copy from the slice's own netlist and parasitics, in
# one mode at one corner, and fails on a negative setup or hold slack, on an input that
# is missing or unreadable, and on a loaded net that either file leaves without
# parasitics.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set top rre4
set block rre_slice
set macros {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# INPUTS
foreach name {MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER is $corner, not SS or FF"
}
set sdc constraints/${top}_$mode.sdc
foreach name {TOP_NETLIST TOP_SPEF BLOCK_NETLIST BLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "$name names no readable file ($::env($name))"
  }
}
if {![file readable $sdc]} {
  fail "$sdc is missing"
}
set extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
if {$extra ne "" && ![file readable $extra]} {
  fail "EXTRA_SDC names no readable file ($extra)"
}

# The mode files are read as sign-off reads them: scan_en held by the mode, the
# driving cell on the inputs, and the port budgets on the real clocks.
foreach name {RRE_TEST_INPUTS RRE_VIEWS RRE_PORT_CLOCKS} {
  unset -nocomplain ::env($name)
}

# LIBRARIES
# The fakeram views are typical only, so the same files serve both corners, and
# the mode files derate them by 10%.
set libraries [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]]
if {![llength $libraries]} {
  fail "no $corner cell libraries in $platform/lib/NLDM"
}
foreach macro $macros {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach file $libraries {
  if {[catch {read_liberty $file} message]} {
    fail "$file: $message"
  }
}

# NETLISTS
# The top's netlist holds the slices as boxes and the slice's netlist defines the
# module once, so the link puts the slice's cells into every copy.
foreach name {TOP_NETLIST BLOCK_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} {
    fail "$::env($name): $message"
  }
}
if {[catch {link_design $top} message] || $message eq "0"} {
  fail "$top does not link: $message"
}
set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
if {[info exists ::env(BLOCK_INSTANCES)] && [string trim $::env(BLOCK_INSTANCES)] ne ""} {
  set instances [lsort $::env(BLOCK_INSTANCES)]
  if {$instances ne $found} {
    fail "BLOCK_INSTANCES lists {$instances}, the netlist holds {$found}"
  }
} else {
  set instances $found
}
if {![llength $instances]} {
  fail "$::env(TOP_NETLIST) places no $block"
}
foreach instance $instances {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    fail "$instance is an empty box: $::env(BLOCK_NETLIST) does not define $block"
  }
}
puts "flat_timing: [llength $instances] copies of $block: [join $instances {, }]"

# PARASITICS
if {[catch {read_spef $::env(TOP_SPEF)} message]} {
  fail "$::env(TOP_SPEF): $message"
}
foreach instance $instances {
  if {[catch {read_spef -path $instance $::env(BLOCK_SPEF)} message]} {
    fail "$::env(BLOCK_SPEF) on $instance: $message"
  }
}

# ANNOTATION
# Every driver that has a load needs parasitics from one file or the other, and a
# net across a slice's edge must be joined from its driver to every load. A driver
# with nothing on its net (an unused SRAM bit, a spare carry) has none in either.
# Loads are counted on the net, since a walk from the full adder's spare carry goes
# on through the cell to its sum.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set parts [concat [list $top] $instances]
foreach part $parts {
  dict set missing $part 0
  dict set partial $part 0
}
proc loaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}
proc part_of {name} {
  foreach instance [lrange $::parts 1 end] {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return $::top
}
set kind ""
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count words]} {
    set kind [expr {$words eq "unannotated" ? "missing" : "partial"}]
    dict set counts $kind $count
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  if {$kind eq "missing" && ![loaded $pin]} {
    continue
  }
  dict incr $kind [part_of [get_full_name $pin]]
}
if {[dict size $counts] != 2} {
  fail "the annotation report was not understood: [string range $annotation 0 200]"
}
set unannotated 0
foreach part $parts {
  set label [expr {$part eq $top ? "$top top" : $part}]
  puts [format "flat_timing: annotation %-28s %6d loaded drivers without parasitics, %5d joined in part" \
    $label [dict get $missing $part] [dict get $partial $part]]
  incr unannotated [expr {[dict get $missing $part] + [dict get $partial $part]}]
}
if {$unannotated} {
  fail "$unannotated loaded drivers are not fully annotated"
}

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
if {$extra ne ""} {
  if {[catch {read_sdc $extra} message]} {
    fail "$extra: $message"
  }
  puts "flat_timing: $extra read after $sdc"
}
set_propagated_clock [all_clocks]

# SLACK
set summary [open $::env(OUT) w]
puts $summary "mode $mode"
puts $summary "corner $corner"
set failed 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path is timed"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  with_output_to_variable text {report_tns -$delay -digits 2}
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> tns]} {
    fail "report_tns -$delay was not understood: $text"
  }
  set verdict [expr {$slack >= 0 ? "passed" : "FAILED"}]
  puts [format "flat_timing: %s %s %s worst %8.2f ps, total negative %9.2f ps, %s to %s, %s" \
    $mode $corner $check $slack $tns [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] $verdict]
  puts $summary [format "%s_ps %.2f" $check $slack]
  puts $summary [format "%s_tns_ps %.2f" $check $tns]
  if {$slack < 0} {
    incr failed
  }
}

# CLOCK ARRIVAL
# Each register's arrival is taken midway between early and late, as sign-off takes
# it for the port budgets. SRAMs are left out, since they have trees of their own.
set groups {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  dict lappend groups [part_of $name] [expr {($early + $late) / 2.0}]
}
if {![dict exists $groups $top]} {
  fail "no register of the top has a core_clk arrival"
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set top_mean [mean [dict get $groups $top]]
puts [format "flat_timing: arrival %s %-28s %6d registers, mean %7.1f ps" $corner "$top top" \
  [llength [dict get $groups $top]] $top_mean]
puts $summary [format "arrival_top_ps %.1f" $top_mean]
foreach instance $instances {
  if {![dict exists $groups $instance]} {
    fail "no register of $instance has a core_clk arrival"
  }
  set values [dict get $groups $instance]
  set instance_mean [mean $values]
  puts [format "flat_timing: arrival %s %-28s %6d registers, mean %7.1f ps, %+6.1f ps from the top's" \
    $corner $instance [llength $values] $instance_mean [expr {$instance_mean - $top_mean}]]
  puts $summary [format "arrival_ps %s %.1f %+.1f" $instance $instance_mean [expr {$instance_mean - $top_mean}]]
}

# HOLD CELLS AT THE SLICE INPUTS
# Buffers and delay cells from each input pin forward to the first register or SRAM
# pin, clock pin left out. Hold repair names its own cells hold*, and those are
# counted apart from port, scan enable and fanout buffers.
proc data_inputs {instance} {
  set inputs [get_pins -filter "direction == input" $instance/*]
  lmap pin $inputs {expr {[llength [get_property $pin clocks]] ? [continue] : $pin}}
}
foreach instance $instances {
  set inputs [data_inputs $instance]
  set delay_cells 0
  set buffers 0
  set hold_named 0
  foreach cell [get_fanout -from $inputs -only_cells] {
    set name [get_full_name $cell]
    if {[string first "$instance/" $name] != 0} {
      continue
    }
    set ref [get_property $cell ref_name]
    if {[string match HB* $ref]} {
      incr delay_cells
    } elseif {[string match BUF* $ref]} {
      incr buffers
    } else {
      continue
    }
    if {[string match hold* [file tail $name]]} {
      incr hold_named
    }
  }
  puts [format "flat_timing: inputs %-28s %4d delay cells, %4d buffers, %4d of them from hold repair, behind %d inputs" \
    $instance $delay_cells $buffers $hold_named [llength $inputs]]
  puts $summary "input_cells $instance $delay_cells $buffers $hold_named"
}

# PATHS ACROSS THE SLICE EDGES
# Paths from a slice's registers to its own are listed too, to set against the
# slice's sign-off alone.
set launch {}
set capture {}
foreach pin [all_registers -clock_pins] {
  dict lappend launch [part_of [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
  dict lappend capture [part_of [get_full_name $pin]] $pin
}
foreach instance $instances {
  set inputs [data_inputs $instance]
  set outputs [get_pins -filter "direction == output" $instance/*]
  set within [list -from [dict get $launch $instance] -to [dict get $capture $instance]]
  foreach {direction selection} [list into [list -through $inputs] out_of [list -through $outputs] within $within] {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths {*}$selection -path_delay $delay -sort_by_slack -group_path_count 1]
      if {![llength $paths]} {
        puts [format "flat_timing: edge %-28s %-6s %-5s no timed path" $instance $direction $check]
        puts $summary "edge $instance $direction $check none"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      puts [format "flat_timing: edge %-28s %-6s %-5s %8.2f ps, %s to %s" $instance $direction $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      puts $summary [format "edge %s %s %s %.2f" $instance $direction $check $slack]
    }
  }
}
close $summary

if {$failed} {
  puts "flat_timing: $top $mode $corner FAILED"
  exit 1
}
puts "flat_timing: $top $mode $corner passed"
