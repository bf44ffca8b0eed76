source [file join [file dirname [info script]] scan.tcl]
scan_stitch_levels

# PORT BUFFERS
# As in rre: every input that switches gets a buffer of its own, or keeps its one
# buffer, and either is kept from later repairs by dont_touch. Clocks, the static
# test inputs, which have trees of their own, and unread inputs are left alone.
set added 0
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
      || $name in {core_clk ring_clk scan_en test_mode}} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    incr kept
    continue
  }
  set buffer [insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx6f_ASAP7_75t_SL \
    -buffer_name port_buffer -net_name port_buffer_net]
  set_dont_touch $buffer
  incr added
  puts "Ports: $name had no buffer of its own"
}
puts "Ports: $added input buffers added, $kept kept"
