proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

source $::env(EOS_SCRIPTS)/top_geometry.tcl

proc box_um {inst} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $micron}}]
}

set block [ord::get_db_block]
set macros [block_instances]

# Each lane's line pins and its own scan ports go on the west edge beside
# it. Scan ports on the south edge left lane 0's scan_in wires 300 um long,
# over their 700 ps bound.
# The routed repair puts a chain of hold buffers in front of each line pin
# and a buffer on each scan port's net, in the channel nearest the lane's
# pins, which lie near its south edge. Their ports therefore stand beside
# that channel, so that their wires do not run along the 2.16 um strip
# between the die's edge and the lane: the line pins beside the channel
# below the lane, or above it for a lane whose south edge meets the die's,
# and the scan ports and rx reset with them where the channel has room.
set lane_chains $::env(EOS_LANE_CHAINS)
set die_low [expr { double([[$block getDieArea] yMin]) / [[ord::get_db_tech] getDbUnitsPerMicron] }]
set port_pitch 0.096
foreach lane {0 1 2 3} {
  set lane_box($lane) [box_um [dict get $macros "g_lane\[$lane\].u_lane"]]
}
# the hook is sourced inside a procedure, so the box and edge are passed in
proc against_die {box die_low} {
  return [expr { [lindex $box 1] - $die_low < 10 }]
}
foreach lane {0 1 2 3} {
  lassign $lane_box($lane) x1 y1 x2 y2
  set pins [port_names "rx_clk$lane"]
  set line_pins [port_names "rx_data${lane}* rx_fs$lane"]
  set scan_pins [port_names "rx_rst_n$lane"]
  for {set chain [expr {$lane * $lane_chains}]} {$chain < ($lane + 1) * $lane_chains} {incr chain} {
    lappend scan_pins [get_full_name [get_ports "scan_in\[$chain\]"]] [get_full_name [get_ports "scan_out\[$chain\]"]]
  }
  set above 1e9
  set below -1
  foreach other {0 1 2 3} {
    lassign $lane_box($other) other_west other_low other_east other_high
    if { $other_low > $y2 } {
      set above [expr { min($above, $other_low) }]
    }
    if { $other_high < $y1 && $other_high > $below } {
      set below $other_high
      set lane_below $other
    }
  }
  if { [against_die $lane_box($lane) $die_low] } {
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $y2 $above] -pin_names $line_pins
    lappend pins {*}$scan_pins
  } else {
    set channel_pins $line_pins
    set room [expr { int(($y1 - $below) / $port_pitch) - 4 }]
    if { [against_die $lane_box($lane_below) $die_low] } {
      set room [expr { $room - [llength [port_names "rx_data${lane_below}* rx_fs$lane_below"]] }]
    }
    if { [llength $line_pins] + [llength $scan_pins] <= $room } {
      lappend channel_pins {*}$scan_pins
    } else {
      lappend pins {*}$scan_pins
    }
    set_io_pin_constraint -region [format "left:%.3f-%.3f" $below $y1] -pin_names $channel_pins
  }
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $y1 $y2] -pin_names $pins
}

# client stream on the east edge along the FIFO column
set low 1e9
set high 0
dict for {name inst} $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  lassign [box_um $inst] x1 y1 x2 y2
  set low [expr {min($low, $y1)}]
  set high [expr {max($high, $y2)}]
}
set_io_pin_constraint -region [format "right:%.3f-%.3f" $low $high] -pin_names [port_names {client_*}]

# The north edge carries the clock and reset over the spine, with the MST
# bus and the register port on either side, by the LCAS SRAM.
dict for {name inst} $macros {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lassign [box_um $inst] x1 y1 x2 y2
  }
}
set centre [expr {($x1 + $x2) / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 10}] [expr {$centre + 10}]] -pin_names [port_names {core_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre - 80}] [expr {$centre - 10}]] -pin_names [port_names {lcas_*}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre + 10}] [expr {$centre + 120}]] -pin_names [port_names {reg_*}]

# the top's own chains and the test controls on the south edge
set first_top_chain [expr {4 * $lane_chains}]
set pins [port_names {scan_clk scan_mode scan_en}]
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[regexp {\[(\d+)\]$} [get_full_name $port] -> chain] && $chain >= $first_top_chain} {
    lappend pins [get_full_name $port]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $pins
