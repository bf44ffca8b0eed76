# Usage: DEF=... [SDC=constraints/rre_flow.sdc] [CORNER=SS] [TREE=0] [COUNT=20000]
#   openroad -no_init -exit scripts/path_families.tcl
# Times a layout at one corner with wires estimated from placement (or from the global
# route guides in the DEF, if any) and sums the setup misses by family: the unit or
# port group at each end of the path. TREE=1 reads the SDC with the clock tree built.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rre_flow.sdc"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20000}]

# LIBRARIES AND LAYOUT
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*.lib*]] {
  read_liberty $file
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# CONSTRAINTS AND WIRES
if {[info exists ::env(TREE)] && $::env(TREE)} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

# FAMILIES
proc family {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    regexp {^([a-z]+_)} $name -> prefix
    return "port $prefix"
  }
  if {[regexp {^gen_slice\[[0-9]+\]\.u_slice\.} $name]} {
    return slice
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return other
}

set families [dict create]
set worst {}
set total 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
  set slack [get_property $path slack]
  set key "[family [get_property $path startpoint]] -> [family [get_property $path endpoint]]"
  if {![dict exists $families $key]} {
    dict set families $key [list 0 0.0 0.0]
  }
  lassign [dict get $families $key] number sum least
  dict set families $key [list [incr number] [expr {$sum + $slack}] [expr {min($least, $slack)}]]
  lappend worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  incr total
}

puts [format "families: %d setup endpoints missing at %s, WNS %.1f ps, TNS %.1f ns" $total $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
puts [format "%-36s %8s %10s %10s" family endpoints "worst(ps)" "sum(ns)"]
foreach {key value} [lsort -stride 2 -index {1 2} -real [dict get $families]] {
  lassign $value number sum least
  puts [format "%-36s %8d %10.1f %10.2f" $key $number $least [expr {$sum / 1000.0}]]
}
puts "worst endpoints:"
foreach entry [lrange [lsort -real -index 0 $worst] 0 14] {
  lassign $entry slack start end
  puts [format "%8.1f  %s -> %s" $slack $start $end]
}
