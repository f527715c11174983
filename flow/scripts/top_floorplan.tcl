source $::env(EOS_SCRIPTS)/top_geometry.tcl

# area at the target utilization, counting the lanes' outlines and macros
# ABC's buffers are left out, because timing-driven placement strips them
# and buffers again where it needs to.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match BUF* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set core_area [expr {$area / $::env(EOS_UTILIZATION)}]

# The floorplan's own minimum sets the height. Any area left to reach the
# utilization widens the channels, so the die only grows east.
set geometry [top_geometry]
set height [dict get $geometry height]
set width [expr {max([dict get $geometry width], $core_area / $height)}]
set row 0.27
set site 0.054
set margin 2.16
set height [expr {ceil($height / $row) * $row}]
set width [expr {ceil($width / $site) * $site}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
puts [format "outline: %.0f um2 of cells, lanes and macros, core %.2f x %.2f um at %.1f%%" $area $width $height [expr {100.0 * $area / $width / $height}]]
