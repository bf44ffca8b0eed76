# Usage: DEF=... OUT=... [SPEF=...] [PLATFORM_DIR=...] <timer> flow/rre4/slice_paths.tcl
# Times at SS the paths through each slice's res_ pins. On a placed layout the clocks
# are set as the tree will give them, the slice's clock pin one slice insertion delay
# early and each SRAM's 85 ps early, as the plan budgets them, and the wires are the
# placement's estimate. With SPEF the layout is routed and its own tree times them.
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
foreach name {DEF OUT SLICE_LEF SLICE_LIB_SS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "OUT"} {
    puts stderr "slice_paths: $name names no file"
    exit 1
  }
}
set macros {fakeram7_64x256 fakeram7_256x256 fakeram_256x128}

# LIBRARIES AND LAYOUT
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*]] {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(SLICE_LIB_SS)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
source $platform/setRC.tcl
source flow/rre4/cts.tcl
set insertion [slice_insertion $::env(SLICE_LIB_SS)]
set pool [lmap inst [sram_macros] {expr {[string match *u_pool* [$inst getName]] ? $inst : [continue]}}]
set routed [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]

# CLOCKS
# On a routed layout the tree is built and the clocks propagate. On a placed one they
# are ideal, so the taps that the tree will give are set as latencies on the pins.
if {$routed} {
  set ::clock_tree_built 1
  read_sdc constraints/rre4_func.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
} else {
  read_sdc constraints/rre4_func.sdc
  foreach inst [slice_instances] {
    set_clock_latency [expr {-$insertion}] [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
  }
  foreach inst [sram_macros] {
    set_clock_latency -85 [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
  }
  estimate_parasitics -placement
}

# PATHS BY SLICE
set pool_pins {}
foreach inst $pool {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend pool_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"
    }
  }
}
set file [open $::env(OUT) w]
puts $file [expr {$routed ? "routed, clocks propagated" : [format "placed, slice clock pins %.1f ps and SRAM clocks 85 ps early at SS" $insertion]}]
puts $file [format "%-28s %7s %10s %8s %12s %10s %8s" slice paths "worst ps" failing "to pool" "worst ps" failing]
set details {}
foreach inst [slice_instances] {
  set name [get_full_name [get_cells [$inst getName]]]
  set through [get_pins $name/res_*]
  set row [format "%-28s" [$inst getName]]
  foreach to [list {} $pool_pins] {
    set options [list -path_delay max -through $through -group_path_count 100000 -endpoint_path_count 1]
    if {$to ne ""} {
      lappend options -to [get_pins $to]
    }
    set paths [find_timing_paths {*}$options]
    set worst ""
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    append row [format " %7d %10s %8d" [llength $paths] [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $failing]
  }
  puts $file $row
  puts "slice_paths: $row"
  with_output_to_variable text {report_checks -path_delay max -through $through -format full_clock_expanded -digits 1 -fields {fanout cap slew}}
  lappend details "== [$inst getName]\n$text"
}
puts $file "\nworst path of each slice\n"
puts $file [join $details "\n"]
close $file
