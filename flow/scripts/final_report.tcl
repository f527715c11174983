# extracted timing at each corner
# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few picoseconds off from sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -scenes $corner -format full_clock_expanded
  report_checks -path_delay min -scenes $corner -format full_clock_expanded
}
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -clocks [get_clocks {core_clk rx_clk*}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
