source [file join [file dirname [info script]] scan.tcl]
scan_stitch

# PORT BUFFERS
# The flow's port buffering passed over ring_in_valid and rsp_tvalid at one slice,
# and the scan inputs, which had no loads before stitching. Sign-off wants a buffer
# at every port that switches, so an input with loads other than one buffer gets its
# own buffer here, kept from later repairs by dont_touch. An input whose one load is
# already a buffer keeps that buffer by dont_touch too: left free, repair replaced the
# buffers of ring_in_valid and ring_rst_n and then removed them. Clocks, the static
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
