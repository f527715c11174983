# Replace every plain flop by the scan flop of the same drive and Vt. Both
# cells drive QN with the complement of D, so the swap keeps the function.
# Synchronizer first stages stay plain, and the reset synchronizers use
# DFFASRHQN, which has no scan twin. SI is looped to the flop's own QN until
# the chains are stitched after the first placement.
# The swap runs on the synthesized database in a session of its own, with
# no SDC loaded, so that constraints naming a flop find the scan flop of
# the same name when the floorplan reads them. A database that holds no
# plain flop is left untouched, so that make does not redo the floorplan.
read_db $::env(EOS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match {*/first$_*} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_${vt}"
  }

  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain"
if {$swapped} {
  write_db $::env(EOS_ODB)
}
