name,figure,value
eos_lane,bench_cycles,1.01463e+06
eos_lane,bench_drain_end_ns,938230
eos_lane,bench_drain_start_ns,931643
eos_lane,bench_idle_end_ns,33078.5
eos_lane,bench_idle_start_ns,4848.5
eos_lane,bench_payload_bytes_per_cycle,7.9998
eos_lane,bench_stall_payload_bytes_per_cycle,8.0006
eos_lane,cell_area_um2,8746.41
eos_lane,core_area_um2,14729.3
eos_lane,die_area_um2,15323.8
eos_lane,excepted_endpoints,234
eos_lane,exceptions,18
eos_lane,hold_slack_ns,0.004621
eos_lane,max_delays_ns,0.7
eos_lane,period_ns,0.941
eos_lane,power_mw,24.1284
eos_lane,setup_slack_ns,0.008826
eos_lane,synth_cells,64910
eos_lane,timed_endpoints,40770
eos_lane,wire_length_um,358276
