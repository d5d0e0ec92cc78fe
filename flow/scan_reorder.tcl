set scan_step "scan reorder"
source flow/scan_chains.tcl

if {![info exists root_nets]} {
  error "scan reorder: the clock roots are not known, source this after the trees are built"
}

# CLOCK TREES
# Every scan flop is traced up its tree, through clock buffers and gates, to
# the root mux of its clock. The nets on the way are the nodes of the tree.
# Inverters in a tree would turn the edges, and none are expected.
set root_port {}
dict for {port net} $root_nets { dict set root_port [$net getName] $port }

lassign [scan_flop_lists] scan_flops kept_flops

set children {}
set sinks {}
set tree_of {}
set edge_of {}
set leaf_of {}
foreach inst [concat $scan_flops $kept_flops] {
  set leaf [[$inst findITerm CLK] getNet]
  set net $leaf
  while {![dict exists $root_port [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan reorder: [$inst getName] has no clock root" }
    set upstream [$driver getInst]
    switch [cell_kind $upstream] {
      buffer { set parent [[$upstream findITerm A] getNet] }
      clock_gate { set parent [[$upstream findITerm CLK] getNet] }
      default { error "scan reorder: clock of [$inst getName] passes [[$upstream getMaster] getName]" }
    }
    if {![dict exists $children $parent] || $net ni [dict get $children $parent]} {
      dict lappend children $parent $net
    }
    set net $parent
  }
  dict set tree_of $inst [dict get $root_port [$net getName]]
  dict set edge_of $inst [expr {[cell_kind $inst] eq "scan_fall" ? "fall" : "rise"}]
  dict set leaf_of $inst $leaf
  if {[cell_kind $inst] ne "kept_flop"} { dict lappend sinks $leaf $inst }
}

# ARRIVALS
# Clock arrival at each flop at the fast corner, where hold is tightest.
# Below its root mux a tree serves both modes, so the functional clocks
# stand in for scan_clk. A leaf or a subtree counts by the mean of its flops.
estimate_parasitics -placement
proc clock_arrival {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  with_output_to_variable text [list report_arrival -scene fast -digits 2 $pin]
  if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "scan reorder: no clock arrival at [$inst getName]/CLK"
  }
  return $late
}
set arrival_of {}
foreach inst $scan_flops { dict set arrival_of $inst [clock_arrival $inst] }

proc mean_arrival {insts} {
  set values [lmap inst $insts {dict get $::arrival_of $inst}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc subtree_flops {net} {
  set found {}
  if {[dict exists $::sinks $net]} { lappend found {*}[dict get $::sinks $net] }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] { lappend found {*}[subtree_flops $child] }
  }
  return $found
}

# SYNCHRONIZERS
# Both stages of a synchronizer must sit on one tree
pair_synchronizers $scan_flops $tree_of

# ORDER BY TREE
# Each tree is walked depth first from its root, so that neighbours in a
# chain share as much of their clock path as the tree allows. Siblings go
# from the latest clock to the earliest, so that a hop from one leaf to the
# next captures no later than it launched, except where the walk climbs back
# to a later subtree. Within a leaf the flops follow the nearest neighbour
# from where the chain enters. Falling-edge flops go as one run between the
# rising flops of their own leaf.
proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}
proc nearest_walk {insts x y} {
  set walk {}
  while {[llength $insts] > 0} {
    set best 0
    set best_distance [distance [lindex $insts 0] $x $y]
    for {set index 1} {$index < [llength $insts]} {incr index} {
      set candidate [distance [lindex $insts $index] $x $y]
      if {$candidate < $best_distance} {
        set best $index
        set best_distance $candidate
      }
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend walk $inst
    lassign [$inst getLocation] x y
  }
  return $walk
}

set position {0 0}
proc leaf_walk {leaf} {
  global sinks edge_of later_stage next_stage position
  set rising {}
  set falling {}
  foreach inst [dict get $sinks $leaf] {
    if {[dict exists $later_stage $inst]} { continue }
    if {[dict get $edge_of $inst] eq "fall"} { lappend falling $inst } else { lappend rising $inst }
  }
  set leaf_order [nearest_walk $rising {*}$position]
  if {[llength $falling] > 0} {
    set half [expr {[llength $leaf_order] / 2}]
    set start $position
    if {$half > 0} { set start [[lindex $leaf_order [expr {$half - 1}]] getLocation] }
    set leaf_order [linsert $leaf_order $half {*}[nearest_walk $falling {*}$start]]
  }

  set walk {}
  foreach inst $leaf_order {
    lappend walk $inst
    while {[dict exists $next_stage $inst]} {
      set inst [dict get $next_stage $inst]
      lappend walk $inst
    }
  }
  if {[llength $walk] > 0} { set position [[lindex $walk end] getLocation] }
  return $walk
}

proc tree_walk {net} {
  set parts {}
  if {[dict exists $::sinks $net]} {
    lappend parts [list leaf $net [mean_arrival [dict get $::sinks $net]]]
  }
  if {[dict exists $::children $net]} {
    foreach child [dict get $::children $net] {
      set flops [subtree_flops $child]
      if {[llength $flops] > 0} { lappend parts [list tree $child [mean_arrival $flops]] }
    }
  }
  set walk {}
  foreach part [lsort -real -decreasing -index 2 $parts] {
    lassign $part kind node
    if {$kind eq "leaf"} {
      lappend walk {*}[leaf_walk $node]
    } else {
      lappend walk {*}[tree_walk $node]
    }
  }
  return $walk
}

set tree_order {rx0_clk rx1_clk cfg_clk core_clk}
set order {}
foreach port $tree_order {
  if {![dict exists $root_nets $port]} { continue }
  lappend order {*}[tree_walk [dict get $root_nets $port]]
}
if {[llength $order] != [llength $scan_flops]} {
  error "scan reorder: the walk holds [llength $order] of [llength $scan_flops] scan flops"
}

# CUT INTO CHAINS
# No chain may start or end on a falling edge, because scan_in arrives up to
# half a period after the rising edge and scan_out is due half a period
# before it, and no chain may end on a first stage. A cut picks the longer or
# shorter length to avoid both. Failing that, a falling run moves past the
# cut, or a free rising flop moves behind the synchronizer.
proc boundary_flop_ok {inst at_end} {
  if {[dict get $::edge_of $inst] eq "fall"} { return 0 }
  if {$at_end && [dict exists $::next_stage $inst]} { return 0 }
  return 1
}

proc legal_cut {order cut} {
  set last [lindex $order [expr {$cut - 1}]]
  set next [lindex $order $cut]
  return [expr {[boundary_flop_ok $last 1] && ($next eq "" || [boundary_flop_ok $next 0])}]
}

proc mend_cut {order start cut chain} {
  set last [lindex $order [expr {$cut - 1}]]
  set next [lindex $order $cut]
  if {[dict get $::edge_of $last] eq "fall" || [dict get $::edge_of $next] eq "fall"} {
    # The run that touches the cut moves behind the first flop of the next chain
    set first [expr {[dict get $::edge_of $last] eq "fall" ? $cut - 1 : $cut}]
    while {$first > 0 && [dict get $::edge_of [lindex $order [expr {$first - 1}]]] eq "fall"} { incr first -1 }
    set end $first
    while {$end < [llength $order] && [dict get $::edge_of [lindex $order $end]] eq "fall"} { incr end }
    set run [lrange $order $first [expr {$end - 1}]]
    set order [lreplace $order $first [expr {$end - 1}]]
    set at [expr {$cut + 1}]
    while {[dict exists $::next_stage [lindex $order [expr {$at - 1}]]]} { incr at }
    set order [linsert $order $at {*}$run]
  } else {
    # The first flop of the chain stays in place
    set order [move_behind_synchronizer $order [expr {$start + 1}] $cut $chain]
  }
  if {![boundary_flop_ok [lindex $order $start] 0] || ![legal_cut $order $cut]} {
    error "scan reorder: no legal cut after chain $chain"
  }
  return $order
}

if {![boundary_flop_ok [lindex $order 0] 0]} {
  error "scan reorder: the first chain starts on a falling edge"
}
set chains [cut_chains $order]

# LOCKUP LATCHES
# A hop needs a latch where the chain passes to another tree on the same
# edge, or where the capturing flop's clock comes more than lockup_skew ps
# after the launching one within a tree. The latch sits on the launching
# flop's leaf. Where the edges differ, the half cycle between them already
# keeps the bit, and a latch would only borrow.
set lockup_skew 10.0                     ;# ps, at the fast corner
set leaf_fanout_limit 40

# A leaf already at the fanout limit gives its latch the net ahead of its
# buffer instead. The latch then opens a buffer delay earlier, which leaves
# its hold check the easier.
proc latch_clock {leaf} {
  set loads 0
  set driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$loads < $::leaf_fanout_limit || $driver eq "NULL"} { return $leaf }
  if {![string match BUF* [[$driver getMaster] getName]]} { return $leaf }
  return [[$driver findITerm A] getNet]
}
proc needs_lockup {from to} {
  if {[dict get $::edge_of $from] ne [dict get $::edge_of $to]} { return 0 }
  if {[dict get $::tree_of $from] ne [dict get $::tree_of $to]} { return 1 }
  return [expr {[dict get $::arrival_of $to] - [dict get $::arrival_of $from] > $::lockup_skew}]
}

proc lockup_clock {inst} {
  return [latch_clock [dict get $::leaf_of $inst]]
}
proc flop_note {inst} {
  return " [[dict get $::leaf_of $inst] getName]"
}

# UNSTITCH
# The SI pins and the old latches are freed. Buffers that only served them
# are swept once the new chains are joined.
set dead_candidates {}
proc note_driver {net} {
  if {$net eq "NULL"} { return }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return }
  if {[cell_kind [$driver getInst]] in {buffer inverter}} { lappend ::dead_candidates [$driver getInst] }
}
foreach inst $scan_flops {
  set iterm [$inst findITerm SI]
  note_driver [$iterm getNet]
  $iterm disconnect
}
set old_lockups 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "lockup"} { continue }
  set output [output_net $inst]
  note_driver [[$inst findITerm D] getNet]
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} { continue }
      if {[cell_kind [$iterm getInst]] in {buffer inverter}} { lappend dead_candidates [$iterm getInst] }
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} { odb::dbNet_destroy $output }
  incr old_lockups
}

# STITCH
set lockup_count 0
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  lappend report {*}[link_chain $chain $flops]
  set previous [lindex $flops end]

  # scan_out keeps its gate, which moves to the new last flop
  set gate [$block findInst scan_out_gate_$chain]
  if {$gate eq "NULL"} { error "scan reorder: no scan_out_gate_$chain" }
  set gate_input [$gate findITerm A]
  set old_net [$gate_input getNet]
  note_driver $old_net
  $gate_input disconnect
  $gate_input connect [scan_output $previous]
  place_near $gate $previous
}

# DEAD LOGIC
set removed {}
while {[llength $dead_candidates] > 0} {
  set dead_candidates [lassign $dead_candidates inst]
  if {[dict exists $removed $inst] || [$inst isDoNotTouch]} { continue }
  set net [output_net $inst]
  if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} { continue }
  note_driver [[$inst findITerm A] getNet]
  dict set removed $inst 1
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect
detailed_placement

# REPORT
set hops 0
set leaf_changes 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    if {$previous ne ""} {
      incr hops
      if {[dict get $leaf_of $inst] ne [dict get $leaf_of $previous]} { incr leaf_changes }
    }
    set previous $inst
  }
}
set lengths [lmap chain $chains {llength $chain}]
puts "scan reorder: [llength $scan_flops] flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  $lockup_count lockup latches (were $old_lockups), $leaf_changes of $hops hops change leaf,\
  [dict size $removed] buffers removed"
write_chain_report $kept_flops $report
