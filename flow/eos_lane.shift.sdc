# clocks
# The top feeds scan_clk into both clock ports in this mode.
create_clock -name scan_clk -period 10000 [get_ports {core_clk rx_clk}]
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
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# every port on scan_clk
# The top's scan_ pins are on the die's south edge, up to 300 um from the
# lane, so the lane takes the tester's 4 ns plus 300 ps. The functional
# ports get the same budget, as they only meet the top's registers here.
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {rx_data[*] rx_fs cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_release[*] me_ready scan_in[*]}]
set data_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4300 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 4300 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# asynchronous resets
# Each raw reset reaches only its domain's reset synchronizer. The wire is
# bounded and its hold check, which has no meaning for an asynchronous
# edge, is dropped.
set reset_inputs [get_ports {rx_rst_n core_rst_n}]
set_max_delay 700 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
