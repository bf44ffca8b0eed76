# Usage: tclsh scripts/check_vt_share.tcl DEF [LIMIT_PCT]
# Counts the standard cells of a placed DEF by threshold flavour and fails when
# SLVT holds more than LIMIT_PCT (28) of them. Taps, fillers, decaps and macros
# are not counted.
lassign $argv def limit
if {$def eq ""} {
    puts stderr "usage: tclsh scripts/check_vt_share.tcl DEF \[LIMIT_PCT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 28.0
}
if {[catch {open $def} channel]} {
    puts stderr "check_vt_share: $channel"
    exit 1
}

# COMPONENTS
set inside 0
set seen 0
set faults {}
array set count {L 0 R 0 SL 0 macro 0 physical 0}
while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s+\d+} $line]} {
        set inside 1
        set seen 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        set inside 0
        continue
    }
    if {!$inside || ![regexp {^\s*-\s} $line]} {
        continue
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        lappend faults "unparsed component line: $line"
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr count(physical)
    } elseif {[regexp {^fakeram} $master]} {
        incr count(macro)
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        incr count($flavour)
    } else {
        lappend faults "cell of unknown flavour: $master"
    }
}
close $channel

# VERDICT
set cells [expr {$count(L) + $count(R) + $count(SL)}]
if {!$seen} {
    lappend faults "no COMPONENTS section in $def"
} elseif {$cells == 0} {
    lappend faults "no standard cells in $def"
}
if {[llength $faults] == 0} {
    set share [expr {100.0 * $count(SL) / $cells}]
    puts [format "check_vt_share: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%%, at most %.1f%%)" \
        $cells $count(L) $count(R) $count(SL) $share $limit]
    if {$share > $limit} {
        lappend faults [format "SLVT is %.2f%% of the cells, over %.1f%%" $share $limit]
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts stderr "check_vt_share: $fault"
    }
    puts stderr "check_vt_share: $def FAILED"
    exit 1
}
puts "check_vt_share: $def passed"
