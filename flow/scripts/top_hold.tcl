# hold on the global route, by delay at the endpoint
# At global route 7 the stock hold repair stalled for an hour on a few
# endpoints whose new buffers changed nothing, and the top's detailed
# route then had to be repaired and routed again for hold, which at the
# top costs nearly a whole detailed route. This step repairs hold before
# the detailed route, in a bounded number of rounds, by putting a chain of
# buffers in front of each failing endpoint: scan-in pins fed straight by
# the neighbouring flop, and in shift mode the scan ports, whose budgets
# count from the core tree's mean arrival while the rx chains end some
# 500 ps ahead of it. A chain is only as long as the endpoint's setup
# slack allows in both modes, so the step cannot trade hold for setup.
#
# EOS_HOLD_MODE is func or shift. The func session runs first and leaves
# the functional setup slack of every endpoint near its limit in a table
# that the shift session reads. Both corners are loaded in each session:
# there is no generated clock in either mode, so no latency is mixed.
source $::env(SCRIPTS_DIR)/load.tcl

set mode $::env(EOS_HOLD_MODE)
set margin $::env(HOLD_SLACK_MARGIN)
set table $::env(RESULTS_DIR)/5_1_hold_func_setup.txt
set buffer_cell BUFx2_ASAP7_75t_R
# A chain buffer's delay, for sizing a chain before it is timed: at least
# what it gives at the fast corner, and at most what it costs at the slow
# one, both with a neighbour's pin as its load.
set fast_delay 9.0
set slow_delay 26.0
set setup_reserve 30.0
set rounds 4

# The kit's clock gates time CLK to GCLK only under a condition on ENA and
# SE. With SE held at 1 in shift mode, OpenSTA then passes no edge through
# the gate and every register behind it goes untimed. The gates are read
# from run-time copies without the condition, as sign-off reads them.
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

read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
if { $mode == "shift" } {
  read_sdc $::env(EOS_SHIFT_SDC)
} else {
  read_sdc $::env(EOS_FUNC_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# line inputs' hold
# As in the tree stage (top_post_cts.tcl): with the lane as a view, no
# register of the top marks the rx clocks' mean, so the line inputs' hold
# counts from the clock's edge at the port. This step leaves it to the
# routed repair (routed_eco.tcl), which chains buffers in front of the
# lanes' pins.
if { $mode == "func" } {
  foreach lane {0 1 2 3} {
    set_false_path -hold -from [get_ports "rx_data${lane}\[*\] rx_fs$lane"]
  }
}
estimate_parasitics -global_routing

# endpoints below the margin, worst first, as {pin slack}
# Times are in the libraries' unit, ps.
proc hold_failures {margin} {
  set failures {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    lappend failures [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $failures
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack > 1e6 } {
    return 1e9
  }
  return $slack
}

# the functional setup slack of the other mode, from the func session
set other_setup [dict create]
if { $mode == "shift" } {
  set stream [open $table]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 2 } {
      dict set other_setup [lindex $line 0] [lindex $line 1]
    }
  }
  close $stream
}

proc report_hold {label margin} {
  set failures [hold_failures $margin]
  set worst [expr {[llength $failures] ? [lindex $failures 0 1] : "none"}]
  puts "hold ($::mode, $label): [llength $failures] endpoints under $margin ps, worst $worst ps"
  report_worst_slack -min
  report_worst_slack -max
  return $failures
}

# where a chain for this endpoint goes: at the pin, or at a port's pin
proc pin_location {pin} {
  set block [ord::get_db_block]
  if { [$pin is_top_level_port] } {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# A chain of buffers between the endpoint and its net, made in the
# database (insert_buffer needs the detailed placer set up, and crashed
# without it). An output port keeps its net, as buffer_ports leaves it:
# the chain goes between the net's driver and the port. The port-to-lane
# nets are dont_touch, so that repair keeps its buffers off them; a chain
# on one takes the same setting, and the detailed placer puts its buffers
# beside the endpoint.
proc insert_chain {pin count location prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::buffer_cell]
  lassign $location x y
  if { [$pin is_top_level_port] } {
    set bterm [$block findBTerm [get_full_name $pin]]
    set net [$bterm getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "[get_full_name $pin] has no driver"
    }
    set moved $driver
  } else {
    set moved [sta::sta_to_db_pin $pin]
    set net [$moved getNet]
  }
  set dont_touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  set chain {}
  for {set i 0} {$i < $count} {incr i} {
    set buffer [odb::dbInst_create $block $master "${prefix}_$i"]
    set link [odb::dbNet_create $block "${prefix}_net_$i"]
    lappend chain $buffer $link
  }
  if { [$pin is_top_level_port] } {
    # driver -> first link -> ... -> last buffer -> port net
    $moved disconnect
    $moved connect [lindex $chain 1]
    for {set i 0} {$i < $count} {incr i} {
      set buffer [lindex $chain [expr {2 * $i}]]
      set input [lindex $chain [expr {2 * $i + 1}]]
      set output [expr {$i + 1 < $count ? [lindex $chain [expr {2 * $i + 3}]] : $net}]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
    }
  } else {
    # net -> first buffer -> first link -> ... -> last link -> endpoint
    $moved disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [lindex $chain [expr {2 * $i}]]
      set input [expr {$i == 0 ? $net : [lindex $chain [expr {2 * $i - 1}]]}]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect [lindex $chain [expr {2 * $i + 1}]]
    }
    $moved connect [lindex $chain end]
  }
  $net setDoNotTouch $dont_touch
  foreach {buffer link} $chain {
    $link setDoNotTouch $dont_touch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

set block [ord::get_db_block]
set added 0
set refused {}
set failures [report_hold "before" $margin]
report_checks -path_delay min -format end -group_path_count 20
for {set round 1} {$round <= $rounds && [llength $failures]} {incr round} {
  global_route -start_incremental
  set inserted 0
  foreach failure $failures {
    lassign $failure pin slack
    set name [get_full_name $pin]
    set room [setup_slack $pin]
    if { [dict exists $other_setup $name] } {
      set room [expr {min($room, [dict get $other_setup $name])}]
    }
    set wanted [expr {int(ceil(($margin - $slack) / $fast_delay))}]
    set allowed [expr {int(floor(($room - $setup_reserve) / $slow_delay))}]
    set count [expr {min($wanted, $allowed)}]
    if { $count < 1 } {
      lappend refused [list $name [format %.1f $slack] [format %.1f $room]]
      continue
    }
    set location [pin_location $pin]
    insert_chain $pin $count $location hold_${mode}_${round}_$inserted
    incr added $count
    incr inserted
  }
  puts "hold ($mode, round $round): chains in front of $inserted endpoints, $added buffers in all"
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { !$inserted } {
    break
  }
  set failures [report_hold "round $round" $margin]
}
check_placement -verbose
foreach entry [lsort -unique -index 0 $refused] {
  puts "hold ($mode): left $entry"
}
report_hold "after" $margin
report_checks -path_delay min -format end -group_path_count 20
report_tns

# the functional setup slack of endpoints near their limit, for the shift session
if { $mode == "func" } {
  set stream [open $table w]
  foreach path [find_timing_paths -path_delay max -slack_max 500 \
      -group_path_count 1000000 -endpoint_path_count 1] {
    puts $stream [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $stream
}
write_db $::env(RESULTS_DIR)/5_1_grt.odb
