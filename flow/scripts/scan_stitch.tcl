# Stitch the scan flops into chains by location. Chains stay within one
# clock domain, and each domain gets a share of the scan ports in
# proportion to its flops. Chains invert, because the scan flop has only QN.
set block [ord::get_db_block]
set first_port $::env(EOS_SCAN_FIRST)
set chain_count $::env(EOS_SCAN_CHAINS)
set chain_limit 400

# Chains of the domains in EOS_SCAN_LOCKUP end on a lock-up latch, open
# while their clock is low, so that scan_out changes half a scan_clk cycle
# after the chain's last flop. In shift mode those domains' trees are
# shorter than the core tree, whose mean arrival the scan ports' budgets
# count from, so a chain's last flop would change scan_out several hundred
# ps before that edge (-645.3 ps of shift-mode hold at the top's probe at
# global route 7), more than delay buffers could carry within the ports'
# functional bound.
set lockup_domains [expr {[info exists ::env(EOS_SCAN_LOCKUP)] ? $::env(EOS_SCAN_LOCKUP) : {}}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
if {[llength $lockup_domains] && $lockup_master eq "NULL"} {
  error "scan stitch: no DLLx1_ASAP7_75t_R for the lock-up latches"
}

# Walk back from a clock pin to the clock ports that feed it, through
# buffers, clock gates and the scan clock mux. Each net's roots are kept,
# because an unbuffered clock net has every flop of its domain on it.
set ::clock_roots [dict create]
proc clock_ports {net {depth 0}} {
  set key [$net getId]
  if {[dict exists $::clock_roots $key]} {
    return [dict get $::clock_roots $key]
  }
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  if {[llength $ports] || $depth > 12} {
    dict set ::clock_roots $key $ports
    return $ports
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ne "ENA" && [[$input getMTerm] getName] ne "SE"} {
        lappend ports {*}[clock_ports [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_roots $key $ports
  return $ports
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set roots [lsearch -all -inline -not -glob [clock_ports [[$inst findITerm CLK] getNet]] scan_*]
  if {[llength $roots] != 1} {
    error "scan stitch: [$inst getName] has clock roots {$roots}"
  }
  lassign [$inst getLocation] x y
  dict lappend domains [lindex $roots 0] [list $x $y $inst]
}
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}

# Share out the chains, largest domain last so it takes the remainder. A
# small domain gets at least enough chains to stay within the limit.
set sizes {}
dict for {domain flops} $domains {
  lappend sizes [list [llength $flops] $domain]
}
set order {}
foreach size [lsort -integer -index 0 $sizes] {
  lappend order [lindex $size 1]
}
set shares [dict create]
set left $chain_count
foreach domain [lrange $order 0 end-1] {
  set size [llength [dict get $domains $domain]]
  set share [expr {max(int(ceil(double($size) / $chain_limit)), round(double($chain_count) * $size / $total))}]
  dict set shares $domain $share
  incr left -$share
}
dict set shares [lindex $order end] $left

# A driver whose output now feeds nothing goes, with any tie or buffer
# behind it.
proc drop_dangling {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
    return
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    drop_dangling $input
  }
}

# Each chain is a run of a snake through rows of flops 10 um tall.
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set band [expr {10 * $micron}]
set port $first_port
foreach domain $order {
  set keyed {}
  foreach flop [dict get $domains $domain] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {wide($row) * 1000000000 + $along}] $inst]
  }
  set snake {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend snake [lindex $item 1]
  }
  set chains [dict get $shares $domain]
  set length [expr {int(ceil(double([llength $snake]) / $chains))}]
  if {$length > $chain_limit} {
    puts "scan stitch: WARNING $domain chains hold $length flops, more than $chain_limit"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $snake [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
      break
    }
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $members {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    if {$domain in $lockup_domains} {
      set last [lindex $members end]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$port"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${port}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$last getLocation]
      $latch setPlacementStatus PLACED
      puts "scan stitch: chain $port ends on lock-up latch [$latch getName]"
    }

    # The RTL ties the scan output low: move the port onto the last QN.
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    drop_dangling $tied
    puts "scan stitch: chain $port ($domain) holds [llength $members] flops"
    incr port
  }
}
