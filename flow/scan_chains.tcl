set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 32

# CELL CLASSES
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^SDFH} $name]} { return scan_rise }
  if {[regexp {^SDFL} $name]} { return scan_fall }
  if {[regexp {^D[HL]Lx} $name]} { return lockup }
  if {[regexp {^DFFASRHQN} $name]} { return kept_flop }
  if {[regexp {^(BUF|HB)} $name]} { return buffer }
  if {[regexp {^(INV|CKINV)} $name]} { return inverter }
  if {[regexp {^ICG} $name]} { return clock_gate }
  return other
}

proc vt_of {inst} {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  return $vt
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc place_near {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# NET WALKS
# Net above buffers and inverters (and clock gates, for a clock), with the
# number of inversions on the way.
proc trace_back {net through_gates} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    switch [cell_kind $inst] {
      buffer { set input A }
      inverter { set input A; incr inversions }
      clock_gate {
        if {!$through_gates} { break }
        set input CLK
      }
      default { break }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return [list $net $inversions]
}

# Flop inputs below buffers and inverters
proc data_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[cell_kind $inst] in {buffer inverter}} {
        lappend pending [output_net $inst]
      } else {
        lappend loads [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $loads
}

# SCAN FLOPS
proc scan_flop_lists {} {
  set scan_flops {}
  set kept_flops {}
  foreach inst [$::block getInsts] {
    switch [cell_kind $inst] {
      scan_rise - scan_fall { lappend scan_flops $inst }
      kept_flop { lappend kept_flops $inst }
    }
  }
  if {[llength $scan_flops] < $::chain_count} {
    error "$::scan_step: only [llength $scan_flops] scan flops"
  }
  return [list $scan_flops $kept_flops]
}

proc flop_group {inst} {
  return [dict get $::tree_of $inst]:[dict get $::edge_of $inst]
}

# SYNCHRONIZERS
# A first stage is named so in cdu_sync, or takes a flop of an unrelated
# clock on D, and feeds exactly one flop. Its second stage must follow it in
# the chain, so that the first stage never drives scan_out and feeds nothing
# else. Both stages must have one value in key, which holds the stage's own
# grouping of the flops.
proc clock_class {inst} {
  set tree [dict get $::tree_of $inst]
  if {$tree eq "cfg_clk"} { return core_clk }
  return $tree
}

proc crosses_clocks {inst} {
  if {[string match *first_stage* [$inst getName]]} { return 1 }
  lassign [trace_back [[$inst findITerm D] getNet] 0] source_net
  if {$source_net eq "NULL"} { return 0 }
  set driver [$source_net getFirstOutput]
  if {$driver eq "NULL"} { return 0 }
  set source [$driver getInst]
  if {![dict exists $::tree_of $source]} { return 0 }
  return [expr {[clock_class $source] ne [clock_class $inst]}]
}

proc pair_synchronizers {scan_flops key} {
  set ::next_stage {}
  set ::later_stage {}
  foreach inst $scan_flops {
    if {![crosses_clocks $inst]} { continue }
    set loads {}
    foreach load [data_loads [[$inst findITerm QN] getNet]] {
      lassign $load target pin
      if {$pin ne "SI"} { lappend loads $load }
    }
    lassign [lindex $loads 0] target pin
    if {[llength $loads] == 1 && $pin eq "D" && [dict exists $key $target]
        && [dict get $key $target] eq [dict get $key $inst] && ![dict exists $::later_stage $target]} {
      dict set ::next_stage $inst $target
      dict set ::later_stage $target 1
    } else {
      puts "$::scan_step: warning: synchronizer [$inst getName] has [llength $loads] loads"
    }
  }
}

# CUT INTO CHAINS
# Lengths differ by one at most. Each stage defines legal_cut, which judges
# the cut before a position of the order, and mend_cut, which reorders round
# a cut where neither length is legal.
proc cut_chains {order} {
  set chain_length [expr {[llength $order] / $::chain_count}]
  set extra [expr {[llength $order] % $::chain_count}]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $::chain_count} {incr chain} {
    set remaining [expr {$::chain_count - $chain}]
    set lengths {}
    if {$extra > 0} { lappend lengths [expr {$chain_length + 1}] }
    if {$extra < $remaining} { lappend lengths $chain_length }

    set length ""
    foreach candidate $lengths {
      if {[legal_cut $order [expr {$start + $candidate}]]} {
        set length $candidate
        break
      }
    }
    if {$length eq ""} {
      set length [lindex $lengths 0]
      set order [mend_cut $order $start [expr {$start + $length}] $chain]
    }
    if {$length > $chain_length} { incr extra -1 }
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return $chains
}

# A free rising flop, from position lowest or later in the chain, moves behind
# the synchronizer that would end it
proc move_behind_synchronizer {order lowest cut chain} {
  set free [expr {$cut - 2}]
  while {$free >= $lowest} {
    set inst [lindex $order $free]
    if {![dict exists $::next_stage $inst] && ![dict exists $::later_stage $inst]
        && [dict get $::edge_of $inst] eq "rise"} { break }
    incr free -1
  }
  if {$free < $lowest} { error "$::scan_step: chain $chain can only end on a synchronizer" }
  set moved [lindex $order $free]
  set order [lreplace $order $free $free]
  return [linsert $order $cut $moved]
}

# LINKING
# The clock stage gives the TX dividers, and any flop whose output net it
# holds, a buffer of their own for the scan load, so that the launch stays
# matched. That buffer stays the flop's scan output.
proc scan_output {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [cell_kind $load] ne "buffer"} { continue }
    if {[$net isDoNotTouch] || [string match *_divider_scan [$load getName]]} {
      return [output_net $load]
    }
  }
  if {[$net isDoNotTouch]} {
    error "$::scan_step: the output of [$inst getName] is held and has no buffer for its scan load"
  }
  return $net
}

# Once the port buffers are in, scan_in enters through its buffer
proc chain_input {chain} {
  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} { error "$::scan_step: no port scan_in\[$chain\]" }
  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $::block "scan_in\[$chain\]"]
    $scan_in connect $input_net
  }
  set loads [lmap iterm [$input_net getITerms] { $iterm getInst }]
  if {[llength $loads] == 1 && [cell_kind [lindex $loads 0]] eq "buffer"} {
    set input_net [output_net [lindex $loads 0]]
  }
  return $input_net
}

# A lockup latch is transparent in the half cycle after the launch, DLLx1
# behind a rising flop and DHLx1 behind a falling one, so the bit waits for
# it and the latch never borrows. Each stage defines needs_lockup,
# lockup_clock and flop_note. The chain's report lines are returned.
proc link_chain {chain flops} {
  set input_net [chain_input $chain]
  set lines {}
  set lockups 0
  set previous ""
  foreach inst $flops {
    set chain_net $input_net
    if {$previous ne ""} {
      set chain_net [scan_output $previous]
      if {[needs_lockup $previous $inst]} {
        set latch_type [expr {[cell_kind $previous] eq "scan_rise" ? "DLLx1" : "DHLx1"}]
        set latch [odb::dbInst_create $::block \
          [$::db findMaster ${latch_type}_ASAP7_75t_[vt_of $previous]] scan_lockup_$::lockup_count]
        set latch_net [odb::dbNet_create $::block scan_lockup_net_$::lockup_count]
        [$latch findITerm CLK] connect [lockup_clock $previous]
        [$latch findITerm D] connect $chain_net
        [$latch findITerm Q] connect $latch_net
        place_near $latch $previous
        lappend lines "  lockup [$latch getName] $latch_type"
        set chain_net $latch_net
        incr ::lockup_count
        incr lockups
      }
    }
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    lappend lines "  flop [string map {\\ {}} [$inst getName]] [flop_group $inst][flop_note $inst]"
    set previous $inst
  }

  set groups_used {}
  foreach inst $flops {
    set group [flop_group $inst]
    if {[lindex $groups_used end] ne $group} { lappend groups_used $group }
  }
  set length [llength $flops]
  set header "chain $chain length $length invert [expr {$length % 2}] lockups $lockups groups [join $groups_used ,]"
  return [linsert $lines 0 $header]
}

# CHAIN REPORT
# The shift simulation reads the chain report, which goes beside the
# stage's database unless the caller names it
proc write_chain_report {kept_flops report} {
  foreach line $report {
    if {[string match chain* $line]} { puts "  $line" }
  }

  if {[info exists ::env(SCAN_CHAIN_REPORT)]} {
    set chain_report $::env(SCAN_CHAIN_REPORT)
  } elseif {[info exists ::build_dir]} {
    set chain_report $::build_dir/scan_chains.rpt
  } else {
    set chain_report scan_chains.rpt
  }
  set channel [open $chain_report w]
  puts $channel "kept [llength $kept_flops]"
  foreach inst $kept_flops {
    puts $channel "  kept [string map {\\ {}} [$inst getName]] [flop_group $inst]"
  }
  puts $channel [join $report "\n"]
  close $channel
}
