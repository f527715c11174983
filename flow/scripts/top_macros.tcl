source $::env(EOS_SCRIPTS)/top_geometry.tcl

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {double([$core xMin]) / $micron}]
set bottom [expr {double([$core yMin]) / $micron}]
set right [expr {double([$core xMax]) / $micron}]
set top [expr {double([$core yMax]) / $micron}]

# place_macro moves a macro by up to 0.05 um onto its pins' tracks, so a
# macro against the north or east edge of the core is set 0.1 um inside it.
set top [expr {$top - 0.1}]
set right [expr {$right - 0.1}]
set geometry [top_geometry]
dict with geometry {}

# Width beyond the floorplan's minimum goes to the channels that hold logic.
set extra [expr {($right - $left - $width) / 6.0}]
set channel [expr {$channel + $extra}]
set pair [expr {2 * $bank_width + $channel}]
set spine [expr {$spine + $extra}]

set ::macros [block_instances]

proc put {name x y orientation} {
  if {![dict exists $::macros $name]} {
    error "no instance $name"
  }
  set inst [dict get $::macros $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
}

# Every macro is locked, so the macro placer that runs after this script
# leaves them where they are. Blockages are soft, so that repair can still
# put buffers in the wire-only channels.
proc block_out {x1 y1 x2 y2} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
  $blockage setSoft
}

# lanes, lane 0 at the north, with wire-only channels between them
foreach lane {0 1 2 3} {
  set y [expr {$top - ($lane + 1) * $lane_height - $lane * $lane_channel}]
  put "g_lane\[$lane\].u_lane" $left $y R0
  if {$lane} {
    block_out $left [expr {$y + $lane_height}] [expr {$left + $lane_width}] [expr {$y + $lane_height + $lane_channel}]
  }
}

# Banks stand in pairs, the west one mirrored, so that both pin edges face
# the pair's channel and its write merge logic. Lanes 0 and 1 fill the
# north row and lanes 2 and 3 the south row, each lane's banks together.
# The back-to-back gap between pairs carries only wires.
set start [expr {$left + $lane_width + $channel}]
set pair_x {}
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$start + $index * ($pair + 2 * $halo)}]
  if {$index >= 2} {
    set x [expr {$x - 2 * $halo + $spine}]
  }
  lappend pair_x $x
}
set spine_x [expr {[lindex $pair_x 1] + $pair}]
foreach lane {0 1 2 3} {
  set y [expr {$lane < 2 ? $top - $bank_height : $bottom}]
  for {set bank 0} {$bank < 4} {incr bank} {
    set x [lindex $pair_x [expr {($lane % 2) * 2 + $bank / 2}]]
    set name "g_writer\[$lane\].u_writer/u_bank$bank/u_macro"
    if {$bank % 2} {
      put $name [expr {$x + $bank_width + $channel}] $y R0
    } else {
      put $name $x $y MY
    }
  }
}
foreach row [list [expr {$top - $bank_height}] $bottom] {
  foreach index {0 2} {
    set x [expr {[lindex $pair_x $index] + $pair}]
    block_out $x $row [expr {$x + 2 * $halo}] [expr {$row + $bank_height}]
  }
}

# The pointer table sits in the spine at the edge of the read channel, and
# the LCAS SRAM above it at the north edge by the lcas_ and reg_ pins.
proc of_master {master} {
  set names {}
  dict for {name inst} $::macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names $name
    }
  }
  return [lsort $names]
}
put [lindex [of_master fakeram7_128x64] 0] [expr {$spine_x + ($spine - $pointer_width) / 2}] [expr {$top - $bank_height}] R0
put [lindex [of_master fakeram7_256x32] 0] [expr {$spine_x + ($spine - $lcas_width) / 2}] [expr {$top - $lcas_height}] R0

# The packet FIFOs stand on the east edge by the client_ pins, centred on
# the read channel, with their pins toward the GFP logic.
set fifos [of_master fakeram_256x64]
set stack [expr {4 * $fifo_height + 3 * 2 * $halo}]
set y [expr {($top + $bottom - $stack) / 2}]
foreach fifo $fifos {
  put $fifo [expr {$right - $fifo_width}] $y R0
  if {$fifo ne [lindex $fifos end]} {
    block_out [expr {$right - $fifo_width}] [expr {$y + $fifo_height}] $right [expr {$y + $fifo_height + 2 * $halo}]
  }
  set y [expr {$y + $fifo_height + 2 * $halo}]
}
