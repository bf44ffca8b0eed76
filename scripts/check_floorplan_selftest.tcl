# Usage: tclsh scripts/check_floorplan_selftest.tcl PLACED.def
# Damages a copy of the placed layout as tests/cases/floorplan_damage.tcl does and
# requires check_floorplan.tcl to fail it on keepout, pins, macros and chains, and
# a copy of the floorplan with one row less on utilization.
set root [file normalize [file join [file dirname [info script]] ..]]
if {[llength $argv] != 1} {
  puts stderr "usage: check_floorplan_selftest.tcl PLACED.def"
  exit 2
}
set placed [file normalize [lindex $argv 0]]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform [file normalize $::env(PLATFORM_DIR)]
} else {
  set platform [file join $root build platform asap7_m7]
}
set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set damaged [file join $scratch check_floorplan_[pid].def]

set ::env(CHECK_PLATFORM) $platform
set ::env(CHECK_PLACED_DEF) $placed
set ::env(CHECK_DAMAGED_DEF) $damaged
if {[catch {exec openroad -no_init -exit [file join $root tests cases floorplan_damage.tcl] 2>@1} output]} {
  puts $output
  puts "selftest: FAIL, the damaged layout could not be made"
  exit 1
}
puts [join [lsearch -all -inline [split $output "\n"] damage:*] "\n"]

# The floorplan without its first row.
set floorplan [file join [file dirname $placed] 2_1_floorplan.def]
set short_floorplan [file join $scratch check_floorplan_rows_[pid].def]
set channel [open $floorplan]
set text [read $channel]
close $channel
if {![regsub {\nROW [^\n]*} $text {} text]} {
  puts "selftest: FAIL, $floorplan has no row to take out"
  exit 1
}
set channel [open $short_floorplan w]
puts -nonewline $channel $text
close $channel

set status [catch {exec tclsh [file join $root scripts check_floorplan.tcl] $damaged $short_floorplan 2>@1} output]
file delete $damaged $short_floorplan
foreach line [lsearch -all -inline [split $output "\n"] check_floorplan:*] {
  puts "    (bad case, failed as it must) $line"
}

set missing {}
foreach item {utilization keepout pins macros chains} {
  if {![regexp "check_floorplan: FAIL $item " $output]} {
    lappend missing $item
  }
}
if {![regexp {check_floorplan: FAIL pins [^\n]*req_valid} $output]} {
  lappend missing "pins (req_valid on the notch edge)"
}
if {!$status || [llength $missing] > 0} {
  puts "selftest: FAIL, the damaged layout was passed on: [expr {$status ? $missing : "everything"}]"
  exit 1
}
puts "selftest: PASS, the damaged layout failed utilization, keepout, pins, macros and chains"
