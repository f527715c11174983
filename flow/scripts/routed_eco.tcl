source $::env(SCRIPTS_DIR)/load.tcl

# rounds
# The first round starts from the detailed route (5_3_fillcell) and writes
# 5_4_eco. A later round starts from an earlier round's routed database:
# EOS_ECO_BASE names that database (it is then the reference whose wires
# stand) and EOS_ECO_ROUND the names of this round's files.
set eco_base [expr { [info exists ::env(EOS_ECO_BASE)] ? $::env(EOS_ECO_BASE) : "5_3_fillcell" }]
set eco_round [expr { [info exists ::env(EOS_ECO_ROUND)] ? $::env(EOS_ECO_ROUND) : "5_4_eco" }]

# libraries of the session's corners
# The kit's clock gates time CLK to GCLK only under a condition on ENA and
# SE. With SE held at 1 in shift mode, OpenSTA then passes no edge through
# the gate and every register behind it goes untimed. The gates are read
# from run-time copies without the condition, as sign-off reads them.
proc read_libraries {} {
  set folder $::env(OBJECTS_DIR)/lib
  file mkdir $folder
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if { [string match *_SEQ_* [file tail $library]] } {
        set stream [open $library]
        set text [read $stream]
        close $stream
        set library $folder/[file tail $library]
        set stream [open $library w]
        puts -nonewline $stream [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
        close $stream
      }
      read_liberty -corner $corner $library
    }
  }
}

# nets whose pins changed or moved
# A net counts as changed when its pins, or the place or size of a cell on
# it, differ from the routed database. A cell swapped to another Vt in
# place keeps the pins and blockages of its old master, so its nets stay.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getWidth]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $shapes]
  }
  return [lsort $pins]
}

proc changed_nets {reference} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set old [$reference findNet [$net getName]]
    if { $old == "NULL" || [net_pins $net] != [net_pins $old] } {
      lappend changed $net
    }
  }
  return $changed
}

# wires of every net on a scan flop's SE pin
proc take_off_scan_enable_nets {} {
  set scan_nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if { $net != "NULL" } {
      dict set scan_nets [$net getName] $net
    }
  }
  if { [dict size $scan_nets] == 0 } {
    error "no scan-enable net found"
  }
  dict for {name net} $scan_nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires taken off [dict size $scan_nets] scan-enable nets"
}

proc read_reference {} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(RESULTS_DIR)/$::eco_base.odb
  return [[$reference getChip] getBlock]
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [string match *VIOLATED* $line] } {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

proc report_step {label} {
  puts "eco: $label"
  report_checks -path_delay min -format end -group_path_count 5
  report_checks -path_delay max -format end -group_path_count 3
  report_tns -min
  report_worst_slack -min
  report_worst_slack -max
  puts "eco: hold violations [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000]]"
  report_check_types -max_slew -max_capacitance -violators
}


# line inputs' hold
# The line ports' budgets let the data change with the clock's edge at the
# port (0 to 1.45 ns, from the rx clock's mean arrival at the top's
# registers, and the rx clocks reach none at the top, so from the edge at
# the port). The lane's view asks for the data some 60 ps after the clock
# reaches its pin, which is itself 40 to 70 ps after the port, so every
# line input misses hold by 140 to 180 ps. repair_timing leaves nets that
# a port drives (RSZ-0064), and insert_buffer refused the lane's pin
# (RSZ-3017), so each failing lane pin gets a chain of buffers in front of
# it, made in the database. The lanes stand at the die's west edge with
# their line pins near their south edge, so a chain goes into the nearest
# free stretch of rows: the channel below its lane, or for the southern
# lane the channel above it. The port-to-lane nets are dont_touch, and the
# chain's links take the same setting, so no later repair takes them off.
set line_buffer BUFx2_ASAP7_75t_R
# a chain buffer's delay with its neighbour's pin as the load, for sizing a
# chain before it is timed; a short chain is lengthened in the next round
set line_delay [dict create fast 12.0 slow 24.0]
set line_rounds 3
set line_longest 40

# endpoints below the margin whose net a port or a line chain drives
proc line_failures {margin} {
  set failures {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    if { [$pin is_top_level_port] } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net == "NULL" } {
      continue
    }
    if { [llength [$net getBTerms]] || [string match eco_line_* [$net getName]] } {
      lappend failures [list $pin [get_property $path slack]]
    }
  }
  return $failures
}

# free stretches of rows, as {y x_min x_max cursor}, filled from the west
proc row_stretches {} {
  set stretches {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend stretches [list [$box yMin] [$box xMin] [$box xMax] [$box xMin]]
  }
  return $stretches
}

# the nearest stretch with room for a chain of the given width, by the
# distance from the pin to the stretch's next free place
proc take_room {x y width} {
  set best -1
  set best_cost 0
  set index 0
  foreach stretch $::line_rows {
    lassign $stretch row_y x_min x_max cursor
    if { $cursor + $width <= $x_max } {
      set cost [expr { abs($row_y - $y) + abs($cursor - $x) }]
      if { $best < 0 || $cost < $best_cost } {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  if { $best < 0 } {
    error "no free row for a line chain of width $width"
  }
  lassign [lindex $::line_rows $best] row_y x_min x_max cursor
  lset ::line_rows $best 3 [expr { $cursor + $width }]
  return [list $cursor $row_y]
}

# net -> first buffer -> link -> ... -> last link -> the lane's pin
proc insert_line_chain {pin count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::line_buffer]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set pad [expr { $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * $site }]
  set step [expr { [$master getWidth] + 2 * $pad + $site }]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  lassign [take_room $x $y [expr { $count * $step }]] chain_x chain_y
  while { [$block findInst "${prefix}_0"] != "NULL" } {
    append prefix _
  }
  set moved [sta::sta_to_db_pin $pin]
  set net [$moved getNet]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $moved disconnect
  set input $net
  set nets [list $net]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$i"]
    set link [odb::dbNet_create $block "${prefix}_net_$i"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $link
    $buffer setLocation [expr { $chain_x + $pad + $i * $step }] $chain_y
    $buffer setPlacementStatus PLACED
    lappend nets $link
    set input $link
  }
  $moved connect $input
  foreach link $nets {
    $link setDoNotTouch $dont_touch
    est::estimate_parasitic_net [get_nets [$link getName]]
  }
}

# line ports of a lane with no channel below it
# The lanes' line pins lie near their south edges, and the southern lane's
# face the die's edge, where no row lies. Its chains stand in the channel
# above it, and with the ports beside the lane both wires of each of its
# 33 chains climbed 70 um of the strip, which the global route could not
# fit (GRT-0232). Its line ports therefore move up the west edge to the
# channel above the lane, in their order and on their tracks, so that only
# a chain's last wire climbs the strip. A rebuilt top places them there
# (top_pins.tcl), and then nothing moves here.
proc move_line_ports {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "eos_lane" } {
      set box [$inst getBBox]
      lappend lanes [list [$box yMin] [$box yMax] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set moved 0
  for {set i 0} {$i + 1 < [llength $lanes]} {incr i} {
    lassign [lindex $lanes $i] low high inst
    if { $low - [$die yMin] > 10000 } {
      continue
    }
    set top [lindex $lanes [expr { $i + 1 }] 0]
    set pins {}
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![string match rx_data* $name] && ![string match rx_fs* $name] } {
        continue
      }
      set net [$iterm getNet]
      # a chain's input net, once the chain is in
      foreach bterm [$net getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if { [$box yMin] >= $low && [$box yMax] <= $high } {
          lappend pins $bterm
        }
      }
    }
    if { ![llength $pins] } {
      continue
    }
    set first 1e12
    set last 0
    foreach bterm $pins {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set first [expr { min($first, [$box yMin]) }]
      set last [expr { max($last, [$box yMax]) }]
    }
    set pitch 96
    set shift [expr { (($high + $top) / 2 - ($first + $last) / 2) / $pitch * $pitch }]
    if { $first + $shift < $high || $last + $shift > $top } {
      error "the line ports of [$inst getName] do not fit beside the channel above it"
    }
    foreach bterm [$block getBTerms] {
      foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if { [$box xMin] < 1000 && [$box yMax] > $high && [$box yMin] < $top } {
          error "[$bterm getName] already stands beside the channel above [$inst getName]"
        }
      }
    }
    foreach bterm $pins {
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [expr { [$box yMin] + $shift }] [$box xMax] [expr { [$box yMax] + $shift }]]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus $status
      incr moved
    }
    puts "eco: [llength $pins] line ports of [$inst getName] moved by [ord::dbu_to_microns $shift] um"
  }
  return $moved
}

# ports of the lanes beside the channels below them
# The ports of a lane with a lane below it stood beside the lane, while
# its chains and port buffers stand in the channel below. Every line and
# scan port's net then ran down the 2.16 um strip between the die's edge
# and the lanes to that channel, and a chain's last wire ran back up to
# the lane's pin, about 130 wires at each lane's south-west corner. The
# routes after the repair ended with 31 to 33 violations there, on those
# nets (top repair routes 3 and 4). The line ports therefore move beside the
# channel below, in their order and on their tracks, and so do the scan
# ports and the rx reset when all of them fit there too, so that only the
# chains' last wires climb the strip. A rebuilt top places them there
# (top_pins.tcl), and then nothing moves here.
proc move_lane_ports {} {
  set block [ord::get_db_block]
  set pitch 96
  set lanes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "eos_lane" } {
      set box [$inst getBBox]
      lappend lanes [list [$box yMin] [$box yMax] $inst]
    }
  }
  set lanes [lsort -integer -index 0 $lanes]
  set chains $::env(EOS_LANE_CHAINS)
  set moved 0
  for {set i 1} {$i < [llength $lanes]} {incr i} {
    lassign [lindex $lanes $i] low high inst
    set floor [lindex $lanes [expr { $i - 1 }] 1]
    if { ![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] } {
      error "no lane number in [$inst getName]"
    }

    # ports beside the lane, and free tracks beside the channel
    set line {}
    set scan {}
    set taken [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if { [$box xMin] >= 1000 } {
        continue
      }
      if { [$box yMin] >= $floor && [$box yMax] <= $low } {
        dict set taken [expr { [$box yMin] / $pitch }] $name
        continue
      }
      if { [$box yMin] < $low || [$box yMax] > $high } {
        continue
      }
      if { [string match "rx_data$lane\\\[*" $name] || $name == "rx_fs$lane" } {
        lappend line [list [$box yMin] $bterm]
      } elseif { $name == "rx_rst_n$lane" } {
        lappend scan [list [$box yMin] $bterm]
      } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain / $chains == $lane } {
        lappend scan [list [$box yMin] $bterm]
      }
    }
    if { ![llength $line] } {
      continue
    }
    set tracks {}
    for {set track [expr { $low / $pitch - 2 }]} {$track * $pitch > $floor + $pitch} {incr track -1} {
      if { ![dict exists $taken $track] && ![dict exists $taken [expr { $track - 1 }]] \
          && ![dict exists $taken [expr { $track + 1 }]] } {
        lappend tracks $track
      }
    }
    set ports $line
    if { [llength $line] + [llength $scan] <= [llength $tracks] } {
      lappend ports {*}$scan
    }
    if { [llength $ports] > [llength $tracks] } {
      error "the line ports of [$inst getName] do not fit beside the channel below it"
    }

    # nearest the lane first, in their order
    set ports [lsort -integer -decreasing -index 0 $ports]
    foreach port $ports track [lrange $tracks 0 [expr { [llength $ports] - 1 }]] {
      set bterm [lindex $port 1]
      set bpin [lindex [$bterm getBPins] 0]
      set box [lindex [$bpin getBoxes] 0]
      set layer [$box getTechLayer]
      set y [expr { $track * $pitch + [$box yMin] % $pitch }]
      set shape [list [$box xMin] $y [$box xMax] [expr { $y + [$box yMax] - [$box yMin] }]]
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer {*}$shape
      $bpin setPlacementStatus $status
      incr moved
    }
    puts "eco: [llength $ports] ports of [$inst getName] moved beside the channel below it ([llength $line] line ports)"
  }
  return $moved
}

proc repair_line_inputs {corner margin} {
  move_line_ports
  set delay [dict get $::line_delay $corner]
  set ::line_rows [row_stretches]
  set added 0
  for {set round 1} {$round <= $::line_rounds} {incr round} {
    set failures [line_failures $margin]
    puts "eco: line inputs, round $round: [llength $failures] pins under $margin ps"
    if { ![llength $failures] } {
      break
    }
    set index 0
    foreach failure $failures {
      lassign $failure pin slack
      set count [expr { min($::line_longest, int(ceil(($margin - $slack) / $delay))) }]
      insert_line_chain $pin $count eco_line_${corner}_${round}_$index
      incr added $count
      incr index
    }
  }
  puts "eco: line inputs: $added buffers in chains"
  foreach failure [line_failures $margin] {
    lassign $failure pin slack
    puts "eco: line input left [get_full_name $pin] [format %.2f $slack]"
  }
}

# scan ports of the lanes
# Each lane's scan outputs run straight to the top's scan_out ports on the
# die's west edge, and its scan inputs straight from the scan_in ports.
# The lane's scan pins lie on its south edge and the ports beside the lane,
# so each net runs along the channel below the lane and up the strip
# between the lane and the die's edge; the southern lane's run along the
# die's bottom edge. With the lane's view as the driver, no repair sees a
# limit on the lane's pin or on the port: the routed top read 142 fF on
# such a net, 1.74 ns of slew at the port and 0.99 ns from the lane's
# clock pin, against the 700 ps bound that the functional constraints put
# on scan_out (signoff's timing at the typical corner on the first GDS of
# routed repair 2), and 50 scan_in ports over the 320 ps slew limit at the
# slow corner in the flow's figures on its extraction. The EOS_ECO_MODE
# "outputs" puts one buffer on each output port's net that a lane pin
# alone drives, at the free row place nearest the lane's pin, and one on
# each input port's net that reaches a lane pin alone (scan inputs and
# rx resets), at the free row place nearest the point EOS_PORT_BUFFER_INSET
# east of the port; both are then legalised. Sign-off's port buffer check
# had found these 260 ports meeting the lanes with nothing between.
# The inset keeps the input buffers out of the channels' west ends, which
# the line chains fill (up to 20 um from the die's edge); with inset 0
# they were legalised in a block just east of the chains.
# The mode then repairs setup by sizing at the slow corner, as the
# functional mode does, swaps the drivers of long wires there, or repairs
# hold at the fast corner, and nothing else, so that a late round on a
# routed database changes few nets.
set port_buffer BUFx4_ASAP7_75t_R

# free stretches of every row, as {y x_min x_max}, beside the macros
proc free_row_stretches {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros [$inst getBBox]
    }
  }
  set stretches {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach macro $macros {
      if { [$macro yMax] > [$box yMin] && [$macro yMin] < [$box yMax] } {
        lappend cuts [list [$macro xMin] [$macro xMax]]
      }
    }
    set from [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut low high
      if { $low > $from } {
        lappend stretches [list [$box yMin] $from [expr { min($low, [$box xMax]) }]]
      }
      set from [expr { max($from, $high) }]
    }
    if { $from < [$box xMax] } {
      lappend stretches [list [$box yMin] $from [$box xMax]]
    }
  }
  return $stretches
}

# the free row place nearest a point, by Manhattan distance
proc nearest_free_place {stretches x y width} {
  set best ""
  set best_cost 0
  foreach stretch $stretches {
    lassign $stretch row_y low high
    if { $high - $low < $width } {
      continue
    }
    set place_x [expr { min(max($x, $low), $high - $width) }]
    set cost [expr { abs($place_x - $x) + abs($row_y - $y) }]
    if { $best == "" || $cost < $best_cost } {
      set best [list $place_x $row_y]
      set best_cost $cost
    }
  }
  if { $best == "" } {
    error "no free row place near $x $y"
  }
  return $best
}

# a buffer between a driving pin (a lane's output or an input port) and
# the rest of its net; the pin keeps a short net to the buffer's input
proc buffer_beside {net pin x y name stretches} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::port_buffer]
  lassign [nearest_free_place $stretches $x $y [$master getWidth]] place_x place_y
  set buffer [odb::dbInst_create $block $master $name]
  set link [odb::dbNet_create $block ${name}_net]
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  $buffer setLocation $place_x $place_y
  $buffer setPlacementStatus PLACED
  foreach each [list $net $link] {
    $each setDoNotTouch $dont_touch
    est::estimate_parasitic_net [get_nets [$each getName]]
  }
  puts "eco: $name at [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y]"
}

proc buffer_scan_ports {} {
  set block [ord::get_db_block]
  set stretches [free_row_stretches]
  set inset [ord::microns_to_dbu $::env(EOS_PORT_BUFFER_INSET)]
  set outputs 0
  set inputs 0
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1 } {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if { [[[$iterm getInst] getMaster] getName] != "eos_lane" } {
      continue
    }
    set name eco_port_$port
    regsub -all {[][]} $name _ name
    if { [$bterm getIoType] == "OUTPUT" } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        error "no place for the lane pin of $port"
      }
      buffer_beside $net $iterm $x $y $name $stretches
      incr outputs
    } else {
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 + $inset }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      buffer_beside $net $bterm $x $y $name $stretches
      incr inputs
    }
  }
  puts "eco: $outputs lane outputs and $inputs lane inputs buffered at their ports' nets"
}

set step $::env(EOS_ECO_STEP)

# extraction
# The extractor rewrites the wires that it reads, without the router's
# patches, so it runs in a session of its own that writes no database.
if { $step == "extract" } {
  read_db $::env(RESULTS_DIR)/$eco_base.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$eco_round.spef
  exit
}

# repair at one corner in one mode
if { $step == "repair" } {
  read_libraries
  read_db $::env(EOS_ECO_INPUT)
  set ::clock_tree_built 1
  if { $::env(EOS_ECO_MODE) == "shift" } {
    read_sdc $::env(EOS_SHIFT_SDC)
  } else {
    read_sdc $::env(EOS_FUNC_SDC)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  # parasitics
  # Nets that an earlier step changed are not in the extracted file yet,
  # and are estimated from their placement. The estimator crashes on a
  # single net unless it has first estimated the whole design.
  estimate_parasitics -placement
  suppress_message STA 1651
  read_spef $::env(OBJECTS_DIR)/$eco_round.spef
  set reference [read_reference]
  set estimated 0
  foreach net [changed_nets $reference] {
    est::estimate_parasitic_net [get_nets [$net getName]]
    incr estimated
  }
  puts "eco: $estimated changed nets estimated"
  report_step "before, $::env(CORNERS) $::env(EOS_ECO_MODE)"

  remove_fillers
  set cells [llength [[ord::get_db_block] getInsts]]
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth]]
    }
  }

  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  if { $::env(EOS_ECO_MODE) == "func" } {
    # The constraints hold scan_mode constant in both modes, so no repair
    # has buffered its net, which runs from the port to the clock muxes
    # and every lane across the die. It is repaired as an ordinary net.
    set scan_mode [get_ports -quiet scan_mode]
    if { $scan_mode != "" } {
      unset_case_analysis $scan_mode
    }
    repair_design -verbose
    if { $scan_mode != "" } {
      set_case_analysis 0 $scan_mode
    }

    # long wires
    # repair_design judges a net on its global route, which does not show
    # the resistance of these extracted wires, so it leaves them as they
    # are. Their slow loads get a buffer of their own beside them.
    set loads {}
    foreach name [slew_violations] {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      if { [get_property $pin direction] == "input" } {
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
    dict for {net pins} $loads {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        set x [expr { $x + $pin_x }]
        set y [expr { $y + $pin_y }]
      }
      set count [llength $pins]
      set location [list [ord::dbu_to_microns [expr { $x / $count }]] \
        [ord::dbu_to_microns [expr { $y / $count }]]]
      puts "eco: buffer at $location for $count loads of $net"
      insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name eco_slew -net_name eco_slew_net
    }
  }
  if { $::env(EOS_ECO_MODE) == "func" && [env_var_equals EOS_LINE_CHAINS 1] } {
    repair_line_inputs $::env(CORNERS) $::env(HOLD_SLACK_MARGIN)
  }
  if { $::env(EOS_ECO_MODE) == "outputs" && $::env(CORNERS) == "slow" } {
    move_lane_ports
    buffer_scan_ports
    # The setup repair below stopped on EST-0104 (inconsistent parasitics
    # state) right after these buffers. The parasitics are set up again as
    # at the step's start: the extraction for every net that it holds, an
    # estimate from placement for the new ones and for those that an
    # earlier step of the round changed.
    estimate_parasitics -placement
    read_spef $::env(OBJECTS_DIR)/$eco_round.spef
    foreach net [changed_nets $reference] {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  if { $::env(EOS_ECO_MODE) != "outputs" || $::env(CORNERS) == "fast" } {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  if { $::env(EOS_ECO_MODE) in {func outputs} && $::env(CORNERS) == "slow" } {
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
  }

  # drivers of long wires
  # A buffer or inverter whose own output is over the slew limit drives a
  # long wire to a few distant pins, such as the lanes' configuration and
  # reset pins along their east edges, which neither repair above changes.
  # It is swapped for a cell of the same function with at least twice its
  # drive, in the same Vt.
  if { $::env(EOS_ECO_MODE) == "func" \
      || ($::env(EOS_ECO_MODE) == "outputs" && $::env(CORNERS) == "slow") } {
    set buffer_drives {2 BUFx2 3 BUFx3 4 BUFx4 5 BUFx5 6 BUFx6f 8 BUFx8 10 BUFx10 12 BUFx12 16 BUFx16f 24 BUFx24}
    set inverter_drives {2 INVx2 3 INVx3 4 INVx4 5 INVx5 6 INVx6 8 INVx8 11 INVx11 13 INVx13}
    foreach name [slew_violations] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if { $pin == "" } {
        puts "eco: slew at the port $name left"
        continue
      }
      if { [get_property $pin direction] != "output" } {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      if { [regexp {^BUFx(\d+)f?_(ASAP7_75t_[A-Z]+)$} $cell -> drive suffix] } {
        set drives $buffer_drives
      } elseif { [regexp {^INVx(\d+)_(ASAP7_75t_[A-Z]+)$} $cell -> drive suffix] } {
        set drives $inverter_drives
      } else {
        puts "eco: slew at $name left, [get_full_name $inst] is a $cell"
        continue
      }
      set stronger ""
      dict for {size base} $drives {
        if { $size >= 2 * $drive } {
          set stronger ${base}_$suffix
          break
        }
      }
      if { $stronger == "" } {
        puts "eco: slew at $name left, [get_full_name $inst] is the strongest $cell"
        continue
      }
      puts "eco: [get_full_name $inst] from $cell to $stronger"
      replace_cell $inst [get_lib_cells */$stronger]
    }
  }

  # legalization of new and resized cells
  # Every other cell is locked, so that its wiring stands.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] && [dict get $placed $name] \
      == [list [$inst getLocation] [[$inst getMaster] getWidth]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  puts "eco: [expr { [llength [[ord::get_db_block] getInsts]] - $cells }] cells added, \
[llength [changed_nets $reference]] nets changed in all"
  report_step "after, $::env(CORNERS) $::env(EOS_ECO_MODE)"
  write_db $::env(EOS_ECO_OUTPUT)
  exit
}

# rerouting
# The router keeps every net that still has its wires in its first passes,
# so only the nets whose wires are taken off here are routed again.
if { $step == "route" } {
  read_db $::env(EOS_ECO_INPUT)
  set reference [read_reference]
  set changed [changed_nets $reference]
  foreach net $changed {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires taken off [llength $changed] nets"

  # scan-enable nets
  # The top's repair route stopped three times on DRT-1231, each time at
  # the SE pin of an SDFHx1 whose net and neighbours the repair had not
  # changed. SE pins are 2.8% of the top's signal pins, so three of three
  # is no chance. With EOS_ECO_REROUTE_SCAN_ENABLE = 1, every net on a scan
  # flop's SE pin is routed again, from the access points of this run.
  if { [env_var_equals EOS_ECO_REROUTE_SCAN_ENABLE 1] } {
    take_off_scan_enable_nets
  }

  # pins without access
  # The router can stop with DRT-1231 on a pin of a net that the repair
  # did not touch, when a new neighbour has taken its access points. The
  # make step then lists each such pin, and its net is routed again too.
  set access_file $::env(RESULTS_DIR)/${eco_round}_access_pins.txt
  if { [file exists $access_file] } {
    set block [ord::get_db_block]
    set stream [open $access_file]
    foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if { $inst == "NULL" } {
        puts "eco: no instance for the listed pin $name, which a later repair removed"
        continue
      }
      set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires taken off [$net getName] for the pin $name"
    }
    close $stream
  }

  set report $::env(REPORTS_DIR)/${eco_round}_drc.rpt
  file delete $report
  # The route of the top's third repair was still at 19 violations in its
  # 43rd pass, each pass slower than the last. EOS_ECO_END_ITER ends the
  # router earlier, and the violations that it leaves go to a repair of
  # their own on the database written below.
  set route_args {}
  if { [info exists ::env(EOS_ECO_END_ITER)] } {
    lappend route_args -droute_end_iter $::env(EOS_ECO_END_ITER)
  }
  detailed_route -output_drc $report -verbose 1 {*}$route_args
  set stream [open $report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "eco: $violations routing violations"
  if { $violations > 0 } {
    # kept for a repair of the last violations, never taken as the route
    write_db $::env(RESULTS_DIR)/${eco_round}_violations.odb
    error "ECO routing left $violations violations"
  }
  if { ![design_is_routed -verbose] } {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$eco_round.odb
  exit
}

# last violations
# A route that ended with violations left its database and DRC report.
# Every signal net on a standard cell within EOS_ECO_HALO um of a
# violation, and every net that the report names, is routed again, so
# that the router has room around it. A hardened block's pins are left
# out, or every net of a lane next to a violation would be taken.
if { $step == "violations" } {
  read_db $::env(RESULTS_DIR)/${eco_round}_violations.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr { [info exists ::env(EOS_ECO_HALO)] ? $::env(EOS_ECO_HALO) : 1.0 }]

  set stream [open $::env(REPORTS_DIR)/${eco_round}_drc.rpt]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline -line \
      {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr { round(($x0 - $halo) * $dbu) }] [expr { round(($y0 - $halo) * $dbu) }] \
      [expr { round(($x1 + $halo) * $dbu) }] [expr { round(($y1 + $halo) * $dbu) }]]
    puts "eco: violation at ($x0, $y0) - ($x1, $y1)"
  }
  if { [llength $boxes] == 0 } {
    error "no violation read from ${eco_round}_drc.rpt"
  }

  # nets near a violation, by their instances' pins
  set nets [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set inst_box [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { [$inst_box xMax] < $x0 || [$inst_box xMin] > $x1 || [$inst_box yMax] < $y0 || [$inst_box yMin] > $y1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  # Nets on a hardened block's pins or on the top's ports near a violation
  # are taken too. The last violation of repair route 5 stayed through all
  # 64 passes of this step, with only its own net routed again, a short
  # between a line chain's last wire and lane 1's pin shapes in the strip
  # west of the lanes, where no standard cell stands and the wires beside
  # it are those of the lane's other line pins.
  set pin_halo [expr { round(([info exists ::env(EOS_ECO_PIN_HALO)] ? $::env(EOS_ECO_PIN_HALO) : 10.0) * $dbu) }]
  set pin_nets 0
  set terms [$block getBTerms]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend terms {*}[$inst getITerms]
    }
  }
  foreach term $terms {
    set net [$term getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]] } {
      continue
    }
    set term_box [$term getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { [$term_box xMax] < $x0 - $pin_halo || [$term_box xMin] > $x1 + $pin_halo
           || [$term_box yMax] < $y0 - $pin_halo || [$term_box yMin] > $y1 + $pin_halo } {
        continue
      }
      dict set nets [$net getName] $net
      incr pin_nets
      break
    }
  }
  puts "eco: $pin_nets nets on block pins or ports near a violation"

  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "no net $name from ${eco_round}_drc.rpt"
    }
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: wires taken off [dict size $nets] nets near [llength $boxes] violation shapes"

  # Its first runs stopped on DRT-1231 in the first pass, each at the SE
  # pin of a scan flop far from every violation (g_writer[2]
  # slot_address[55], u_read early_min[81], u_read ring[5][67]), as the
  # route step did before it routed those nets again.
  if { [env_var_equals EOS_ECO_REROUTE_SCAN_ENABLE 1] } {
    take_off_scan_enable_nets
  }

  # pins without access, as in the route step
  set access_file $::env(RESULTS_DIR)/${eco_round}_violations_access_pins.txt
  if { [file exists $access_file] } {
    set stream [open $access_file]
    foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if { $inst == "NULL" } {
        puts "eco: no instance for the listed pin $name, which a later repair removed"
        continue
      }
      set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires taken off [$net getName] for the pin $name"
    }
    close $stream
  }

  set report $::env(REPORTS_DIR)/${eco_round}_violations_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set stream [open $report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "eco: $violations routing violations"
  if { $violations > 0 } {
    write_db $::env(RESULTS_DIR)/${eco_round}_violations_2.odb
    error "the last violations' route left $violations violations"
  }
  if { ![design_is_routed -verbose] } {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/$eco_round.odb
  exit
}

error "unknown ECO step $step"
