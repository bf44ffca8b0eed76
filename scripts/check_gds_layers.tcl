# Usage: tclsh scripts/check_gds_layers.tcl LAYOUT.gds
# Holds a GDS to the seven-layer stack: no shape or text on V7, M8, V8, M9 or V9
# (layers 75, 80, 85, 90 and 95 of the kit's map). Lists the layers that it finds
# and exits 1 on a shape above M7, and on a file that it cannot read to its end.
if {[llength $argv] != 1} {
  puts stderr "usage: check_gds_layers.tcl LAYOUT.gds"
  exit 2
}
set path [lindex $argv 0]
set above_m7 {75 V7 80 M8 85 V8 90 M9 95 V9}

if {[catch {open $path rb} file]} {
  puts "check_gds_layers: FAIL cannot open $path"
  exit 1
}

# RECORDS
# Each record is a 16-bit length, a record type and a data type. Elements start with
# BOUNDARY, PATH, SREF, AREF, TEXT, NODE or BOX and end with ENDEL; LAYER and the
# element's own type record give its layer and data type.
set record_layer 0x0D
set record_datatype 0x0E
set record_texttype 0x16
set record_boxtype 0x2E
set record_nodetype 0x2A
set record_endlib 0x04
set record_endel 0x11

set counts [dict create]
set layer ""
set type 0
set records 0
set ended 0
set chunk ""
set offset 0
while {1} {
  if {[string length $chunk] - $offset < 4} {
    set chunk "[string range $chunk $offset end][read $file 4194304]"
    set offset 0
    if {[string length $chunk] < 4} {
      break
    }
  }
  binary scan $chunk @${offset}Sucuc length kind datatype
  if {$length < 4} {
    break
  }
  if {[string length $chunk] - $offset < $length} {
    set chunk "[string range $chunk $offset end][read $file 4194304]"
    set offset 0
    if {[string length $chunk] < $length} {
      break
    }
  }
  incr records
  if {$kind == $record_layer} {
    binary scan $chunk @[expr {$offset + 4}]Su layer
  } elseif {$kind in [list $record_datatype $record_texttype $record_boxtype $record_nodetype]} {
    binary scan $chunk @[expr {$offset + 4}]Su type
  } elseif {$kind == $record_endel} {
    if {$layer ne ""} {
      dict incr counts "$layer/$type"
    }
    set layer ""
    set type 0
  } elseif {$kind == $record_endlib} {
    set ended 1
    break
  }
  incr offset $length
}
close $file

if {!$ended} {
  puts "check_gds_layers: FAIL $path ends after $records records without ENDLIB"
  exit 1
}

set found {}
set failures {}
foreach key [lsort -dictionary [dict keys $counts]] {
  lassign [split $key /] number -
  set count [dict get $counts $key]
  lappend found "$key:$count"
  if {[dict exists $above_m7 $number]} {
    lappend failures "[dict get $above_m7 $number] ($key) $count"
  }
}
puts "check_gds_layers: $records records, layers [join $found { }]"
if {[llength $failures] > 0} {
  puts "check_gds_layers: FAIL shapes above M7: [join $failures {, }]"
  exit 1
}
puts "check_gds_layers: PASS no shape above M7 in $path"
