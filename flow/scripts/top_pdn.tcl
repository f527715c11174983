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
# connections take an explicit cut pitch.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25 -offset 5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25 -offset 5
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

# lanes: their M6 pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eos_lane -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
