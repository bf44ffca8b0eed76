#!/usr/bin/env tclsh
# Usage: tclsh scripts/check_platform.tcl PLATFORM_DIR | TECH.lef

set forbidden {V7 M8 V8 M9 V9 Pad}
set routing_expected {M1 M2 M3 M4 M5 M6 M7}
set faults 0

proc fault {message} {
    global faults
    puts "check_platform: FAIL $message"
    incr faults
}

proc read_text {path} {
    if {![file exists $path]} {
        fault "missing $path"
        return ""
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

if {[llength $argv] != 1} {
    puts stderr "usage: check_platform.tcl PLATFORM_DIR | TECH.lef"
    exit 2
}
set target [lindex $argv 0]
if {[file isdirectory $target]} {
    set lef [file join $target lef asap7_tech_1x_201209.lef]
} else {
    set lef $target
}

# TECHNOLOGY LEF
set routing {}
set layer ""
set number 0
foreach line [split [read_text $lef] "\n"] {
    incr number
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        if {$name in $forbidden} {
            fault "$lef:$number: a via or rule uses $name"
        }
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        if {$name in $forbidden} {
            fault "$lef:$number: layer $name is defined"
        }
    } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line] && $layer ne "" && $layer ni $routing} {
        lappend routing $layer
    }
}
if {$routing ne $routing_expected} {
    fault "$lef: routing layers are {$routing}, expected {$routing_expected}"
}

# PLATFORM FILES
if {[file isdirectory $target]} {
    set pattern "\\m([join $forbidden |])\\M"
    foreach file {setRC.tcl openRoad/make_tracks.tcl} {
        set number 0
        foreach line [split [read_text [file join $target $file]] "\n"] {
            incr number
            if {[regexp $pattern $line -> name]} {
                fault "$file:$number: names $name"
            }
        }
    }
    set lyt [read_text [file join $target KLayout asap7.lyt]]
    foreach name $forbidden {
        if {[regexp "'$name\[ .\]" $lyt] || [regexp ">$name=" $lyt] || [regexp "<connection>\[^<\]*\\m$name\\M" $lyt]} {
            fault "KLayout/asap7.lyt: maps or connects $name"
        }
    }
    set lyp [read_text [file join $target KLayout asap7.lyp]]
    foreach gds {75 80 85 90 95} {
        if {[regexp "<source>$gds/\\d+@" $lyp]} {
            fault "KLayout/asap7.lyp: shows GDS layer $gds"
        }
    }
    set config [read_text [file join $target config.mk]]
    if {![regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M7\s*$} $config]} {
        fault "config.mk: MAX_ROUTING_LAYER is not fixed at M7"
    }
}

if {$faults} {
    puts "check_platform: $target FAILED ($faults faults)"
    exit 1
}
puts "check_platform: $target passed (routing layers [join $routing { }])"
