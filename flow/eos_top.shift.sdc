# clocks
# The scan clock muxes feed scan_clk to the core tree and every rx tree.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# Reset synchronizers are bypassed, clock gates are forced open and every
# scan flop loads SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# every port on scan_clk
# The tester drives and samples every pin against scan_clk with the scan
# ports' 4 ns while shifting.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_data* rx_fs* client_ready[*] reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# asynchronous resets
# core_rst_n reaches the top's reset synchronizer and each lane, and each
# rx_rst_n reaches only its lane. The wires are bounded and their hold
# checks, which have no meaning for an asynchronous edge, are dropped.
set reset_inputs [get_ports {core_rst_n rx_rst_n*}]
set lane_resets [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == eos_lane"] -filter "name =~ *rst_n"]
set_max_delay 700 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
set_max_delay 700 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets
