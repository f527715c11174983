# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, supply pins on M6 for the top's M7 straps
# Each M5 strap meets every rail of its net through a V2 to V4 stack whose
# M3 and M4 pads block the tracks that pin access needs. At a 2.16 um pitch
# they took about a sixth of M3 and detailed routing did not converge. At
# 10.8 um the lane routed, but its static IR drop on VDD was 1.0004%
# against 1% (lane sign-off 3), so the straps stand 7.2 um apart, a third
# of the 2.16 um pitch's stacks.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 1.08
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
