#!/usr/bin/env tclsh
# Usage: tclsh scripts/derive_platform.tcl DEST [SOURCE]
# SOURCE defaults to $FLOW_HOME/platforms/asap7.

# Everything above M7 goes. V9 and Pad sit on M9, so they cannot stay once M9 is gone.
set removed {V7 M8 V8 M9 V9 Pad}
set removed_gds {75 80 85 90 95}

proc fail {message} {
    puts stderr "derive_platform: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {[llength $argv] < 1 || [llength $argv] > 2} {
    fail "usage: derive_platform.tcl DEST \[SOURCE\]"
}
set dest [lindex $argv 0]
if {[llength $argv] == 2} {
    set source [lindex $argv 1]
} elseif {[info exists env(FLOW_HOME)]} {
    set source [file join $env(FLOW_HOME) platforms asap7]
} else {
    fail "FLOW_HOME is not set and no source platform was given"
}
if {![file isdirectory $source]} {
    fail "no platform at $source"
}

# RUN-TIME COPY
file delete -force $dest
file mkdir [file dirname $dest]
file copy $source $dest

# TECHNOLOGY LEF
# A block is LAYER, VIA or VIARULE NAME up to END NAME. Lines such as "LAYER M8 ;"
# inside vias and property definitions end in a semicolon and start no block.
set tech_lef [file join $dest lef asap7_tech_1x_201209.lef]
if {![file exists $tech_lef]} {
    fail "technology LEF not found: $tech_lef"
}
set kept {}
set block {}
set block_kind ""
set block_name ""
set dropped_layers {}
set dropped_vias {}
foreach line [split [read_text $tech_lef] "\n"] {
    if {$block_kind eq ""} {
        if {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)(\s+[^;]*)?$} $line -> kind name]} {
            set block_kind $kind
            set block_name $name
            set block [list $line]
        } else {
            lappend kept $line
        }
        continue
    }
    lappend block $line
    if {![regexp "^\\s*END\\s+[string map {. \\.} $block_name]\\s*\$" $line]} {
        continue
    }
    set drop 0
    if {$block_kind eq "LAYER"} {
        if {$block_name in $removed} {
            set drop 1
            lappend dropped_layers $block_name
        }
    } else {
        foreach inner $block {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $inner -> layer] && $layer in $removed} {
                set drop 1
            }
        }
        if {$drop} {
            lappend dropped_vias $block_name
        }
    }
    if {!$drop} {
        lappend kept {*}$block
    }
    set block_kind ""
}
if {$block_kind ne ""} {
    fail "$tech_lef: $block_kind $block_name has no END"
}
foreach layer $removed {
    if {$layer ni $dropped_layers} {
        fail "$tech_lef: no LAYER $layer section"
    }
}
foreach via {VIA78 VIA89 M8_M7 M9_M8} {
    if {$via ni $dropped_vias} {
        fail "$tech_lef: no VIA or VIARULE $via section"
    }
}
write_text $tech_lef [join $kept "\n"]

# RC TABLES
set rc_file [file join $dest setRC.tcl]
set kept {}
set dropped {}
foreach line [split [read_text $rc_file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind layer] && $layer in $removed} {
        lappend dropped $layer
        continue
    }
    lappend kept $line
}
foreach layer {V7 V8} {
    if {$layer ni $dropped} {
        fail "$rc_file: no set_layer_rc line for $layer"
    }
}
write_text $rc_file [join $kept "\n"]

# ROUTER TRACKS AND LAYERS
set tracks_file [file join $dest openRoad make_tracks.tcl]
set kept {}
set dropped {}
foreach line [split [read_text $tracks_file] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
        lappend dropped $layer
        continue
    }
    lappend kept $line
}
foreach layer {M8 M9} {
    if {$layer ni $dropped} {
        fail "$tracks_file: no make_tracks line for $layer"
    }
}
write_text $tracks_file [join $kept "\n"]

# The platform's own default is "?= M7", which a design configuration can raise.
# A plain assignment here holds every flow of this platform to M7.
set config_file [file join $dest config.mk]
set text [read_text $config_file]
if {![regsub -line {^export MAX_ROUTING_LAYER\s*\??=.*$} $text {export MAX_ROUTING_LAYER       = M7} text]} {
    fail "$config_file: no MAX_ROUTING_LAYER line"
}
write_text $config_file $text

# KLAYOUT TECHNOLOGY
# The platform keeps its LEF/DEF layer map inside the .lyt, so the map is edited there.
set lyt_file [file join $dest KLayout asap7.lyt]
set text [read_text $lyt_file]
if {![regexp {<layer-map>layer_map\(('[^)]*')\)</layer-map>} $text -> entries]} {
    fail "$lyt_file: no LEF/DEF layer map"
}
set kept {}
set dropped {}
foreach entry [split $entries ";"] {
    if {[regexp {^'([A-Za-z0-9]+)(\.[A-Z]+)?\s*:} $entry -> layer] && $layer in $removed} {
        lappend dropped $layer
        continue
    }
    lappend kept $entry
}
foreach layer {V7 M8 V8 M9} {
    if {$layer ni $dropped} {
        fail "$lyt_file: layer map has no entry for $layer"
    }
}
set text [string map [list "layer_map($entries)" "layer_map([join $kept ";"])"] $text]

set kept {}
set dropped {}
foreach line [split $text "\n"] {
    if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
        set hit 0
        foreach layer [split $layers ","] {
            if {$layer in $removed} {
                set hit 1
                lappend dropped $layer
            }
        }
        if {$hit} continue
    }
    if {[regexp {<symbols>([A-Za-z0-9]+)=} $line -> layer] && $layer in $removed} {
        lappend dropped $layer
        continue
    }
    lappend kept $line
}
foreach layer {V7 M8 V8 M9} {
    if {$layer ni $dropped} {
        fail "$lyt_file: connectivity has no entry for $layer"
    }
}
write_text $lyt_file [join $kept "\n"]

# KLAYOUT LAYER PROPERTIES
set lyp_file [file join $dest KLayout asap7.lyp]
set kept {}
set block {}
set inside 0
set dropped {}
foreach line [split [read_text $lyp_file] "\n"] {
    if {[regexp {^\s*<properties>\s*$} $line]} {
        set inside 1
        set block [list $line]
        continue
    }
    if {!$inside} {
        lappend kept $line
        continue
    }
    lappend block $line
    if {![regexp {^\s*</properties>\s*$} $line]} {
        continue
    }
    set inside 0
    if {[regexp {<source>(\d+)/\d+@} [join $block "\n"] -> number] && $number in $removed_gds} {
        lappend dropped $number
        continue
    }
    lappend kept {*}$block
}
foreach number {75 80 85 90} {
    if {$number ni $dropped} {
        fail "$lyp_file: no layer properties for GDS layer $number"
    }
}
write_text $lyp_file [join $kept "\n"]

# STAND-ALONE LAYER MAPS
foreach map_file [glob -nocomplain -directory $dest -- *.map */*.map] {
    set kept {}
    foreach line [split [read_text $map_file] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] in $removed} continue
        lappend kept $line
    }
    write_text $map_file [join $kept "\n"]
}

puts "derive_platform: $dest holds M1 to M7; removed [join $removed {, }] and vias [join $dropped_vias {, }]"
