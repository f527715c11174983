# usage: EOS_TOP=eos_lane EOS_VERILOG="lane.v" EOS_SPEF="lane.spef" EOS_SDC=flow/eos_lane.func.sdc \
#        EOS_VCD=run.vcd EOS_SCOPES="tb/dut/lane0 ..." EOS_REPORT=prefix openroad -no_init -exit checks/idle_power.tcl
# Each scope is read onto the design in turn, with its power in a report of
# its own.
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

  # power by scope
  set index 0
  foreach scope $::env(EOS_SCOPES) {
    read_vcd -scope $scope $::env(EOS_VCD)
    report_activity_annotation > $::env(EOS_REPORT).$index.activity
    set activity [read [open $::env(EOS_REPORT).$index.activity]]
    puts $activity
    if {![regexp {vcd\s+(\d+)} $activity -> annotated] || ![regexp {unannotated\s+(\d+)} $activity -> unannotated]} {
      error "no activity annotation report for $scope"
    }
    # Pins that the dump leaves out would take default activity.
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "idle_power: %s: %.1f%% of pins annotated from the dump" $scope $share]
    if {$share < 90.0} {
      error "only $annotated of [expr {$annotated + $unannotated}] pins annotated from $scope in $::env(EOS_VCD)"
    }
    report_power -format json -digits 6 > $::env(EOS_REPORT).$index.json
    report_power
    puts "idle_power: power of $scope in $::env(EOS_REPORT).$index.json"
    incr index
  }
} message]} {
  puts "idle_power: $message"
  exit 1
}
