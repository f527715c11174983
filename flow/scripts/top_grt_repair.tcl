# repair on the global route
# The stock step repairs hold with no limit on its passes. On the top it
# stalled twice at a few endpoints whose new buffers changed nothing
# (SRAM inputs at global route 6, scan inputs at global route 7) and went
# on adding buffers for an hour. Here hold repair stops after a fixed
# number of passes, and what it leaves goes to the routed repair.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 250 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
