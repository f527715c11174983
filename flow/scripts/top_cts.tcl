# clock wire estimate
# The tree is routed on M4 and above, whose resistance is close to M5's.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# scan clock mux and root gates under the core_clk pin
# The mux drives the whole core tree, and each gate starts its branch
# beside it, level with the ungated branch and the lane pins, so that the
# builder balances all of them from one point.
set pin [[$block findBTerm core_clk] getBBox]
set x [expr {[$pin xMin] - 2 * $micron}]
set y [expr {[$core yMax] - 2 * $row_height}]
set mux [[[$block findNet core_clock] getFirstOutput] getInst]
set root_cells [list $mux]
foreach name {u_read_gate/u_cell u_gfp_gate/u_cell} {
  lappend root_cells [$block findInst $name]
}
foreach inst $root_cells {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  puts [format "root cell %s at %.2f %.2f" [$inst getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  set y [expr {$y - $row_height}]
}

# SRAM clock pins off the tree
# The builder would give the SRAMs a macro tree of their own, balanced only
# by their missing insertion delay. Each clock pin is taken off here and
# joined after the tree to the leaf net of the register nearest to it.
set ::sram_clock_pins {}
foreach net_name {core_clock read_clock gfp_clock} {
  set net [$block findNet $net_name]
  set registers {}
  set srams {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match fakeram* [$master getName]]} {
      lappend srams $iterm
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend registers $iterm
    }
  }
  foreach iterm $srams {
    lassign [$iterm getAvgXY] found sram_x sram_y
    set best ""
    set distance 1e12
    foreach register $registers {
      lassign [$register getAvgXY] found register_x register_y
      set here [expr {abs($register_x - $sram_x) + abs($register_y - $sram_y)}]
      if {$here < $distance} {
        set distance $here
        set best $register
      }
    }
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$best getInst] getName] [[$best getMTerm] getName]]
    $iterm disconnect
    puts [format "%s off %s, next to %s at %.1f um" [[$iterm getInst] getName] $net_name [[$best getInst] getName] [expr {$distance / $micron}]]
  }
}

detailed_placement
