# outline from the scan netlist
# ABC's buffers are left out, because timing-driven placement strips them
# and buffers again where it needs to.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
# The utilization is the routed lane's, so the outline makes room for the
# clock tree, hold buffers and repair cells that the later stages add.
set core_area [expr {$cell_area * $::env(EOS_CELL_GROWTH) / $::env(EOS_UTILIZATION)}]

# The height is a whole number of rows and the width a whole number of sites,
# rounded up, so the utilization only falls.
set row 0.27
set site 0.054
set margin 1.08
set height [expr {ceil(sqrt($core_area * $::env(EOS_ASPECT)) / $row) * $row}]
set width [expr {ceil($core_area / $height / $site) * $site}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: %.1f um2 of cells, core %.2f x %.2f um at %.1f%%" $cell_area $width $height [expr {100.0 * $cell_area / $width / $height}]]
