source $::env(SCRIPTS_DIR)/load.tcl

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
    lappend pins [$bterm getName]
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

proc read_reference {} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(RESULTS_DIR)/5_3_fillcell.odb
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

set step $::env(EOS_ECO_STEP)

# extraction
# The extractor rewrites the wires that it reads, without the router's
# patches, so it runs in a session of its own that writes no database.
if { $step == "extract" } {
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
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
  read_spef $::env(OBJECTS_DIR)/5_4_eco.spef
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
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  if { $::env(EOS_ECO_MODE) == "func" && $::env(CORNERS) == "slow" } {
    repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -skip_buffer_removal -verbose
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

  # pins without access
  # The router can stop with DRT-1231 on a pin of a net that the repair
  # did not touch, when a new neighbour has taken its access points. The
  # make step then lists each such pin, and its net is routed again too.
  set access_file $::env(RESULTS_DIR)/5_4_eco_access_pins.txt
  if { [file exists $access_file] } {
    set block [ord::get_db_block]
    set stream [open $access_file]
    foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
      set cut [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
      if { $inst == "NULL" } {
        error "no instance for the pin $name"
      }
      set net [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires taken off [$net getName] for the pin $name"
    }
    close $stream
  }

  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set stream [open $report]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
  puts "eco: $violations routing violations"
  if { $violations > 0 } {
    error "ECO routing left $violations violations"
  }
  if { ![design_is_routed -verbose] } {
    error "ECO left unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

error "unknown ECO step $step"
