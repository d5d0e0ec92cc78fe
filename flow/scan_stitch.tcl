set scan_step "scan stitch"
source flow/scan_chains.tcl

# CLOCK ROOTS
# Whether a cell inverts from one pin to another: 1, 0, or empty where the
# arc is not unate
proc arc_inversion {inst from_pin to_pin} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} { return "" }
  set senses {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[[$arc_set from] name] ne $from_pin || [[$arc_set to] name] ne $to_pin} { continue }
    foreach arc [$arc_set timing_arcs] {
      lappend senses [expr {[$arc from_edge_name] ne [$arc to_edge_name]}]
    }
  }
  set senses [lsort -unique $senses]
  if {[llength $senses] == 1} { return $senses }
  return ""
}

# Functional clock port behind a clock root, across the root mux, and the
# inversions from that port to the root. The mux may be an inverting
# AOI, so the edge of a group counts from the port.
set ::functional_clocks {core_clk cfg_clk rx0_clk rx1_clk}
proc root_label {net} {
  set pending [list [list $net 0]]
  set seen {}
  set found {}
  while {[llength $pending] > 0 && [dict size $seen] < 64} {
    set pending [lassign $pending item]
    lassign $item current inversions
    if {$current eq "NULL" || [dict exists $seen $current]} { continue }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[lsearch -exact $::functional_clocks [$bterm getName]] >= 0} {
        lappend found [list [$bterm getName] $inversions]
      }
    }
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    set output_pin [[$driver getMTerm] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inversion [arc_inversion $inst [[$iterm getMTerm] getName] $output_pin]
      if {$inversion eq ""} { continue }
      lappend pending [list [$iterm getNet] [expr {$inversions + $inversion}]]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} { return [lindex $found 0] }
  return [list [$net getName] 0]
}

# CLOCK GROUPS
# A group is one clock tree and one active edge at its root
lassign [scan_flop_lists] scan_flops kept_flops

set root_labels {}
set group_of {}
set tree_of {}
set edge_of {}
foreach inst [concat $scan_flops $kept_flops] {
  lassign [trace_back [[$inst findITerm CLK] getNet] 1] root inversions
  if {![dict exists $root_labels $root]} {
    dict set root_labels $root [root_label $root]
  }
  lassign [dict get $root_labels $root] label root_inversions
  set falling [expr {([cell_kind $inst] eq "scan_fall") ^ (($inversions + $root_inversions) % 2)}]
  set edge [expr {$falling ? "fall" : "rise"}]
  set group "$label $edge"
  dict set group_of $inst $group
  dict set tree_of $inst [lindex $group 0]
  dict set edge_of $inst [lindex $group 1]
}

set ::tree_order {rx0_clk rx1_clk cfg_clk core_clk}
proc group_rank {group} {
  lassign $group label edge
  set tree [lsearch -exact $::tree_order $label]
  if {$tree < 0} { set tree [llength $::tree_order] }
  return [expr {2 * $tree + ($edge eq "fall")}]
}

set members {}
foreach inst $scan_flops {
  dict lappend members [dict get $group_of $inst] $inst
}
set groups [lsort -command {apply {{a b} {
  set difference [expr {[group_rank $a] - [group_rank $b]}]
  if {$difference != 0} { return $difference }
  return [string compare $a $b]
}}} [dict keys $members]]

# SYNCHRONIZERS
# Both stages of a synchronizer must fall in one group
pair_synchronizers $scan_flops $group_of

# ORDER BY LOCATION
# Each group is walked in serpentine bands, about one chain's worth of
# flops to a band, and every synchronizer is pulled together behind its
# first stage.
proc serpentine {insts chain_length next_stage later_stage} {
  set bottom 1e12
  set top -1e12
  foreach inst $insts {
    set y [lindex [$inst getLocation] 1]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  set band_count [expr {max(1, round(double([llength $insts]) / $chain_length))}]
  set band_height [expr {($top - $bottom) / double($band_count) + 1}]

  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - $bottom) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set walk {}
  foreach entry $keyed {
    set inst [lindex $entry 2]
    if {[dict exists $later_stage $inst]} { continue }
    lappend walk $inst
    while {[dict exists $next_stage $inst]} {
      set inst [dict get $next_stage $inst]
      lappend walk $inst
    }
  }
  return $walk
}

# Falling-edge flops go inside a chain, as a run behind rising flops of
# their own tree. scan_in may arrive half a period after the rising edge and
# scan_out is due half a period before the next one, so no chain may start
# or end on a falling edge. The first flop of a run takes the bit that its
# rising neighbour took in the same cycle, and the shift test counts it so.
set chain_length [expr {[llength $scan_flops] / $chain_count}]
set rising {}
set spans {}
foreach group $groups {
  if {[lindex $group 1] ne "rise"} { continue }
  set walk [serpentine [dict get $members $group] $chain_length $next_stage $later_stage]
  dict set spans [lindex $group 0] [list [llength $rising] [llength $walk]]
  lappend rising {*}$walk
}
set runs {}
foreach group $groups {
  if {[lindex $group 1] ne "fall"} { continue }
  set anchor 2
  if {[dict exists $spans [lindex $group 0]]} {
    lassign [dict get $spans [lindex $group 0]] first count
    set anchor [expr {$first + $count / 2}]
  }
  lappend runs [list $anchor [serpentine [dict get $members $group] $chain_length $next_stage $later_stage]]
}

# CUT INTO CHAINS
# Where a cut would leave a first stage at the end of a chain, the longer or
# shorter length is taken, or else a free rising flop moves behind the
# synchronizer. Falling runs are kept off the ends by the loop below.
proc legal_cut {order cut} {
  return [expr {![dict exists $::next_stage [lindex $order [expr {$cut - 1}]]]}]
}
proc mend_cut {order start cut chain} {
  return [move_behind_synchronizer $order $start $cut $chain]
}

# A run that a cut would leave at the start or end of a chain moves on
# until two rising flops stand on each side of it.
for {set attempt 0} {1} {incr attempt} {
  set order $rising
  set run_starts {}
  set inserted 0
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run anchor flops
    set position [expr {min($anchor, [llength $rising]) + $inserted}]
    set order [linsert $order $position {*}$flops]
    dict set run_starts [lindex $flops 0] $position
    incr inserted [llength $flops]
  }
  set chains [cut_chains $order]

  set misplaced {}
  set start 0
  foreach chain $chains {
    set end [expr {$start + [llength $chain]}]
    foreach {inst boundary} [list [lindex $chain 0] $start [lindex $chain end] $end] {
      if {[dict get $edge_of $inst] eq "fall"} {
        set misplaced [list $inst $boundary]
      }
    }
    set start $end
  }
  if {[llength $misplaced] == 0} { break }
  if {$attempt >= 16} {
    error "scan stitch: falling-edge flop [lindex $misplaced 0] stays at the end of a chain"
  }

  lassign $misplaced inst boundary
  set index 0
  foreach run $runs {
    lassign $run anchor flops
    if {[lsearch -exact $flops $inst] >= 0} {
      set shift [expr {$boundary + 2 - [dict get $run_starts [lindex $flops 0]]}]
      lset runs $index 0 [expr {$anchor + max(1, $shift)}]
    }
    incr index
  }
}

# LOCKUP LATCHES AND CONNECTIONS
# Where a chain passes to another tree on the same edge, a latch on the
# launching flop's clock holds the bit for half a cycle. Where the edges
# differ, the half cycle between them already holds the bit, and a latch that
# opened on the launching edge would only borrow.
proc needs_lockup {from to} {
  return [expr {[dict get $::tree_of $from] ne [dict get $::tree_of $to]
    && [dict get $::edge_of $from] eq [dict get $::edge_of $to]}]
}
proc lockup_clock {inst} {
  return [[$inst findITerm CLK] getNet]
}
proc flop_note {inst} {
  return ""
}

set test_mode_net [$block findNet test_mode]
if {$test_mode_net eq "NULL"} {
  error "scan stitch: no test_mode net"
}

set lockup_count 0
set dead_candidates {}
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  lappend report {*}[link_chain $chain $flops]
  set previous [lindex $flops end]

  # scan_out is the last flop gated by test_mode
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set output_net [$scan_out getNet]
  if {$output_net ne "NULL" && [$output_net getBTermCount] == 1} {
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend dead_candidates [$iterm getInst]
        $iterm disconnect
      }
    }
  } else {
    $scan_out disconnect
    set output_net [odb::dbNet_create $block scan_out_gated_$chain]
    $scan_out connect $output_net
  }
  set gate [odb::dbInst_create $block \
    [$db findMaster AND2x2_ASAP7_75t_[vt_of $previous]] scan_out_gate_$chain]
  [$gate findITerm A] connect [scan_output $previous]
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $output_net
  place_near $gate $previous
}

# SCAN ENABLE TREE
# Every SE hangs on a buffer tree from scan_en, split by location into
# clusters of at most 48 loads. scan_en is held constant in both modes, so
# the tree is never timed and needs only to meet the slew limit. Later
# repair may size or rebuild it.
set enable_net [$block findNet scan_en]
set enable_pins {}
foreach inst $scan_flops {
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && $net ne $enable_net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend dead_candidates [$driver getInst] }
  }
  $iterm disconnect
  lassign [$inst getLocation] x y
  lappend enable_pins [list $iterm $x $y]
}

proc split_by_location {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set enable_buffer [$db findMaster BUFx4_ASAP7_75t_[vt_of [lindex $scan_flops 0]]]
set enable_fanout 48
set buffer_count 0
set level 0
while {[llength $enable_pins] > $enable_fanout} {
  set next_pins {}
  foreach cluster [split_by_location $enable_pins $enable_fanout] {
    set buffer [odb::dbInst_create $block $enable_buffer scan_enable_buffer_$buffer_count]
    set net [odb::dbNet_create $block scan_enable_net_$buffer_count]
    set x 0
    set y 0
    foreach item $cluster {
      [lindex $item 0] connect $net
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_pins [list [$buffer findITerm A] $x $y]
    incr buffer_count
  }
  set enable_pins $next_pins
  incr level
}
foreach item $enable_pins {
  [lindex $item 0] connect $enable_net
}

# DEAD LOGIC
# The old scan_out drivers and any earlier scan_en buffers go, with what
# only they read.
set removed {}
while {[llength $dead_candidates] > 0} {
  set dead_candidates [lassign $dead_candidates inst]
  if {[dict exists $removed $inst]} { continue }
  if {[lsearch -exact {buffer inverter other} [cell_kind $inst]] < 0} { continue }
  if {[[$inst getMaster] isBlock]} { continue }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      set loaded 1
    }
  }
  if {$loaded} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { lappend dead_candidates [$driver getInst] }
  }
  dict set removed $inst 1
  odb::dbInst_destroy $inst
}

# REPORT
set lengths [lmap chain $chains {llength $chain}]
puts "scan stitch: [llength $scan_flops] flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
  $lockup_count lockup latches"
puts "scan stitch: [dict size $next_stage] synchronizer first stages, each followed by its second"
puts "scan stitch: scan_en tree of $buffer_count buffers in $level levels"
foreach group $groups {
  puts "  group [join $group :]: [llength [dict get $members $group]] flops"
}
write_chain_report $kept_flops $report
