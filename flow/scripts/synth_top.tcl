source $::env(SCRIPTS_DIR)/synth.tcl

# The slang front end leaves the lane's generate loop variables on the black
# box as parameters, which no netlist reader accepts.
setparam -unset b -unset i t:eos_lane
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
