# usage: EOS_LEVEL=eos_lane EOS_ODB=placed.odb openroad -no_init -exit flow/check_floorplan.tcl
set level $::env(EOS_LEVEL)
read_db $::env(EOS_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# targets by level
set targets {
  eos_lane {
    utilization 0.58 signal_layer M6 supply_layer M6 chain_limit 400
    sides {rx_ left pw_ right gp_ right me_ right cfg_ right st_ right core_ right scan_ bottom}
  }
  eos_top {
    utilization 0.52 signal_layer M7 supply_layer M9 chain_limit 400 channel_limit 12
    sides {rx_ left client_ right lcas_ top reg_ top core_ top scan_ bottom}
  }
}
set target [dict get $targets $level]
set lane_chains 32

# flow settings
set settings [dict create]
set config [open [file join [file dirname [info script]] $level config.mk]]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
if {[dict get $settings MAX_ROUTING_LAYER] ne [dict get $target signal_layer]} {
  fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not [dict get $target signal_layer]"
}
if {[dict get $settings EOS_UTILIZATION] != [dict get $target utilization]} {
  fail "EOS_UTILIZATION is [dict get $settings EOS_UTILIZATION], not [dict get $target utilization]"
}

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization]}]]
if {abs($utilization - [dict get $target utilization]) > 0.04} {
  fail [format "utilization %.1f%% is more than 4 points from the target" [expr {100 * $utilization}]]
}

# macros: placed, inside the core, on the grid, R0 or MY, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# plain channels between the stacked lanes
if {[dict exists $target channel_limit]} {
  set lanes {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "eos_lane"} {
      lappend lanes [list [[$inst getBBox] yMin] [$inst getBBox]]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  foreach lower [lrange $lanes 0 end-1] upper [lrange $lanes 1 end] {
    set channel [um [expr {[[lindex $upper 1] yMin] - [[lindex $lower 1] yMax]}]]
    puts [format "lane channel %.2f um" $channel]
    if {$channel > [dict get $target channel_limit]} {
      fail [format "lane channel of %.2f um is wider than %s um" $channel [dict get $target channel_limit]]
    }
  }
}

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round(2.0 * $micron)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
      break
    }
  }
}

# pins: by edge, on the signal layers
set die [$block getDieArea]
set layer_limit [[[ord::get_db_tech] findLayer [dict get $target signal_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "$name is not placed"
    continue
  }
  set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
  if {[[$pin_box getTechLayer] getRoutingLevel] > $layer_limit} {
    fail "$name is on [[$pin_box getTechLayer] getName]"
  }
  set side ""
  if {[$pin_box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$pin_box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$pin_box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    set side top
  }
  # a lane's scan ports go beside that lane, like its line pins
  set lane_of_pin ""
  if {$level eq "eos_top" && [regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain < 4 * $lane_chains} {
    set lane_of_pin [expr {$chain / $lane_chains}]
    if {$side ne "left"} {
      fail "$name is on the $side edge, not left"
    }
  } elseif {$level eq "eos_top" && [regexp {^rx_[a-z_]*?([0-3])} $name -> lane]} {
    set lane_of_pin $lane
  }
  dict for {prefix expected} [dict get $target sides] {
    if {$lane_of_pin ne "" && $prefix eq "scan_"} {
      break
    }
    if {[string match $prefix* $name]} {
      if {$side ne $expected} {
        fail "$name is on the $side edge, not $expected"
      }
      break
    }
  }

  # each lane's line and scan pins beside that lane
  if {$lane_of_pin ne ""} {
    set lane $lane_of_pin
    set lane_inst ""
    foreach macro $macros {
      if {[string map {\\ {}} [$macro getName]] eq "g_lane\[$lane\].u_lane"} {
        set lane_inst $macro
      }
    }
    if {$lane_inst eq ""} {
      fail "lane $lane is missing"
    } else {
      set lane_box [$lane_inst getBBox]
      if {[$pin_box yMax] < [$lane_box yMin] || [$pin_box yMin] > [$lane_box yMax]} {
        fail "$name is not beside lane $lane"
      }
    }
  }
}

# supplies: every supply pin on its net, every supply net with a grid
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && ![llength [$net getSWires]]} {
    fail "supply net [$net getName] has no grid"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType])} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
set grid_layer [dict get $target supply_layer]
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set highest [expr {max($highest, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$highest != [[[ord::get_db_tech] findLayer $grid_layer] getRoutingLevel]} {
  fail "the grid's top layer is level $highest, not $grid_layer"
}

# scan chains, once stitched
# Each net's roots are kept, because an unbuffered clock net has every flop
# of its domain on it.
set clock_roots [dict create]
proc clock_ports {net {depth 0}} {
  global clock_roots
  set key [$net getId]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {[llength $ports] || $depth > 12} {
    set ports [lsearch -all -inline -not -glob $ports scan_*]
    dict set clock_roots $key $ports
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {ENA SE}} {
        lappend ports {*}[clock_ports [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ports [lsort -unique [lsearch -all -inline -not -glob $ports scan_*]]
  dict set clock_roots $key $ports
  return $ports
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFHQN* $master] && ![string match {*/first$_*} [$inst getName]]} {
    lappend plain_flops $inst
  }
}
foreach inst $plain_flops {
  fail "[$inst getName] is a plain flop"
}
# The next scan flop on a chain, through any buffers that repair added.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [chain_next [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The port at the end of a chain, through any buffers and a lock-up latch
# (taken from D to Q, and kept in ::lockups for the domain check).
proc chain_end {net} {
  set ends [lmap term [$net getBTerms] {$term getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* [[$inst getMaster] getName]]} {
      lappend ::lockups $inst
      lappend ends {*}[chain_end [[$inst findITerm Q] getNet]]
      continue
    }
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend ends {*}[chain_end [$output getNet]]
        }
      }
    }
  }
  return $ends
}

set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne [[$inst findITerm QN] getNet]} {
    set stitched 1
    break
  }
}
if {!$stitched} {
  puts "scan chains not stitched yet: [llength $scan_flops] scan flops"
} else {
  set visited [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    while {1} {
      set next [chain_next $net]
      if {$next eq ""} {
        break
      }
      if {[dict exists $visited [$next getName]]} {
        fail "chain $port loops at [$next getName]"
        break
      }
      dict set visited [$next getName] $port
      incr length
      lappend domains [clock_ports [[$next findITerm CLK] getNet]]
      set net [[$next findITerm QN] getNet]
    }
    if {!$length} {
      continue
    }
    if {[llength [lsort -unique $domains]] != 1} {
      fail "chain $port mixes clock domains [lsort -unique $domains]"
    }
    if {$length > [dict get $target chain_limit]} {
      fail "chain $port holds $length flops"
    }
    set ::lockups {}
    if {"scan_out\[$port\]" ni [chain_end $net]} {
      fail "chain $port does not end at scan_out\[$port\]"
    }
    foreach latch $::lockups {
      if {[clock_ports [[$latch findITerm CLK] getNet]] ne [lindex $domains 0]} {
        fail "chain $port ends on lock-up latch [$latch getName] outside its clock domain"
      }
    }
    puts "chain $port: $length flops on [lindex $domains 0]"
  }
  foreach inst $scan_flops {
    if {![dict exists $visited [$inst getName]]} {
      fail "[$inst getName] is in no chain"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: $level passed"
