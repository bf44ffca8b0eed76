# Usage: DEF=... SPEF=... [EXTRA_SDC=...] [PLATFORM_DIR=...] <timer> scripts/check_reset_ports.tcl
# Times the fall of every valid and ready port from its reset pin, through the clear
# of its port chain, on a routed layout at SS, and fails when a port misses its
# bound (constraints/rre_reset_ports.sdc) or has no such path.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set macros {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}
foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts stderr "check_reset_ports: $name names no file"
    exit 1
  }
}

# LIBRARIES AND LAYOUT
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/rre_func.sdc
set_propagated_clock [all_clocks]
read_sdc constraints/rre_reset_ports.sdc
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}

# PORTS
set ports {
  core_rst_n {rsp_tready req_ready hw_tvalid ack_valid retry_valid cq_valid}
  ring_rst_n {ring_in_ready ring_out_valid}
}
set failed 0
foreach {reset outputs} $ports {
  foreach output $outputs {
    set paths [find_timing_paths -path_delay max -from [get_ports $reset] -to [get_ports $output]]
    if {![llength $paths]} {
      puts "check_reset_ports: FAIL $output has no timed path from $reset"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "check_reset_ports: %s %-15s from %-10s arrives %7.1f ps, needed %8.1f ps, slack %7.1f ps" \
      $verdict $output $reset $arrival $required $slack]
    if {$slack < 0} {
      incr failed
    }
  }
}
if {$failed} {
  puts "check_reset_ports: $failed of 8 ports FAILED"
  exit 1
}
puts "check_reset_ports: all 8 ports passed"
