name,figure,value
eos_lane,bench_cycles,1.00873e+06
eos_lane,bench_drain_end_ns,934091
eos_lane,bench_drain_start_ns,927504
eos_lane,bench_idle_end_ns,33078.5
eos_lane,bench_idle_start_ns,4848.5
eos_lane,bench_payload_bytes_per_cycle,8.0699
eos_lane,bench_stall_payload_bytes_per_cycle,8.0159
eos_lane,cell_area_um2,8572.35
eos_lane,core_area_um2,14534.5
eos_lane,die_area_um2,15125.3
eos_lane,excepted_endpoints,234
eos_lane,exceptions,18
eos_lane,hold_slack_ns,0.007789
eos_lane,max_delays_ns,0.7
eos_lane,period_ns,0.941
eos_lane,power_mw,23.8488
eos_lane,setup_slack_ns,0.006873
eos_lane,synth_cells,63758
eos_lane,timed_endpoints,40754
eos_lane,wire_length_um,341177
