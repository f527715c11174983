source $::env(SCRIPTS_DIR)/load.tcl

# latest snapshot
# The router writes drt_iterN.odb after each pass, and each resumed run
# keeps its own in a numbered folder, so the newest file wins.
set snapshots [glob -nocomplain $::env(RESULTS_DIR)/drt_snapshots/drt_iter*.odb \
  $::env(RESULTS_DIR)/drt_snapshots/*/drt_iter*.odb]
if { [llength $snapshots] == 0 } {
  error "no detailed-route snapshot under $::env(RESULTS_DIR)/drt_snapshots"
}
set latest [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $snapshots] end]
puts "resume: from $latest"
load_design [string range $latest [string length $::env(RESULTS_DIR)/] end] 5_1_grt.sdc
if { ![grt::have_routes] } {
  error "the snapshot $latest holds no global route guides"
}

# snapshots of this run
set run 1
while { [file exists $::env(RESULTS_DIR)/drt_snapshots/resume$run] } {
  incr run
}
file mkdir $::env(RESULTS_DIR)/drt_snapshots/resume$run
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $::env(RESULTS_DIR)/drt_snapshots/resume$run

# Nets that already have wires keep them in the first three passes; the
# router then repairs the remaining violations as in a full run.
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
