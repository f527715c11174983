# hold in shift mode
# The flow times the functional mode only. In shift mode the scan clock
# muxes feed scan_clk to the core tree and to every lane's rx_clk pin, so
# the lanes' rx trees and the top's core tree launch into each other, and
# scan_in meets the first flop of each top chain with no input delay. The
# routed database is repaired here for hold against the shift constraints,
# at both corners.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(EOS_SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -min

global_route -start_incremental

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_1_grt.odb
