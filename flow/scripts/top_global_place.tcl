source $::env(EOS_SCRIPTS)/top_lane_nets.tcl
source $::env(EOS_SCRIPTS)/top_geometry.tcl

# north bank row kept to its pair channels
# The north row reaches the core's top edge and blocks M1 to M4, so a wire
# that crosses a bank there has M6 alone. Writer logic placed west of the
# row, east of it or in the spine had its own wires cross the end banks,
# and global routing overflowed over them. These areas take no cells, and
# the spine only a share, so that each writer stays between its banks and
# the read channel.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(EOS_HALO) * $micron)}]
set north {}
dict for {name inst} [block_instances] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] yMax] > [$core yMax] - $micron} {
    lappend north [$inst getBBox]
  }
}
set row_bottom [[lindex $north 0] yMin]
set xs [lsort -integer [lmap box $north {$box xMin}]]
set xe [lsort -integer [lmap box $north {$box xMax}]]
set lane_east 0
dict for {name inst} [block_instances] {
  if {[[$inst getMaster] getName] eq "eos_lane"} {
    set lane_east [expr {max($lane_east, [[$inst getBBox] xMax])}]
  }
}
proc keep_out {x1 y1 x2 y2 density} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
  $blockage setMaxDensity $density
  puts [format "placement blockage %.2f %.2f %.2f %.2f at %d%%" {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}}] $density]
}
set y1 [expr {$row_bottom + $halo}]
set y2 [$core yMax]
keep_out [expr {$lane_east + $halo}] $y1 [expr {[lindex $xs 0] - $halo}] $y2 0
keep_out [expr {[lindex $xe end] + $halo}] $y1 [expr {[$core xMax] - $halo}] $y2 0
keep_out [expr {[lindex $xe 3] + $halo}] $y1 [expr {[lindex $xs 4] - $halo}] $y2 30
