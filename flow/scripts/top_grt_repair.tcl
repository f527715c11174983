# repair on the global route
# The stock step repairs hold on the global route's parasitics with no
# limit. On the top it stalled twice at a few endpoints whose new buffers
# changed nothing (SRAM inputs at global route 6, scan inputs at global
# route 7) and went on trying for an hour, where the same repair on
# placement parasitics after the tree converged. Setup is repaired on the
# global route, and a copy is written before hold is repaired on placement
# parasitics. What hold repair leaves goes to the routed repair.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
