# scan enable tree
# buffer_ports leaves scan_en alone and repair_design never repairs a net
# that a port drives, so the port reached all 9,800 scan flops' SE pins
# directly (63 ns of slew). A root buffer at the port gives repair_design
# a net of its own to split into a tree.
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set pin [[$block findBTerm scan_en] getBBox]
set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $micron}]
set y [expr {double([[$block getCoreArea] yMin]) / $micron}]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -location [list $x $y] \
  -buffer_name scan_en_root -net_name scan_en_tree
