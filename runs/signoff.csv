name,figure,value
eos_lane,cell_area_um2,8553.62
eos_lane,core_area_um2,13535.9
eos_lane,die_area_um2,14105.7
eos_lane,hold_slack_ns,0.007332
eos_lane,period_ns,0.941
eos_lane,setup_slack_ns,0.029469
eos_lane,synth_cells,63755
