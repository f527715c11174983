# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name rx_clk0 -period 3214.9 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 3214.9 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 3214.9 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 3214.9 [get_ports rx_clk3]
set_clock_uncertainty -setup 28.24 [get_clocks core_clk]
set_clock_uncertainty -setup 96.45 [get_clocks rx_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# The scan clock muxes pass the functional clocks and every scan flop
# loads D.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists eos_scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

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

# line interfaces, one per lane
foreach lane {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$lane]
  set rx_inputs [get_ports "rx_data${lane}[*] rx_fs$lane"]
  set_input_delay {*}$rx_outside -max 1450 $rx_inputs
  set_input_delay {*}$rx_outside -min 0 $rx_inputs
}

# client stream
set core_outside [at_mean_arrival core_clk]
set client_inputs [get_ports {client_ready[*]}]
set client_outputs [get_ports {client_data[*] client_valid client_port[*] client_group[*] client_sop client_eop client_bytes[*] client_err}]
set_input_delay {*}$core_outside -max 470 $client_inputs
set_input_delay {*}$core_outside -min 0 $client_inputs
set_output_delay {*}$core_outside -max 470 $client_outputs
set_output_delay {*}$core_outside -min 0 $client_outputs

# MST and RS-Ack bus
set lcas_outputs [get_ports {lcas_valid lcas_group[*] lcas_sq[*] lcas_mst lcas_rsack}]
set_output_delay {*}$core_outside -max 520 $lcas_outputs
set_output_delay {*}$core_outside -min 0 $lcas_outputs

# register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max 330 $reg_inputs
set_input_delay {*}$core_outside -min 0 $reg_inputs
set_output_delay {*}$core_outside -max 330 $reg_outputs
set_output_delay {*}$core_outside -min 0 $reg_outputs

# scan ports
# The tester holds scan_in still in this mode, and scan_out is read only
# while shifting. Both are bounded like asynchronous pins, within the
# specification's 700 ps bound on any set_max_delay.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 700 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 700 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# asynchronous resets
# core_rst_n reaches the top's reset synchronizer and each lane, and each
# rx_rst_n reaches only its lane, which synchronizes it. The wires are
# bounded and their hold checks, which have no meaning for an asynchronous
# edge, are dropped.
set reset_inputs [get_ports {core_rst_n rx_rst_n*}]
set lane_resets [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == eos_lane"] -filter "name =~ *rst_n"]
set_max_delay 700 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
set_max_delay 700 -ignore_clock_latency -to $lane_resets
set_false_path -hold -to $lane_resets

# root clock gates' reset term
# Each root gate's enable is its registered enable or !core_reset_n. The
# reset term rises with core_rst_n's assertion at once, an asynchronous edge
# that the gate's latch holds until the clock is low. It falls on a
# core_clock edge, the synchronizer's release, while both registered enables
# are 1 (set during reset and held for four cycles after it by reset_hold),
# so that the gates' ENA pins do not change on that edge. An assertion in
# eos_top checks both enables on every release. The path from the
# synchronizer through the reset's buffer tree to the gates' ENA pins
# therefore carries no timed edge. Its port path from core_rst_n stays
# bounded by the 700 ps above.
set_false_path -from [get_pins {u_core_reset_sync/second*/CLK}] -to [get_pins {u_read_gate/u_cell/ENA u_gfp_gate/u_cell/ENA}]
