# SRAM clock pins onto the register tree
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry sram sram_pin register register_pin
  set net [[[$block findInst $register] findITerm $register_pin] getNet]
  [[$block findInst $sram] findITerm $sram_pin] connect $net
  puts "$sram on [$net getName]"
}

source /opt/signoff/sdc.tcl

# lanes' view
# Each lane's registers are taken to sit midway between the earliest and
# the latest register of its view.
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *eos_lane_slow.lib $file]} {
    set channel [open $file]
    set view [read $channel]
    close $channel
  }
}
regexp {pin\("core_clk"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} $view -> earliest latest
set lane_mean [expr {($earliest + $latest) / 2}]
proc lane_pin_arrival {pin} {
  sta::worst_slack_cmd max
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]
  return [expr {[dict get $corners slow] * 1e12}]
}

# delay chains cut back
# The builder balances each lane's pin by the latest register in the
# lane's view and then delays every top branch to match, so that the
# chains in front of the root gates and the ungated registers share a
# common part that only adds insertion. That part is removed, as far as
# the latest lane's registers stay within 50 ps of the top's mean, half
# the skew allowed across the hierarchy.
proc delay_chain {iterm} {
  set chain {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $chain
    }
    if {[string match *delaybuf* [[$driver getInst] getName]]} {
      lappend chain [$driver getInst]
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc remove_clock_buffer {inst} {
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  foreach iterm [$downstream getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
}

set block [ord::get_db_block]
set chains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend chains [delay_chain [$inst findITerm CLK]]
  } elseif {[string match clkbuf_regs_* [$inst getName]]} {
    lappend chains [delay_chain [$inst findITerm A]]
  }
}
set shortest [tcl::mathfunc::min {*}[lmap chain $chains {llength $chain}]]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set top_mean [mean_clock_arrival core_clk slow]
set lane_latest 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == eos_lane"] -filter "name == core_clk"] {
  set lane_latest [expr {max($lane_latest, [lane_pin_arrival $pin] + $lane_mean)}]
}
set longest [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $chains] 0]
set step [expr {([lane_pin_arrival [get_pins [[lindex $longest 0] getName]/Y]] - [lane_pin_arrival [get_pins [[lindex $longest end] getName]/A]]) / [llength $longest]}]
set cut [expr {min($shortest, max(0, int(($top_mean - $lane_latest + 50) / $step)))}]
puts [format "delay chains of %s buffers, %.1f ps each, top mean %.1f ps, latest lane %.1f ps: %d cut" \
  [lmap chain $chains {llength $chain}] $step $top_mean $lane_latest $cut]
foreach chain $chains {
  foreach inst [lrange $chain 0 [expr {$cut - 1}]] {
    remove_clock_buffer $inst
  }
}
estimate_parasitics -placement

# port budgets from the built tree
# The SDC sets each port's delay against the mean arrival of its clock,
# which is only known now. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(EOS_SDC)
set_propagated_clock [all_clocks]

# line inputs' hold
# The lane is a view here, as it is in sign-off's timing of the top, so no
# register of the top marks an rx clock's mean and the inputs' minimum
# counts from the clock's edge at the port, while the lane's view asks for
# the data some 60 ps after the clock reaches its pin. Repair chased that
# hold on the port nets, which are dont_touch, and kept adding buffers
# elsewhere. This stage times these inputs' setup only, and the routed
# repair (routed_eco.tcl) puts a chain of buffers in front of each lane pin.
foreach lane {0 1 2 3} {
  set_false_path -hold -from [get_ports "rx_data${lane}\[*\] rx_fs$lane"]
}
estimate_parasitics -placement

# lanes level with the top's registers
# A lane whose registers are still ahead of the top's mean at the slow
# corner gets buffers in front of its pin.
set target [expr {[mean_clock_arrival core_clk slow] - $lane_mean}]
puts [format "lane pins: lane mean %.1f ps, pin target %.1f ps" $lane_mean $target]

# insert_buffer crashed on these pins (makeNewInstName), so the buffers
# are made in the database.
proc delay_buffer {iterm name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set upstream [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x + 1000}] $y
  $buffer setPlacementStatus PLACED
}

# One buffer a lane a round, until the pin is within half a buffer of the
# target.
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "eos_lane"} {
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane
    dict set lane_pins $lane [list [$inst findITerm core_clk] [get_pins "[$inst getName]/core_clk"] 0]
  }
}
for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {lane pin} $lane_pins {
    lassign $pin iterm sta_pin count
    set arrival [lane_pin_arrival $sta_pin]
    if {$round == 0} {
      puts [format "lane %d: pin at %.1f ps" $lane $arrival]
    }
    if {$target - $arrival > 6} {
      delay_buffer $iterm "lane${lane}_clock_delay$count"
      dict set lane_pins $lane [list $iterm $sta_pin [incr count]]
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
dict for {lane pin} $lane_pins {
  puts [format "lane %d: %d delay buffers, pin at %.1f ps" $lane [lindex $pin 2] [lane_pin_arrival [lindex $pin 1]]]
}

# SRAM clock pins level with their registers
# On the leaf net of the nearest register, an SRAM's clock pin (25 fF,
# some way from the leaf's registers) arrived up to 110 ps after them, so
# that every SRAM input missed hold and repair at global route stalled on
# them. Each SRAM clock pin now gets a buffer of its own beside the pin,
# fed from the net one level above its leaf, or two levels above where
# that comes nearer. The target is 15 ps ahead of the mean of the leaf's
# registers, which helps the SRAM outputs' setup and its inputs' hold.
proc clock_pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set corners [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk]
  return [expr {[dict get $corners $corner] * 1e12}]
}

proc leaf_mean {net_name corner} {
  set times {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lappend times [clock_pin_arrival $pin $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the net that feeds the buffer driving this net, or "" at the top of the tree
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set block [ord::get_db_block]
set sram_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set sram_buffers {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry sram sram_pin
  set iterm [[$block findInst $sram] findITerm $sram_pin]
  set leaf [$iterm getNet]
  set parent [parent_net $leaf]
  set grandparent [expr {$parent eq "" ? "" : [parent_net $parent]}]
  set name "sram_clock_buffer$index"
  set buffer [odb::dbInst_create $block $sram_master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $sram [dict create buffer $buffer leaf [$leaf getName] \
    options [lmap option [list $leaf $parent $grandparent] {expr {$option eq "" ? "" : [$option getName]}}] \
    pin [get_pins "$sram/$sram_pin"] arrivals {}]
  incr index
}
# Each option is tried for every SRAM at once, and each SRAM keeps the one
# nearest its target at the slow corner.
foreach option {0 1 2} {
  dict for {sram entry} $sram_buffers {
    set net_name [lindex [dict get $entry options] $option]
    set input [[dict get $entry buffer] findITerm A]
    if {$net_name ne ""} {
      $input disconnect
      $input connect [$block findNet $net_name]
    }
  }
  estimate_parasitics -placement
  dict for {sram entry} $sram_buffers {
    set net_name [lindex [dict get $entry options] $option]
    set arrival [expr {$net_name eq "" ? 1e9 : [clock_pin_arrival [dict get $entry pin] slow]}]
    dict set sram_buffers $sram arrivals [concat [dict get $entry arrivals] $arrival]
  }
}
dict for {sram entry} $sram_buffers {
  set target [expr {[leaf_mean [dict get $entry leaf] slow] - 15}]
  set arrivals [dict get $entry arrivals]
  set best 0
  for {set option 1} {$option < 3} {incr option} {
    if {abs([lindex $arrivals $option] - $target) < abs([lindex $arrivals $best] - $target)} {
      set best $option
    }
  }
  set input [[dict get $entry buffer] findITerm A]
  $input disconnect
  $input connect [$block findNet [lindex [dict get $entry options] $best]]
  dict set sram_buffers $sram target $target
  puts [format "%s: target %.1f ps, leaf %s, options %s ps, level %d" $sram $target [dict get $entry leaf] \
    [lmap time $arrivals {format %.1f $time}] $best]
}
estimate_parasitics -placement
dict for {sram entry} $sram_buffers {
  puts [format "%s: clock at %.1f ps slow, %.1f ps fast, target %.1f ps slow" $sram \
    [clock_pin_arrival [dict get $entry pin] slow] [clock_pin_arrival [dict get $entry pin] fast] [dict get $entry target]]
}
detailed_placement
estimate_parasitics -placement
source $::env(EOS_SCRIPTS)/top_clock_report.tcl

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
