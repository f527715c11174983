# repair on the global route
# The stock step repairs hold with no limit. On the top it stalled twice
# at a few endpoints whose new buffers changed nothing (SRAM inputs at
# global route 6, scan inputs at global route 7) and went on trying for an
# hour. On placement parasitics instead it found 3,085 failing endpoints
# where the global route shows 1,119, and buffered all of them. So only
# setup is repaired here, and hold in both modes is left to the routed
# repair, which times the extracted wires.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
