# Shared by the outline and the macro placement: sizes in um of the lane
# and of each SRAM, read from their LEFs in the database.
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}

proc top_geometry {} {
  set geometry [dict create]
  lassign [master_size eos_lane] lane_width lane_height
  lassign [master_size fakeram_256x128] bank_width bank_height
  lassign [master_size fakeram_256x64] fifo_width fifo_height
  lassign [master_size fakeram7_128x64] pointer_width pointer_height
  lassign [master_size fakeram7_256x32] lcas_width lcas_height
  set halo $::env(EOS_HALO)
  set lane_channel $::env(EOS_LANE_CHANNEL)
  set channel $::env(EOS_PAIR_CHANNEL)

  # West to east: the lane column, a channel, two pairs of banks, the
  # spine that holds the pointer table and the LCAS SRAM, two more pairs,
  # a channel for the FIFO logic and the FIFO column.
  set pair [expr {2 * $bank_width + $channel}]
  set spine [expr {max($pointer_width, $lcas_width) + 2 * $channel}]
  set width [expr {$lane_width + $channel + 4 * $pair + 3 * 2 * $halo + 2 * $channel + $spine + $channel + $fifo_width}]

  # The lane column sets the height unless the two bank rows and the read
  # channel between them need more.
  set height [expr {max(4 * $lane_height + 3 * $lane_channel, 2 * $bank_height + 2 * $channel)}]
  return [dict create width $width height $height lane_width $lane_width lane_height $lane_height \
    bank_width $bank_width bank_height $bank_height fifo_width $fifo_width fifo_height $fifo_height \
    pointer_width $pointer_width pointer_height $pointer_height lcas_width $lcas_width lcas_height $lcas_height \
    halo $halo lane_channel $lane_channel channel $channel pair $pair spine $spine]
}

# Macros and lanes by their names as the RTL writes them. The database
# keeps the brackets of generate blocks escaped.
proc block_instances {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set found [string map {\\ {}} [$inst getName]] $inst
    }
  }
  return $found
}
