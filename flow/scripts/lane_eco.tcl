source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb

# port budgets from the routed tree
set ::clock_tree_built 1
read_sdc $::env(EOS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
# Each corner reads the extracted file on its own, as the final report does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/5_4_eco.spef
}

proc report_corners {} {
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 3
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
  }
  report_tns -max
  report_worst_slack -max
  report_worst_slack -min
}
report_corners

proc cell_sites {} {
  set sites [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "CORE_SPACER" } {
      continue
    }
    dict set sites [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
      [[$inst getMaster] getWidth]]
  }
  return $sites
}

# setup by sizing only
# Fillers are taken out so that a larger cell finds room, and put back
# after legalization.
set sites_before [cell_sites]
remove_fillers

# The resizer reports changed nets to the global router, and crashes in
# that call unless the router's incremental mode is open. The mode is left
# open, since no net is globally rerouted.
global_route -start_incremental
repair_timing -setup -setup_margin 2 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -verbose
if { [sta::worst_slack_cmd min] < 0 } {
  repair_timing -hold -hold_margin 0 -verbose
}
report_corners

detailed_placement
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# changed cells
# A cell that keeps its place and width has the same pins and blockages in
# every Vt of the kit, so its routing stands. detailed_route on a routed
# database reroutes every region and, in this OpenROAD, left 694,085
# violations at 40% of its first pass, so a moved or resized cell stops
# the stage instead.
set sites_after [cell_sites]
set swapped {}
set moved {}
dict for {name site} $sites_after {
  if { ![dict exists $sites_before $name] } {
    lappend moved $name
    continue
  }
  lassign [dict get $sites_before $name] location master width
  lassign $site new_location new_master new_width
  if { $location != $new_location || $width != $new_width } {
    lappend moved $name
  } elseif { $master != $new_master } {
    lappend swapped $name
    puts "swapped $name $master -> $new_master"
  }
}
puts "eco: [llength $swapped] cells swapped in place, [llength $moved] moved, resized or added"
if { [llength $moved] > 0 } {
  error "ECO moved or resized cells: [lrange $moved 0 9]"
}

# routing check about the swapped cells
# Each swapped cell is checked in a window about it, with its old master
# and its new one, counting only violations on the cell or its nets.
proc count_violations {file sources} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count 0
  foreach line [split $text "\n"] {
    if { ![string match "*srcs:*" $line] } {
      continue
    }
    if { $sources == {} } {
      incr count
      continue
    }
    foreach source $sources {
      if { [lsearch -exact [lrange $line 1 end] $source] >= 0 } {
        incr count
        break
      }
    }
  }
  return $count
}

# routed wires
# The repair drops the wires of every net on a cell it swaps, and the
# extractor rewrites every wire without the router's patches, although a
# swap in place leaves the routing valid. All wires are copied back from
# the routed database.
set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(RESULTS_DIR)/5_3_fillcell.odb
set routed_block [[$routed getChip] getBlock]

proc restore_wires {} {
  set restored 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set source [$::routed_block findNet [$net getName]]
    if { $source == "NULL" || [$source getWire] == "NULL" } {
      continue
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$source getWire]
    incr restored
  }
  return $restored
}
puts "eco: wires restored on [restore_wires] nets"

set margin [ord::microns_to_dbu 5]
set index 0
foreach name $swapped {
  set inst [[ord::get_db_block] findInst $name]
  set sources [list "inst:$name"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend sources "net:[$net getName]"
    }
  }
  set box [$inst getBBox]
  set window [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  set new_master [$inst getMaster]
  set old_master [[ord::get_db] findMaster [lindex [dict get $sites_before $name] 1]]
  set report $::env(REPORTS_DIR)/5_4_eco_drc_$index
  drt::check_drc -box $window -output_file $report.rpt
  $inst swapMaster $old_master
  restore_wires
  drt::check_drc -box $window -output_file $report.before.rpt
  $inst swapMaster $new_master
  restore_wires
  set before [count_violations $report.before.rpt $sources]
  set after [count_violations $report.rpt $sources]
  puts "eco: $name window $window, sources $sources"
  puts "eco: checker violations on them $before with [$old_master getName], $after with [$new_master getName]"
  puts "eco: all checker violations [count_violations $report.before.rpt {}] and [count_violations $report.rpt {}]"
  if { $after > $before } {
    error "ECO swap of $name adds routing violations"
  }
  incr index
}
if { ![design_is_routed -verbose] } {
  error "ECO left unrouted nets"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
