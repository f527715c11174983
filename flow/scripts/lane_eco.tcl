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

# setup by sizing only
# Fillers are taken out so that a larger cell finds room, and put back
# after legalization.
remove_fillers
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# changed nets only
# The detailed router keeps the routing it finds and reroutes only nets
# whose guides or pins changed.
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1
check_placement
if { ![design_is_routed] } {
  error "ECO left unrouted nets"
}

write_db $::env(RESULTS_DIR)/5_4_eco.odb
