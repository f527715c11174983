# usage: EOS_TOP=eos_top EOS_VERILOG="top.v lane.v" EOS_SPEF="top.spef g_lane[0].u_lane=lane.spef ..." \
#        EOS_SDC=flow/eos_top.func.sdc EOS_CORNER=slow openroad -no_init -exit checks/flat_timing.tcl
# The annotation report and the worst paths go to EOS_REPORT_DIR, by
# default beside the first netlist.
set vt_list {LVT RVT SLVT}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

proc verdict {result figure} {
  puts "CHECK flat_timing $result $figure"
  exit [expr {$result ne "PASS"}]
}

proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

set misses {}
set mode unknown
set corner unknown
if {[catch {
  set corner [expr {[info exists ::env(EOS_CORNER)] ? $::env(EOS_CORNER) : "slow"}]
  set corner_tag [dict get {slow SS fast FF} $corner]
  set mode [lindex [split [file tail $::env(EOS_SDC)] .] end-1]
  set platform $::env(FLOW_HOME)/platforms/asap7
  set threads [expr {[info exists ::env(EOS_THREADS)] ? $::env(EOS_THREADS) : 4}]
  set_thread_count $threads

  # libraries as the flow's corner lists them
  suppress_message STA 1111
  suppress_message STA 1212
  foreach vt $vt_list {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner_tag}_nldm_${date}.lib$suffix
    }
  }
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }

  # OpenROAD links only with a technology. The SRAMs' abstracts make them
  # macros, which the SDC's clock arrival leaves out. The lane has none,
  # and the hierarchy is kept so that its parasitics can be read by
  # instance.
  suppress_message ODB 227
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }

  foreach file $::env(EOS_VERILOG) {
    read_verilog $file
  }
  link_design -hier $::env(EOS_TOP)

  # parasitics, one file per level and per lane instance
  set started [clock seconds]
  foreach item $::env(EOS_SPEF) {
    set path ""
    set file $item
    regexp {^(.*)=(.*)$} $item -> path file
    if {![file readable $file]} {
      puts "flat_timing: no parasitics [expr {$path eq {} ? {of the top} : "of $path"}] in $file"
      lappend misses "[expr {$path eq {} ? {top} : $path}] SPEF missing"
      continue
    }
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
  puts "flat_timing: parasitics read in [expr {[clock seconds] - $started}] s"

  # The port budgets count from the mean arrival of the built tree.
  set ::clock_tree_built 1
  read_sdc $::env(EOS_SDC)
  if {![llength [all_clocks]]} {
    error "no clock defined by $::env(EOS_SDC)"
  }
  set_propagated_clock [all_clocks]

  # the lanes' own exceptions
  # The top's constraints see each lane as a block, so in the flat design
  # the lane's crossings and elastic buffer words lack the exceptions that
  # the lane's functional constraints give them: every path from another
  # clock into the first stage of a synchronizer (a plain flop named
  # first) is bounded to 700 ps without a hold check, and so is every
  # path from a buffer word to core_clk. They are applied here to each
  # lane in the functional mode; the lane's shift constraints have none.
  if {$mode eq "func"} {
    # The hierarchical link gives each copy of the lane its own module
    # name (eos_lane, eos_lane_g_lane[1].u_lane and so on), so the lanes
    # are the top's hierarchical cells whose module name begins so.
    set lanes {}
    foreach cell [get_cells *] {
      if {[get_property $cell is_hierarchical] && [string match eos_lane* [get_property $cell ref_name]]} {
        lappend lanes [get_full_name $cell]
      }
    }
    if {![llength $lanes]} {
      error "no lane instance for the lanes' exceptions"
    }
    set stages 0
    set words 0
    set storage [dict create]
    foreach cell [get_cells -hierarchical *] {
      set name [get_full_name $cell]
      set owner ""
      foreach lane $lanes {
        if {[string first "$lane/" $name] == 0} {
          set owner $lane
        }
      }
      if {$owner eq ""} {
        continue
      }
      if {[string first "$owner/u_buffer_write/storage" $name] == 0} {
        dict lappend storage $owner $cell
        continue
      }
      if {![string match {*/first$_*} $name] || ![string match DFFHQN* [get_property $cell ref_name]]} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set own [get_property $clock_pin clocks]
      if {[llength $own] != 1} {
        error "$name has [llength $own] clocks"
      }
      set others {}
      foreach clock [all_clocks] {
        if {[get_full_name $clock] ne [get_full_name $own]} {
          lappend others $clock
        }
      }
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set_max_delay 700 -ignore_clock_latency -from $others -to $data
      set_false_path -hold -from $others -to $data
      incr stages
    }
    foreach lane $lanes {
      if {![dict exists $storage $lane]} {
        error "no buffer words in $lane"
      }
      set cells [dict get $storage $lane]
      set_max_delay 700 -ignore_clock_latency -from $cells -to [get_clocks core_clk]
      set_false_path -hold -from $cells -to [get_clocks core_clk]
      incr words [llength $cells]
    }
    if {!$stages} {
      error "no synchronizer stage in the lanes"
    }
    puts "flat_timing: the lanes' exceptions on $stages synchronizer stages and $words buffer word cells"
  }
} message]} {
  puts "flat_timing: $message"
  verdict FAIL "$mode $corner not measured"
}

# annotation
# Drivers with no load, such as unread inputs and the tree's dummy loads,
# carry no parasitics and are not counted.
proc loaded {name} {
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    return 1
  }
  set vertex [lindex [$driver vertices] 0]
  if {$vertex eq "NULL" || $vertex eq ""} {
    return 0
  }
  set edges [$vertex out_edge_iterator]
  set loads 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  return $loads
}

set summary {}
if {[catch {
  set report_dir [expr {[info exists ::env(EOS_REPORT_DIR)] ? $::env(EOS_REPORT_DIR) : [file dirname [lindex $::env(EOS_VERILOG) 0]]}]
  set report [file join $report_dir flat_timing.$mode.$corner]
  report_parasitic_annotation -report_unannotated > $report.annotation
  set annotation [split [read [open $report.annotation]] \n]
  if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
    lappend misses "annotation report not read"
  }
  set unannotated 0
  set unloaded 0
  foreach line $annotation {
    if {[regexp {^ (\S+)$} $line -> name]} {
      if {[loaded $name]} {
        incr unannotated
      } else {
        incr unloaded
      }
    }
  }
  puts "flat_timing: $unannotated loaded drivers without parasitics, $unloaded without load (listed in $report.annotation)"
  if {$unannotated} {
    lappend misses "$unannotated drivers unannotated"
  }

  # slack, with the worst path of each kind in the log and every group's in the reports
  foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
      lappend misses "no $name check"
      continue
    }
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    puts [format "flat_timing: %s %s %s: worst %s ps, TNS %s ps, %d failing endpoints" \
      $mode $corner $name [ps $worst] [ps $total] $failing]
    report_checks -path_delay $side -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report.$name.rpt
    set paths [read [open $report.$name.rpt]]
    set second [string first "Startpoint:" $paths [expr {[string first "Startpoint:" $paths] + 1}]]
    puts [string trimright [string range $paths 0 [expr {$second < 0 ? "end" : $second - 1}]]]
    lappend summary "$name [ps $worst] ps ($failing failing, TNS [ps $total] ps)"
    if {$worst < 0} {
      lappend misses "$name fails"
    }
  }
} message]} {
  puts "flat_timing: $message"
  verdict FAIL "$mode $corner not measured"
}

foreach miss $misses {
  puts "flat_timing: miss: $miss"
}
if {[llength $misses]} {
  verdict FAIL "$mode $corner, [join $summary {, }], [join $misses {, }]"
}
verdict PASS "$mode $corner, [join $summary {, }], every driver annotated"
