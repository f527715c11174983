# usage: EOS_TOP=eos_lane EOS_VERILOG="lane.v" EOS_SPEF="lane.spef" EOS_SDC=flow/eos_lane.func.sdc \
#        EOS_SCOPES="g_lane[0].u_lane ..." EOS_ACTIVITY="lane0.activity ..." EOS_REPORT=prefix \
#        openroad -no_init -exit checks/idle_power.tcl
# Each scope's activity table is put on the design in turn, with its power
# in a report of its own.
set vt_list {LVT RVT SLVT}
set srams {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64}

if {[catch {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set_thread_count [expr {[info exists ::env(EOS_THREADS)] ? $::env(EOS_THREADS) : 4}]

  # typical corner
  suppress_message STA 1111
  suppress_message STA 1212
  foreach vt $vt_list {
    foreach {family date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SEQ 220123 {} SIMPLE 211120 .gz} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib$suffix
    }
  }
  foreach sram $srams {
    read_liberty $platform/lib/NLDM/$sram.lib
  }

  suppress_message ODB 227
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  foreach file $::env(EOS_VERILOG) {
    read_verilog $file
  }
  link_design -hier $::env(EOS_TOP)

  foreach item $::env(EOS_SPEF) {
    if {[regexp {^(.*)=(.*)$} $item -> path file]} {
      read_spef -path $path $file
    } else {
      read_spef $item
    }
  }
  set ::clock_tree_built 1
  read_sdc $::env(EOS_SDC)
  set_propagated_clock [all_clocks]

  # Leaf pins and ports of every net. Names are compared without escapes,
  # which the dump does not write.
  set nets {}
  foreach net [get_nets -hierarchical *] {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend pins $pin
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend pins [sta::get_port_pin $port]
    }
    lappend nets [string map {\\ {}} [get_full_name $net]] $pins
  }

  # power by scope
  if {[llength $::env(EOS_SCOPES)] != [llength $::env(EOS_ACTIVITY)]} {
    error "[llength $::env(EOS_ACTIVITY)] activity tables for [llength $::env(EOS_SCOPES)] scopes"
  }
  set index 0
  foreach scope $::env(EOS_SCOPES) table $::env(EOS_ACTIVITY) {
    set activity [dict create]
    set file [open $table]
    while {[gets $file line] >= 0} {
      dict set activity [lindex $line 0] [lrange $line 1 2]
    }
    close $file

    # A net that the dump leaves out would keep the activity of the scope
    # before it, so any such net fails the run.
    set annotated 0
    set pin_count 0
    set missing {}
    foreach {name pins} $nets {
      if {![dict exists $activity $name]} {
        lappend missing $name
        continue
      }
      lassign [dict get $activity $name] density duty
      foreach pin $pins {
        sta::set_power_pin_activity $pin $density $duty
      }
      incr annotated
      incr pin_count [llength $pins]
    }
    set total [expr {[llength $nets] / 2}]
    puts [format "idle_power: %s: %d of %d nets (%.1f%%) and their %d pins annotated from %s" \
      $scope $annotated $total [expr {100.0 * $annotated / max(1, $total)}] $pin_count $table]
    if {[llength $missing]} {
      error "[llength $missing] nets not in the dump under $scope, first [lrange $missing 0 4]"
    }
    report_activity_annotation
    report_power -format json -digits 6 > $::env(EOS_REPORT).$index.json
    report_power
    puts "idle_power: power of $scope in $::env(EOS_REPORT).$index.json"
    incr index
  }
} message]} {
  puts "idle_power: $message"
  exit 1
}
