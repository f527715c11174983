# Port nets that run straight to a lane pin are kept as they are. A port
# buffer has no site between the west edge and the lanes, so placement put
# it 550 um away and the scan_in and rx_rst_n wires ran there and back.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  if {[[[[lindex $iterms 0] getInst] getMaster] getName] ne "eos_lane"} {
    continue
  }
  if {[sta::is_clock [sta::get_port_pin [get_ports [$bterm getName]]]]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  incr kept
}
puts "lane port nets kept: $kept"
