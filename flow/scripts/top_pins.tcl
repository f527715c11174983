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

# each lane's line pins on the west edge beside it
foreach lane {0 1 2 3} {
  lassign [box_um [dict get $macros "g_lane\[$lane\].u_lane"]] x1 y1 x2 y2
  set_io_pin_constraint -region [format "left:%.3f-%.3f" $y1 $y2] -pin_names [port_names "rx_clk$lane rx_rst_n$lane rx_data${lane}* rx_fs$lane"]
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

# test on the south edge
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]
