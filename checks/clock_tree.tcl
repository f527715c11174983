# usage, one level:  EOS_ODB=level.odb [EOS_SPEF=level.spef] openroad -no_init -exit checks/clock_tree.tcl
# usage, flat:       EOS_TOP=eos_top EOS_VERILOG="top.v lane.v" EOS_SPEF="top.spef g_lane[0].u_lane=lane.spef ..." \
#                    openroad -no_init -exit checks/clock_tree.tcl
# A level read from its database without EOS_SPEF gets wires estimated
# from placement. EOS_CORNER picks the slow (default) or fast corner.
set insertion_limit {core_clk 595.0 rx_clk 350.0}
set partition_skew_limit {core_clk 80.0 rx_clk 80.0}
set hierarchy_skew_limit 100.0
set partition_cell eos_lane

proc verdict {result figure} {
  puts "CHECK clock_tree $result $figure"
  exit [expr {$result ne "PASS"}]
}

# The clocks are defined here on the clock ports, each driven by the
# specification's port driver, and without the design's derates: the
# figures are those of the tree at one corner, and OCV is a matter of the
# timing checks. Scan is held off, so the top's clock muxes pass the
# functional clocks.
proc define_clocks {} {
  foreach port [get_ports -quiet {scan_mode scan_en}] {
    set_case_analysis 0 $port
  }
  set clocks {}
  foreach port [get_ports *clk*] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name eq "scan_clk"} {
      continue
    }
    create_clock -name $name -period 1000 $port
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port
    lappend clocks $name
  }
  if {![llength $clocks]} {
    error "no clock port"
  }
  set_propagated_clock [all_clocks]
  return $clocks
}

# Rising-edge latency at one pin, min and max, from the clock's source.
proc latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side $time [dict get $found $side]] : $time}]
    }
    $paths finish
  }
  return $found
}

if {[catch {
  set corner [expr {[info exists ::env(EOS_CORNER)] ? $::env(EOS_CORNER) : "slow"}]
  set corner_tag [dict get {slow SS fast FF} $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  suppress_message STA 1111
  suppress_message STA 1212
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
  foreach lib [glob -nocomplain $lib_dir/fakeram*.lib $::env(FLOW_HOME)/platforms/asap7/lib/fakeram*.lib] {
    read_liberty $lib
  }

  if {[info exists ::env(EOS_ODB)]} {
    read_db $::env(EOS_ODB)
    set clocks [define_clocks]
    if {[info exists ::env(EOS_SPEF)]} {
      read_spef $::env(EOS_SPEF)
    } else {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
    }
  } else {
    # OpenROAD links only with a technology, and the hierarchy is kept so
    # that each lane's parasitics can be read by instance.
    set platform $::env(FLOW_HOME)/platforms/asap7
    suppress_message ODB 227
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
      read_lef $lef
    }
    foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} {
      read_lef $platform/lef/$sram.lef
    }
    foreach file $::env(EOS_VERILOG) {
      read_verilog $file
    }
    link_design -hier $::env(EOS_TOP)
    set clocks [define_clocks]
    foreach item $::env(EOS_SPEF) {
      if {[regexp {^(.*)=(.*)$} $item -> path file]} {
        read_spef -path $path $file
      } else {
        read_spef $item
      }
    }
  }

  # partitions of a flat design
  set design [get_name [sta::top_instance]]
  set partitions {}
  # The hierarchical link gives each copy of the partition its own module
  # name (eos_lane, eos_lane_g_lane[1].u_lane and so on); read from a
  # database, a partition is a macro under its own name.
  foreach cell [get_cells *] {
    if {[string match ${partition_cell}* [get_property $cell ref_name]]} {
      lappend partitions [get_full_name $cell]
    }
  }

  # Sinks are the clock pins of registers and macros. Clock gates are
  # nodes of the tree, not sinks.
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set clock [get_full_name $clock]
      set times [latency $pin $clock]
      if {![dict exists $times max]} {
        error "no propagated arrival of $clock at [get_full_name $pin]"
      }
      set name [get_full_name $pin]
      set group $design
      foreach partition $partitions {
        if {[string first "$partition/" $name] == 0} {
          set group $partition
        }
      }
      set family [regsub {[0-9]+$} $clock {}]
      dict lappend sinks $family [list $clock $group [dict get $times min] [dict get $times max] $name]
    }
  }

  # An rx tree's insertion counts from the partition's clock pin, which
  # the top's last clock buffer drives.
  set pin_latency [dict create]
  foreach partition $partitions {
    foreach port [get_pins -quiet "$partition/rx_clk*"] {
      set driver [get_pins -quiet -leaf -of_objects [get_nets -of_objects $port] -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "[get_full_name $port] has no single driver"
      }
      foreach clock [get_property $driver clocks] {
        set times [latency $driver [get_full_name $clock]]
        dict set pin_latency [get_full_name $clock] $partition [dict get $times max]
      }
    }
  }
} message]} {
  puts "clock_tree: $message"
  verdict FAIL "not measured"
}

if {![dict size $sinks]} {
  verdict FAIL "no clock reaches a register"
}

set misses {}
set summary {}
dict for {family entries} $sinks {
  if {![dict exists $insertion_limit $family]} {
    lappend misses "$family has no target"
    continue
  }

  # by clock and partition, then across the hierarchy
  set groups [dict create]
  foreach entry $entries {
    lassign $entry clock group early late name
    dict lappend groups [list $clock $group] $entry
  }
  set largest_insertion 0.0
  set largest_skew 0.0
  dict for {key members} $groups {
    lassign $key clock group
    set earliest [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set latest [tcl::mathfunc::max {*}[lmap member $members {lindex $member 3}]]
    set skew [expr {$latest - $earliest}]
    set insertion $latest
    if {$family eq "rx_clk" && [dict exists $pin_latency $clock $group]} {
      set insertion [expr {$latest - [dict get $pin_latency $clock $group]}]
    }
    puts [format "clock_tree: %-9s %-18s %6d sinks, latency %6.1f to %6.1f ps, insertion %6.1f ps, skew %6.1f ps (%s)" \
      $clock $group [llength $members] $earliest $latest $insertion $skew $corner]
    set largest_insertion [expr {max($largest_insertion, $insertion)}]
    set largest_skew [expr {max($largest_skew, $skew)}]
    if {$insertion > [dict get $insertion_limit $family]} {
      lappend misses [format "%s insertion %.1f ps in %s" $clock $insertion $group]
    }

    # The top's own registers are held only to the limit across the
    # hierarchy.
    set skew_limit [dict get $partition_skew_limit $family]
    if {$design ne $partition_cell && $group eq $design} {
      set skew_limit $hierarchy_skew_limit
    }
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew %.1f ps in %s (limit %.0f)" $clock $skew $group $skew_limit]
    }
  }

  # Across the hierarchy only core_clk spans levels.
  if {$family eq "core_clk" && [llength $partitions]} {
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 3}]]
    set skew [expr {$latest - $earliest}]
    puts [format "clock_tree: core_clk across the hierarchy, skew %.1f ps" $skew]
    if {$skew > $hierarchy_skew_limit} {
      lappend misses [format "core_clk skew %.1f ps across the hierarchy" $skew]
    }
  }
  lappend summary [format "%s insertion %.1f ps (limit %.0f) skew %.1f ps (limit %.0f)" $family \
    $largest_insertion [dict get $insertion_limit $family] $largest_skew [dict get $partition_skew_limit $family]]
}

foreach miss $misses {
  puts "clock_tree: miss: $miss"
}
verdict [expr {[llength $misses] ? "FAIL" : "PASS"}] "$corner, [join $summary {, }]"
