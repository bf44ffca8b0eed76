# Usage: tclsh tools/eqcheck_job.tcl NETLIST DIR STAGES BUDGET_S LIBERTY..
# Writes DIR/in/net.v, a copy of NETLIST without the scan_out port, and
# DIR/job.yaml for eqcheck, with every path made real. EQ_TOP names the top (rre)
# and EQ_CLOCKS its clocks (core_clk ring_clk).

lassign $argv netlist dir stages budget
set libs [lrange $argv 4 end]

set top rre
if {[info exists ::env(EQ_TOP)] && $::env(EQ_TOP) ne ""} {
    set top $::env(EQ_TOP)
}
set clocks {core_clk ring_clk}
if {[info exists ::env(EQ_CLOCKS)] && $::env(EQ_CLOCKS) ne ""} {
    set clocks $::env(EQ_CLOCKS)
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# The port list of the top ends at the first ");" after "module TOP".
if {![regexp -indices "module\\s+$top\\s*\\(" $text found]} {
    puts stderr "eqcheck_job: no module $top in $netlist"
    exit 1
}
set start [lindex $found 0]
set end [string first ");" $text $start]
if {$end < 0} {
    puts stderr "eqcheck_job: no port list of module $top in $netlist"
    exit 1
}
set header [string range $text $start $end]
set stripped [regsub -all {,\s*scan_out\M|\mscan_out\s*,} $header ""]
if {$stripped eq $header} {
    puts stderr "eqcheck_job: no scan_out in the port list of $netlist"
    exit 1
}
set text [string replace $text $start $end $stripped]
if {![regsub {output\s*(\[\d+:0\])\s*scan_out\s*;} $text {wire \1 scan_out;} text]} {
    puts stderr "eqcheck_job: no scan_out declaration in $netlist"
    exit 1
}
set channel [open [file join $dir in net.v] w]
puts -nonewline $channel $text
close $channel

set quoted [lmap lib $libs { format "'%s'" [file normalize $lib] }]
set hints {}
if {[file isdirectory $stages]} {
    file copy -force $stages [file join $dir in hints]
    set hints "hints: \['in/hints'\]\n"
}
set channel [open [file join $dir job.yaml] w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [lmap clock $clocks { format "'%s'" $clock }] {, }]\]"
if {[llength $clocks] > 1} {
    puts $channel "control_rule: off"
}
puts $channel "constants: {scan_en: 0, test_mode: 0}"
puts -nonewline $channel $hints
puts $channel "report_json: 'report.json'"
puts $channel "budget_wall_s: $budget"
close $channel
