# Usage: gatesyn tools/synth.tcl OUT_DIR SDC SLICES RTL_FILES..
# PLATFORM_DIR names the derived platform; SYNTH_THREADS caps the threads (8).
# SYNTH_TOP names the top (rre, which alone takes SLICES). SYNTH_RESETS lists its
# reset inputs. SYNTH_BLACKBOX lists hardened modules, whose Liberty and LEF are
# SYNTH_BLOCK_LIBS and SYNTH_BLOCK_LEFS.

lassign $argv out_dir sdc slices
set rtl_files [lrange $argv 3 end]
if {$out_dir eq "" || $sdc eq "" || $slices eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SDC SLICES RTL_FILES.."
}
set platform $::env(PLATFORM_DIR)
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set top [setting SYNTH_TOP rre]
set resets [setting SYNTH_RESETS {core_rst_n ring_rst_n}]
set blackboxes [setting SYNTH_BLACKBOX {}]
set block_libs [setting SYNTH_BLOCK_LIBS {}]
set block_lefs [setting SYNTH_BLOCK_LEFS {}]
file mkdir $out_dir
set report_dir [file join $out_dir reports]
file mkdir $report_dir

# LIBRARIES
# The first library sets the units (ps, fF), so LVT comes first and the macros,
# whose views are in ns and pF, come last.
set lib_dir [file join $platform lib NLDM]
set macros {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain -directory $lib_dir "asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*"]
        if {[llength $found] != 1} {
            error "expected one $group $vt SS library in $lib_dir, found [llength $found]"
        }
        lappend libs {*}$found
    }
}
foreach macro $macros {
    lappend libs [file join $lib_dir $macro.lib]
}
lappend libs {*}$block_libs
read_liberty $libs

# Wire estimate from the seven-layer technology and its RC table.
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $platform lef $macro.lef]
}
foreach lef $block_lefs {
    read_lef $lef
}
flow_source [file join $platform setRC.tcl]

# CELLS
# Every register must have a scan twin (SDFH), so only DFFHQN flops are mapped.
# The reset synchronizers need an asynchronous clear, which only DFFASRHQNx1 has;
# the check after synthesis holds that cell to them.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
    DFFHQx4* DFFLQ* DHL* DLL*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $threads

# DESIGN
# Register arrays such as the retire unit's next-entry table (512 x 9 bits) are
# flops by design, since every macro port is taken; the limit only guards
# against an array that was meant to be an SRAM.
set_memory_limit 16384
set options {}
if {$top eq "rre"} {
    lappend options -parameter SLICES=$slices
}
foreach module $blackboxes {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options $rtl_files
set_reset_inputs $resets
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# ASAP7 has no flop with an enable pin, so each held bit would cost a
# multiplexer. Enables of four bits or more become ICGx1 gates instead. Their
# SE pins are tied low here; the scan step joins them to test_mode.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
read_sdc -read_dir /opt/signoff $sdc

# BUILD
set stages [file join $out_dir stages]
file delete -force $stages
synthesize -stages $stages
write_netlist [file join $out_dir $top.v]

# The clock gates need hints, stages included, for the equivalence check.
set hints [file join $out_dir hints]
file delete -force $hints
write_hints $hints

# REPORTS
report_results > [file join $report_dir results.txt]
report_cell_usage -flat > [file join $report_dir cell_usage.txt]
report_design_area > [file join $report_dir area.txt]
report_estimate -path_count 4 > [file join $report_dir estimate.txt]
report_checks -path_count 20 -digits 1 > [file join $report_dir checks.txt]
report_checks -path_count 200 -format end -digits 1 > [file join $report_dir endpoints.txt]
# The worst path into each unit's registers and to the outputs, since the
# worst twenty endpoints tend to lie in one unit.
set units {}
foreach register [all_registers -cells] {
    if {[regexp {^([^.]+)\.} [get_full_name $register] -> unit]} {
        dict set units $unit 1
    }
}
set channel [open [file join $report_dir units.txt] w]
close $channel
foreach unit [lsort [dict keys $units]] {
    report_checks -to [get_pins $unit.*/D] -digits 1 >> [file join $report_dir units.txt]
}
report_checks -to [all_outputs] -digits 1 >> [file join $report_dir units.txt]
report_check_types -violators > [file join $report_dir check_types.txt]
report_self_check > [file join $report_dir self_check.txt]

# CELL COUNTS AND RULES
set counts [dict create cells 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0 LVT 0 RVT 0 SLVT 0]
set area [dict create total 0.0 macros 0.0 flops 0.0]
set faults {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        set cell_area 0.0
    }
    dict incr counts cells
    dict set area total [expr {[dict get $area total] + $cell_area}]
    if {$master in $macros || $master in $blackboxes} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + $cell_area}]
        continue
    }
    switch -glob -- $master {
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default        { lappend faults "$name: $master is no ASAP7 cell of LVT, RVT or SLVT" }
    }
    switch -glob -- $master {
        DFFHQNx* {
            dict incr counts flops
            dict set area flops [expr {[dict get $area flops] + $cell_area}]
        }
        DFFASRHQN* {
            dict incr counts flops
            # A level above rre holds the synchronizers one instance down (u_rre.u_core_reset).
            if {![regexp {^([^./]+\.)?u_(core|ring)_reset[./]} $name]} {
                lappend faults "$name: $master has an asynchronous set or reset outside the reset synchronizers"
            }
        }
        DFF* - SDF* - DHL* - DLL* {
            lappend faults "$name: $master has no scan twin"
        }
        ICG* { dict incr counts clock_gates }
        BUF* - INV* - HB* { dict incr counts buffers }
        TIE* { dict incr counts ties }
        default { dict incr counts logic }
    }
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]
if {$slvt_share > 28.0} {
    lappend faults [format "SLVT is %.1f%% of the instances, over 28%%" $slvt_share]
}

set channel [open [file join $report_dir summary.txt] w]
puts $channel [format "%-22s %10s" item count]
foreach key {cells macros flops clock_gates buffers ties logic LVT RVT SLVT} {
    puts $channel [format "%-22s %10d" $key [dict get $counts $key]]
}
puts $channel [format "%-22s %10.1f" slvt_share_pct $slvt_share]
puts $channel [format "%-22s %10.1f" area_um2 [dict get $area total]]
puts $channel [format "%-22s %10.1f" macro_area_um2 [dict get $area macros]]
puts $channel [format "%-22s %10.1f" flop_area_um2 [dict get $area flops]]
puts $channel [format "%-22s %10.1f" cell_area_um2 [expr {[dict get $area total] - [dict get $area macros]}]]
puts $channel [format "%-22s %10.1f" wns_ps [expr {min(0.0, [worst_slack -max])}]]
puts $channel [format "%-22s %10.1f" tns_ps [total_negative_slack -max]]
foreach fault $faults {
    puts $channel "fault: $fault"
}
close $channel

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts stderr "synth: $fault"
    }
    error "[llength $faults] cell rule faults, listed in [file join $report_dir summary.txt]"
}
