# hold in shift mode
# The flow times the functional mode only. In shift mode the scan clock
# muxes feed scan_clk to the core tree and to every lane's rx_clk pin, so
# the lanes' rx trees and the top's core tree launch into each other, and
# scan_in meets the first flop of each top chain with no input delay. The
# globally routed database is repaired here for hold against the shift
# constraints, in one session for each corner, since a session with several
# corners mixes their delays.
source $::env(SCRIPTS_DIR)/load.tcl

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
