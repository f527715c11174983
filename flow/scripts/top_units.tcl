# failing paths by unit
# Reads the placed top at the slow corner and counts the failing endpoints
# for each pair of start and end instances under the top, with the worst
# slack and path of each pair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
report_worst_slack -max
report_tns

set pairs [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub {/.*} $start {} start_unit
  regsub {/.*} $end {} end_unit
  set key "$start_unit -> $end_unit"
  if {[dict exists $pairs $key]} {
    dict with pairs $key { incr count }
  } else {
    dict set pairs $key [dict create count 1 slack [get_property $path slack] start $start end $end]
  }
}
dict for {key pair} $pairs {
  dict with pair {
    puts [format "UNIT %-44s n %6d worst %8.1f  %s -> %s" $key $count $slack $start $end]
  }
}

report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 1 -fields {fanout cap slew}
