# Usage: RESULTS=... VIEWS=... PLATFORM_DIR=... [CORNER=SS|TT|FF] ROUTER -exit flow/views.tcl
# Without CORNER it writes the abstract, netlist, parasitics and pin list of the final
# layout; with CORNER, that corner's timing model alone, since a session with several
# corners loaded gives the fast view the slow corner's delays.
set results $::env(RESULTS)
set views $::env(VIEWS)
set platform $::env(PLATFORM_DIR)
set macros {fakeram7_64x28 fakeram7_64x256 fakeram7_256x256 fakeram_256x128}
file mkdir $views

# LIBRARIES
# The fakeram views are typical only, so every corner reads the same macro files.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set lib_corner [expr {$corner eq "" ? "SS" : $corner}]
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${date}.lib*]
  }
}
foreach file $cell_libs {
  read_liberty $file
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/6_final.odb

# CONSTRAINTS
# The driving cells of the sign-off SDC are left out, so the models carry no
# driver of the block's own choosing.
set ::env(RRE_VIEWS) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {$corner eq ""} {
  # ABSTRACT, NETLIST AND PARASITICS
  write_abstract_lef $views/rre.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/rre.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/rre.spef

  # PIN LIST
  # One line a pin shape, from west to east and, at one x, from south to north.
  set block [ord::get_db_block]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rows [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] $x $y]
      }
    }
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set out [open $views/rre_pins.csv w]
  puts $out "pin,direction,layer,x_um,y_um"
  foreach row [lsort -real -index 3 [lsort -real -index 4 $rows]] {
    lassign $row name direction layer x y
    puts $out [format "%s,%s,%s,%.3f,%.3f" $name $direction $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $out
  puts "views: [llength $rows] pin shapes"
} else {
  # TIMING MODEL
  read_spef $views/rre.spef
  write_timing_model -library_name rre_[string tolower $corner] -cell_name rre $views/rre_[string tolower $corner].lib
}
