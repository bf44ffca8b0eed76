# Bad input for scripts/check_gds_layers.tcl. Usage: tclsh tests/cases/gds_above_m7.tcl OUT.gds
# Writes a one-cell GDS with a box on M7, which is allowed, and boxes on V7 and M8,
# which the check must refuse.
set file [open [lindex $argv 0] wb]

proc record {file kind datatype {data ""}} {
  puts -nonewline $file [binary format Sucuc [expr {4 + [string length $data]}] $kind $datatype]
  puts -nonewline $file $data
}
proc text {value} {
  if {[string length $value] % 2} {
    append value "\0"
  }
  return $value
}
proc box {file layer x0 y0 x1 y1} {
  record $file 0x08 0x00
  record $file 0x0D 0x02 [binary format Su $layer]
  record $file 0x0E 0x02 [binary format Su 0]
  record $file 0x10 0x03 [binary format I10 [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $y0]]
  record $file 0x11 0x00
}

# Header, library with units of 1 nm (user unit 0.001 um), one structure.
record $file 0x00 0x02 [binary format Su 600]
record $file 0x01 0x02 [binary format Su12 {0 0 0 0 0 0 0 0 0 0 0 0}]
record $file 0x02 0x06 [text above_m7]
record $file 0x03 0x05 [binary format H16H16 3E4189374BC6A7F0 3944B82FA09B5A54]
record $file 0x05 0x02 [binary format Su12 {0 0 0 0 0 0 0 0 0 0 0 0}]
record $file 0x06 0x06 [text top]

box $file 70 0 0 1000 200
box $file 75 0 0 100 100
box $file 80 0 0 1000 400

record $file 0x07 0x00
record $file 0x04 0x00
close $file
