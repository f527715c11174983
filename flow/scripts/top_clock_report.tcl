# clock insertion by branch
# Each register is counted under the cell that starts its branch (the
# scan clock mux or a root gate), found by walking up through the tree's
# buffers. Times are each register's active edge, midway between early and
# late, as the port budgets take them.
source /opt/signoff/sdc.tcl

proc clock_branch {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
}

proc report_clock_insertion {} {
  set branches [dict create]
  set lane_pins {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet]]
      dict for {corner time} $corners {
        dict lappend branches "$corner $clock $branch" [expr {$time * 1e12}]
      }
    }
  }
  set macros [concat [get_cells -hierarchical -filter "ref_name == eos_lane"] [get_cells -hierarchical -filter "ref_name =~ fakeram*"]]
  foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp {(core_clk|rx_clk|/clk)$} $name]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      set branch [clock_branch [[sta::sta_to_db_pin $pin] getNet]]
      dict for {corner time} $corners {
        dict lappend branches "$corner $clock $branch pin $name" [expr {$time * 1e12}]
      }
    }
  }
  puts "clock insertion (ps): corner, clock, branch, count, mean, min, max, spread"
  foreach key [lsort [dict keys $branches]] {
    set values [dict get $branches $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "INSERTION %-70s %6d %7.1f %7.1f %7.1f %6.1f" $key [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]]
  }
}

report_clock_insertion
