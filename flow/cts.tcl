source flow/settings.tcl
source flow/checks.tcl
set stage_input $build_dir/4_place.odb
source flow/corners.tcl
source flow/tree_checks.tcl
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}
proc centroid {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# ROOT MUXES
# Each functional clock pin drives its port buffer, and that buffer drives
# the scan clock mux alone (two of its inputs, since the mux keeps a
# consensus term). The mux stands next to its pin, so that the tree of each
# clock starts at the pin and the route from the pin to the root carries no
# other buffers.
set root_margin [expr {round(1.0 * $dbu)}]
set roots {}
set pin_nets {}
foreach port {core_clk cfg_clk rx0_clk rx1_clk} {
  set bterm [$block findBTerm $port]
  set pin_net [$bterm getNet]
  lappend pin_nets [$pin_net getName]
  set loads [lsort -unique [lmap iterm [$pin_net getITerms] { $iterm getInst }]]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    set pin_net [[[lindex $loads 0] findITerm Y] getNet]
    lappend pin_nets [$pin_net getName]
    set loads [lsort -unique [lmap iterm [$pin_net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else { continue } }]]
  }
  if {[llength $loads] != 1} {
    fail "$port drives [llength $loads] cells behind its port buffer, not its root mux alone"
  }
  set mux [lindex $loads 0]
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$mux getMaster] getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin] + $root_margin, min($x, [$core xMax] - $root_margin - [[$mux getMaster] getWidth]))}]
  set y [expr {max([$core yMin] + $root_margin, min($y, [$core yMax] - $root_margin - [[$mux getMaster] getHeight]))}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
  dict set roots $port $mux
}
detailed_placement
dict for {port mux} $roots {
  $mux setPlacementStatus FIRM
  set root_net [[lindex [lmap iterm [$mux getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getNet]
  dict set root_nets $port $root_net
  puts [format "root of %s: %s at %.2f %.2f, net %s" $port [$mux getName] \
    [microns [lindex [$mux getLocation] 0]] [microns [lindex [$mux getLocation] 1]] [$root_net getName]]
}

# The select of the root muxes is a static net of both modes. It must stay a
# data net, out of every tree.
set select [$block findNet test_mode]
if {[$select getSigType] eq "CLOCK"} { fail "test_mode is marked as a clock net" }

# FORWARDED CLOCK DRIVERS
# The forwarded clock leaves through the same cells as its lanes, the port
# buffer and the cell ahead of it, so that the lanes and the clock see
# matched output stages.
foreach port {tx0 tx1} {
  set clock_driver [driver_of [[$block findBTerm ${port}_clk] getNet]]
  set lane_driver [driver_of [[$block findBTerm ${port}_data\[0\]] getNet]]
  for {set stage 0} {$stage < 2} {incr stage} {
    set clock_kind [regsub {x[0-9p]+f?_.*$} [[$clock_driver getMaster] getName] {}]
    set lane_kind [regsub {x[0-9p]+f?_.*$} [[$lane_driver getMaster] getName] {}]
    if {$stage > 0 && $clock_kind ni {INV BUF}} { break }
    if {$clock_kind ne $lane_kind} {
      fail "${port}_clk leaves through [[$clock_driver getMaster] getName], its lanes through [[$lane_driver getMaster] getName]"
    }
    if {[$clock_driver getMaster] ne [$lane_driver getMaster]} {
      $clock_driver setDoNotTouch 0
      $clock_driver swapMaster [$lane_driver getMaster]
    }
    set_dont_touch [get_cells [$clock_driver getName]]
    if {![string match BUF* [[$clock_driver getMaster] getName]]} { break }
    set clock_driver [driver_of [[$clock_driver findITerm A] getNet]]
    set lane_driver [driver_of [[$lane_driver findITerm A] getNet]]
  }
}

# TX LAUNCH CLUSTERS
# The 34 lane flops, the divider and the phase register of a TX port form one
# cluster at the port's pins. Placement can pull the phase register and the
# divider towards the logic that they drive, which would stretch the leaf
# over the south strip, so either one far from the lanes is brought back.
set cluster_reach [expr {round(8.0 * $dbu)}]
proc launch_flops {port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^u_${port}\\.(lane_data|lane_frame|divider|phase)" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 36} { fail "$port has [llength $found] launch flops, not 36" }
  return $found
}
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set moved 0
foreach port {tx0 tx1} {
  set xs {}
  set ys {}
  foreach inst [launch_flops $port] {
    if {![string match "u_${port}.lane_*" [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set center_x [median $xs]
  set center_y [median $ys]
  foreach inst [launch_flops $port] {
    if {[string match "u_${port}.lane_*" [$inst getName]]} { continue }
    lassign [$inst getLocation] x y
    if {abs($x - $center_x) + abs($y - $center_y) > $cluster_reach} {
      puts [format "moving %s from %.2f %.2f to the lanes at %.2f %.2f" [$inst getName] \
        [microns $x] [microns $y] [microns $center_x] [microns $center_y]]
      $inst setLocation $center_x $center_y
      incr moved
    }
  }
}
if {$moved} { detailed_placement }

# CLOCK TREES
# Clock wires are priced at M5's resistance, not at the platform's mean.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The nets from the clock pins to their muxes are a few microns long and
# take no tree. Each mux takes its pin on two inputs, which the tree builder
# would otherwise count as two sinks and buffer.
set_cts_config -skip_nets $pin_nets

# The builder's own limits, such as the bound on skew that keeps it from
# spending skew on timing, come from the tools folder.
set builder_limits {}
if {[file exists tools/clock_tree.tcl]} { source tools/clock_tree.tcl }
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none {*}$builder_limits
set_propagated_clock [all_clocks]

# TX LEAVES
# The launch cluster of each TX port hangs on one leaf buffer, so that the
# lanes and the forwarded clock differ only by local skew. The forwarded
# clock leaves at the leaf's arrival plus about 125 ps at SS, so the leaf
# must arrive well ahead of the other leaves to keep the port under its
# insertion budget, but not so far ahead that it sets the skew of the tree.
# Tapped two levels above the cluster's own leaf buffer, as in release 1.2,
# the leaf came 17 ps later once the register file clock gates joined the
# tree, and tx1_clk left at 425.5 ps. One level higher, a BUFx4f leaf
# arrived at a good time but gave the flops 71 ps of clock slew, and the
# derate on the slower clock-to-output left tx1's lanes 6.4 ps of setup.
# So the leaf is tapped three levels above, through a small buffer at the
# cluster that delays it in the shared part of the path, and stays a
# BUFx12f, whose sharp edge keeps the lanes matched.
set tx_tap_levels 3
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set hand_buffers {}
foreach port {tx0 tx1} {
  set launch [launch_flops $port]
  set count {}
  foreach inst $launch { dict incr count [[$inst findITerm CLK] getNet] }
  set tap [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
  for {set level 0} {$level < $tx_tap_levels} {incr level} {
    set above [driver_of $tap]
    if {![string match clkbuf_* [$above getName]]} { break }
    set tap [[$above findITerm A] getNet]
  }
  set delay [odb::dbInst_create $block $delay_master ${port}_launch_delay]
  set delay_net [odb::dbNet_create $block ${port}_launch_delayed]
  $delay_net setSigType CLOCK
  [$delay findITerm A] connect $tap
  [$delay findITerm Y] connect $delay_net
  set leaf [odb::dbInst_create $block $leaf_master ${port}_launch_leaf]
  set leaf_net [odb::dbNet_create $block ${port}_launch_clock]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $delay_net
  [$leaf findITerm Y] connect $leaf_net
  foreach inst $launch {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation {*}[centroid $launch]
  $leaf setPlacementStatus PLACED
  $delay setLocation {*}[centroid $launch]
  $delay setPlacementStatus PLACED
  lappend hand_buffers $delay $leaf
  puts "$port launch leaf taps [$tap getName] through [$delay getName]"
}

# TX LAUNCH OUTPUTS
# The divider and each lane flop drive the inverter ahead of their port
# buffer directly. Their other loads (scan-out, feedback and the lanes'
# phase selects) hang behind a buffer of their own, placed at the flop, so
# that every launch flop sees the same light load and its clock-to-output
# matches. The path from flop to pin is then held as it stands. Repair with
# both corners loaded once padded these paths for hold that no single-corner
# session shows, at the cost of their setup against the forwarded clock. The
# loads behind the new buffers are plain data that repair may still pad.
set lane_inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set clock_inverter_master [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set held_lanes 0
foreach port {tx0 tx1} {
  set clock_buffer [driver_of [[$block findBTerm ${port}_clk] getNet]]
  set clock_inverter [driver_of [[$clock_buffer findITerm A] getNet]]
  set divider_net [[$clock_inverter findITerm A] getNet]
  set divider [driver_of $divider_net]
  if {![string match "u_${port}.divider*" [$divider getName]]} {
    fail "${port}_clk is not driven by its divider through an inverter and its port buffer"
  }
  set others {}
  foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_inverter} {
      lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $others]} {
    set loads_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $others] \
      -buffer_name ${port}_divider_loads -net_name ${port}_divider_loads]
    set loads_buffer [$block findInst [get_full_name $loads_buffer]]
    $loads_buffer setLocation {*}[$divider getLocation]
    $loads_buffer setPlacementStatus PLACED
  }

  # The setup check of a lane against its clock counts 50 ps of uncertainty
  # and the hold check 8 ps, so the lanes sit best some way ahead of the
  # clock edge. The clock's inverter is one size below its lanes', next to
  # the divider, which delays the clock a few ps without a cell more on its
  # insertion.
  $clock_inverter setDoNotTouch 0
  $clock_inverter swapMaster $clock_inverter_master
  $clock_inverter setLocation {*}[$divider getLocation]
  $clock_inverter setPlacementStatus PLACED
  set_dont_touch [get_cells [$clock_inverter getName]]
  set_dont_touch [get_nets [list [$divider_net getName] [[[$clock_buffer findITerm A] getNet] getName]]]
  foreach bterm [$block getBTerms] {
    if {![regexp "^${port}_(data|frame)\\\[" [$bterm getName]]} { continue }
    set port_buffer [driver_of [$bterm getNet]]
    set inverter [driver_of [[$port_buffer findITerm A] getNet]]
    set lane_net [[$inverter findITerm A] getNet]
    set flop [driver_of $lane_net]
    if {![string match INV* [[$inverter getMaster] getName]] || ![string match "u_${port}.lane_*" [$flop getName]]} {
      fail "[$bterm getName] is not driven by a lane flop through an inverter and its port buffer"
    }
    set others {}
    foreach iterm [$lane_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} {
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $others]} {
      set base [regsub -all {\W+} [$flop getName] _]
      set loads_buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $others] \
        -buffer_name ${base}_loads -net_name ${base}_loads]
      set loads_buffer [$block findInst [get_full_name $loads_buffer]]
      $loads_buffer setLocation {*}[$flop getLocation]
      $loads_buffer setPlacementStatus PLACED
    }
    if {[$inverter getMaster] ne $lane_inverter_master} {
      $inverter setDoNotTouch 0
      $inverter swapMaster $lane_inverter_master
    }
    set_dont_touch [get_cells [$inverter getName]]
    set_dont_touch [get_nets [list [$lane_net getName] [[[$port_buffer findITerm A] getNet] getName]]]
    incr held_lanes
  }
}
if {$held_lanes != 68} { fail "$held_lanes TX lanes held, not 68" }
puts "tx lanes held from flop to pin: $held_lanes"

# RX CAPTURE LEAVES
# The 68 capture flops of each RX port hang on two buffers right behind the
# root mux, ahead of the rest of the port's tree, which keeps their clock
# path short against the lanes. The flops are split at their middle in x,
# 34 to a buffer, within the fanout limit. The assembly and FIFO flops stay
# on the later branches, and hold repair pads the paths from the capture
# flops.
proc x_of {inst} { return [lindex [$inst getLocation] 0] }
foreach port {rx0 rx1} {
  set capture {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_${port}\\.(rise|fall)_(data|frame)" [$inst getName]]} { lappend capture $inst }
  }
  if {[llength $capture] != 68} { fail "$port has [llength $capture] capture flops, not 68" }
  set capture [lsort -command {apply {{a b} { expr {[x_of $a] - [x_of $b]} }}} $capture]
  set root_net [dict get $root_nets ${port}_clk]
  foreach side {west east} part [list [lrange $capture 0 33] [lrange $capture 34 end]] {
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${port}_capture_${side}]
    set leaf_net [odb::dbNet_create $block ${port}_capture_${side}_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $part {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf setLocation {*}[centroid $part]
    $leaf setPlacementStatus PLACED
    lappend hand_buffers $leaf
  }
}

# Tree buffers left without loads by the regrouping go.
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set out [$inst findITerm Y]
  if {[$out getNet] eq "NULL" || [llength [[$out getNet] getITerms]] == 1} {
    set net [$out getNet]
    puts "removing empty tree buffer [$inst getName]"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
global_connect
detailed_placement
foreach inst $hand_buffers { set_dont_touch [get_cells [$inst getName]] }

# CORE TRUNK
# The trunk carries core_clk from the root mux in the northeast corner to the
# first branch of the tree, near the centre of the bank array, on M6 and M7.
# It takes double spacing and wide metal, which cuts its resistance and
# coupling. ASAP7's width table has no width between the least and five
# times it on these layers (0.032, then 0.16 um), so the trunk takes 0.16 um,
# since the router would write a width off the table back to the least one.
# The branches keep the default rule: with the wide rule on every net above
# the leaves, the router took the branch nets two to three times their
# length round the supply straps, and the core tree reached 401 ps of
# insertion and 122 ps of skew at SS.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing *2
set root_loads [lmap iterm [[$block findNet core_clock] getITerms] {
  if {[$iterm isInputSignal]} { $iterm getInst } else { continue }
}]
if {[llength $root_loads] != 1 || ![string match clkbuf_* [[lindex $root_loads 0] getName]]} {
  fail "core_clock does not end on one root buffer"
}
set trunk_nets {}
set net [[[lindex $root_loads 0] findITerm Y] getNet]
while {1} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else { continue } }]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} { break }
  lappend trunk_nets [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
  set net [[[lindex $loads 0] findITerm Y] getNet]
}
if {![llength $trunk_nets]} { fail "the core tree branches at its root buffer, so it has no trunk" }
puts "core trunk: [join $trunk_nets {, }]"

# SCAN CHAIN ORDER
source flow/scan_reorder.tcl

# TEST NETS
# The functional constraints hold scan_clk, scan_en, test_mode and scan_in by
# case analysis, so placement's repair leaves their nets unbuffered. The scan
# clock then reached the core root mux up to 85 ps after the cfg root mux at
# the fast corner, hold repair padded the shift paths between the trees for
# that, and the routing stage's repair, which frees these pins, removed the
# skew again. They are repaired here, ahead of the tree stage's hold repair.
unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source flow/timing.tcl
add_shift_mode
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# TX LEAF TIMING
# The TX lanes are port registers, which sign-off holds within 47 ps (5% of
# the period) of the mean register arrival, and each forwarded clock leaves
# at its leaf's arrival plus about 115 ps, under the 420 ps budget. In shift
# mode the tester samples the lanes at the mean register arrival, so the
# further the leaf runs ahead of the mean, the less of the lanes' flop-to-pin
# delay (about 50 ps at FF) is left for their shift hold. The leaf's delay
# chain, in the path that the lanes and the forwarded clock share, so that
# their functional window stays as it is, therefore takes the arrival
# nearest 30 ps ahead of the mean at SS that keeps the forwarded clock under
# 410 ps. Each chain below is tried, from the one buffer of the tree stage
# to three buffers; one weaker cell moves the leaf by 10 ps or more, so the
# chains mix sizes to fill the steps in between. Routed wires have added up
# to 6 ps to the lead and to the forwarded clock.
source scripts/clock_arrivals.tcl
set tx_lead_target 30.0
set tx_insertion_cap 410.0
set tx_chains {
  {BUFx4f} {BUFx3} {BUFx2}
  {BUFx4f BUFx12f} {BUFx3 BUFx12f} {BUFx2 BUFx12f} {BUFx4f BUFx4f} {BUFx3 BUFx4f}
  {BUFx2 BUFx4f} {BUFx2 BUFx3} {BUFx2 BUFx2}
  {BUFx4f BUFx12f BUFx12f} {BUFx4f BUFx4f BUFx12f} {BUFx3 BUFx4f BUFx12f} {BUFx4f BUFx4f BUFx4f}
  {BUFx2 BUFx12f BUFx12f} {BUFx3 BUFx4f BUFx4f} {BUFx2 BUFx4f BUFx12f} {BUFx2 BUFx3 BUFx12f}
  {BUFx2 BUFx2 BUFx12f} {BUFx2 BUFx2 BUFx4f} {BUFx2 BUFx2 BUFx3} {BUFx2 BUFx2 BUFx2}
}
set register_mean [dict get [group_figures [clock_sinks core_clk] slow core_clk] mean]
proc tx_leaf_figures {port} {
  set lanes [get_pins -quiet [list u_${port}.lane_data*/CLK u_${port}.lane_frame*/CLK]]
  set lead [expr {$::register_mean - [dict get [group_figures $lanes slow core_clk] min]}]
  set insertion [clock_arrival [get_ports ${port}_clk] slow ${port}_clk]
  return [list $lead $insertion]
}
# Makes the port's delay chain the given cells, inserting or removing
# buffers at its end, and returns the chain's instances.
proc set_tx_chain {port instances cells} {
  global block dbu
  set first [lindex $instances 0]
  while {[llength $instances] > [llength $cells]} {
    remove_buffers [list [[lindex $instances end] getName]]
    set instances [lrange $instances 0 end-1]
  }
  while {[llength $instances] < [llength $cells]} {
    set index [llength $instances]
    set cell [lindex $cells $index]_ASAP7_75t_L
    set delayed [[[lindex $instances end] findITerm Y] getNet]
    set inserted [insert_buffer -buffer_cell $cell -net [$delayed getName] \
      -buffer_name ${port}_launch_delay_$index -net_name ${port}_launch_delayed_$index \
      -location [lmap value [$first getLocation] { expr {double($value) / $dbu} }]]
    lappend instances [$block findInst [get_full_name $inserted]]
  }
  foreach instance $instances cell $cells {
    set master ${cell}_ASAP7_75t_L
    if {[[$instance getMaster] getName] ne $master} { replace_cell [$instance getName] $master }
  }
  estimate_parasitics -placement
  return $instances
}
foreach port {tx0 tx1} {
  set delay [$block findInst ${port}_launch_delay]
  set leaf [$block findInst ${port}_launch_leaf]
  unset_dont_touch [get_cells [list [$delay getName] [$leaf getName]]]
  set instances [list $delay]
  set best {}
  foreach cells $tx_chains {
    set instances [set_tx_chain $port $instances $cells]
    lassign [tx_leaf_figures $port] lead insertion
    puts [format "%s chain %-24s leaf %.1f ps ahead, forwarded clock %.1f ps" $port $cells $lead $insertion]
    if {$insertion > $tx_insertion_cap} { continue }
    if {![llength $best] || abs($lead - $tx_lead_target) < abs([lindex $best 1] - $tx_lead_target)} {
      set best [list $cells $lead $insertion]
    }
  }
  if {![llength $best]} { fail "$port: no delay chain keeps the forwarded clock under $tx_insertion_cap ps" }
  lassign $best cells lead insertion
  set instances [set_tx_chain $port $instances $cells]
  set_dont_touch [get_cells [concat [list [$leaf getName]] [lmap instance $instances { $instance getName }]]]
  puts [format "%s leaf %.1f ps ahead of the register mean of %.1f ps, forwarded clock %.1f ps at SS, delay chain %s" \
    $port $lead $register_mean $insertion $cells]
}

# REPAIR
# Hold is repaired at both corners of both modes with a small margin, for
# the step from estimated to extracted wires. Shift mode adds the paths into
# SI pins and lockups from scan_in and across the trees.
set hold_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Each hold fix pads its end by at least the hold time of the pin, which
# left the register file inputs (50 ps) 25 to 100 ps past the margin. The
# buffers that no end needs are taken out again. The ends keep 10 ps over
# the margin, for the step to global routes, where the repair would pad
# every end that falls under the margin by that hold time again.
source flow/hold_trim.tcl
trim_hold_buffers [expr {$hold_margin + 10}]
detailed_placement
check_placement -verbose
global_connect

# CHECKS
check_macros
check_supplies cells
check_endpoints_in_modes

# REPORTS
estimate_parasitics -placement
set clock_report $build_dir/cts_clocks.rpt
source scripts/clock_report.tcl
set timing_report $build_dir/cts_timing.rpt
source scripts/timing_report.tcl

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
