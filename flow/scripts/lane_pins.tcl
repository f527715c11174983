proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# line side on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names {rx_*}]

# The east edge faces the top's register block (cfg_), LCAS sink (st_,
# me_), read controller (gp_) and bank writer (pw_), north to south, with
# the core clock in the middle. Each group gets a share of the edge in
# proportion to its pins.
set groups {{cfg_*} {st_* me_*} {core_*} {gp_*} {pw_*}}
set counts {}
foreach group $groups {
  lappend counts [llength [port_names $group]]
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set top [expr {double([[[ord::get_db_block] getDieArea] dy]) / $micron}]
set pitch [expr {$top / [tcl::mathop::+ {*}$counts]}]
foreach group $groups count $counts {
  set bottom [expr {$top - $count * $pitch}]
  set_io_pin_constraint -region [format "right:%.3f-%.3f" $bottom $top] -pin_names [port_names $group]
  set top $bottom
}

# test on the south edge
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]
