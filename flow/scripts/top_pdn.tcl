# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the logic, and over the SRAMs for their M4 pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 to M9 over the whole die, down onto the lanes' M6 pins
# The default via arrays break the deck's cut spacing on V6 and V8, so both
# connections take an explicit cut pitch. No signal is routed above M7,
# so M8 and M9 run at 12.5 um: on the database of top global route 11, with
# the lanes' channel rails mended, each lane drawing 24.13 mW and the
# SRAMs their stated power, OpenROAD's static analysis of VSS (default
# activity, a scratch run, not sign-off's) read 13.8 mV at the lanes and
# 7.0 mV in GFP with these layers at 25 um, and 8.5 and 4.7 mV at 12.5 um,
# against 14 mV (2%) at the top.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 5
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# lanes: their M6 pins meet the M7 straps
# The core grid's straps stop 1.5 um short of a lane's south and north
# edges. The rows stop about 2.05 um short of them, and with 2 um here the
# straps could end too close past the outermost rail of a 10 um channel
# between two lanes for a via: on the database of top global route 11 the
# VSS rail at the top of the channel between lanes 3 and 2 (y 86.40) had
# none, the straps ending 15 nm past it, so its row drew that supply along
# 200 um of M1 and M2 from the channel's east end. Sign-off 1 of the top
# read its worst static drop on such rows at a channel's west end: 6.12%
# on VSS at an rx clock mux and 3.78% on VDD at a line chain buffer. With
# 1.5 um every outermost rail of the three channels has its via on the
# floorplan of top placement 10, and the straps still end at their last
# via, 2.04 um or more short of the lane, which leaves the lane's M5 scan
# pins on its south edge the room that they had. East and west the rows
# end at a lane and are fed from the side, so 2 um stays.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eos_lane -halo {2 1.5 2 1.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
