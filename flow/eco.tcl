source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/extraction.tcl

# FILES
# A test case gives the stage a folder of its own with a copy of the routed
# layout in it.
set eco_dir $build_dir
if {[info exists ::env(ECO_DIR)]} { set eco_dir $::env(ECO_DIR) }
set stage_input $eco_dir/6_route.odb
set stage_output $eco_dir/7_eco.odb
set eco_report $eco_dir/eco.rpt
file delete -force $stage_output $stage_output.part

# DESIGN AND BOTH MODES
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
add_shift_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set scenes {slow fast shift_slow shift_fast}
set hold_margin 10
set block [ord::get_db_block]

# Reading the constraints again redefines the shift scenes, which then need
# the parasitics once more.
proc restore_constraints {spef} {
  uplevel #0 { source flow/timing.tcl }
  add_shift_mode
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# The electrical limits are counted with the mode and scan pins free, as the
# final stage reports them.
proc electrical_state {} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
  return [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
}

# Extracts the routed layout and returns the slack of every scene, check and
# clock with the electrical violations. Without -corner the parasitics reach
# the shift scenes too.
proc routed_state {name} {
  global eco_dir platform_dir scenes timing_report
  set spef $eco_dir/eco_$name.spef
  write_def $eco_dir/eco_$name.def
  extract_from_def $eco_dir/eco_$name.def $spef $eco_dir/eco_${name}_extraction.log
  read_spef $spef
  set timing_report $eco_dir/eco_${name}_timing.rpt
  uplevel #0 { source scripts/timing_report.tcl }
  set slacks {}
  foreach scene $scenes {
    foreach {delay check} {max setup min hold} {
      dict for {clock row} [slack_table $scene $delay] {
        dict set slacks [list $scene $check $clock] $row
      }
    }
  }
  set electrical [electrical_state]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/eco_${name}_electrical.rpt
  restore_constraints $spef
  return [dict create slacks $slacks electrical $electrical]
}

proc misses {state check} {
  set count 0
  dict for {key row} [dict get $state slacks] {
    if {[lindex $key 1] eq $check} { incr count [lindex $row 2] }
  }
  return $count
}

proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets $net }
  }
  return $nets
}

# STATE OF THE ROUTED LAYOUT
# The layer table gets the values of the final stage, so that the figures
# agree with its reports.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set before [routed_state before]
set setup_misses [misses $before setup]
set hold_misses [misses $before hold]
set electrical_misses [tcl::mathop::+ {*}[dict values [dict get $before electrical]]]
set summary [format "setup misses %d, hold misses %d, slew %d, capacitance %d, fanout %d" \
  $setup_misses $hold_misses {*}[dict values [dict get $before electrical]]]
puts "ECO input: $summary"

# TX LANE WINDOW
# A TX lane that keeps less than the lane table's 10 ps of setup against its
# forwarded clock at SS gets a later clock edge: the clock's port buffer,
# which the tree stage matched to its lanes' BUFx6f, becomes a BUFx4f. On
# one routed layout that took TX0 from 9.3 to 12.2 ps of setup at SS and
# its hold there from 47.0 to 43.5 ps.
set tx_setup_floor 10.0
set tx_swaps {}
foreach port {tx0 tx1} {
  set key [list slow setup ${port}_clk]
  if {![dict exists $before slacks $key]} { fail "no setup figure for ${port}_clk at SS" }
  if {[lindex [dict get $before slacks $key] 0] < $tx_setup_floor} { lappend tx_swaps $port }
}

proc write_report {lines} {
  global eco_report before scenes
  set after [expr {[info exists ::after] ? $::after : ""}]
  set report [open $eco_report w]
  foreach line $lines { puts $report $line }
  puts $report ""
  puts $report [format "%-10s %-5s %-9s %9s %9s %10s %10s %7s %7s" \
    scene check clock worst_ps after_ps tns_ps after_ps misses after]
  foreach scene $scenes {
    foreach check {setup hold} {
      dict for {key row} [dict get $before slacks] {
        lassign $key row_scene row_check clock
        if {$row_scene ne $scene || $row_check ne $check} { continue }
        lassign $row worst total failing
        if {$after ne "" && [dict exists $after slacks $key]} {
          lassign [dict get $after slacks $key] worst_after total_after failing_after
          set worst_after [format %.1f $worst_after]
          set total_after [format %.1f $total_after]
        } else {
          lassign {- - -} worst_after total_after failing_after
        }
        puts $report [format "%-10s %-5s %-9s %9.1f %9s %10.1f %10s %7d %7s" \
          $scene $check $clock $worst $worst_after $total $total_after $failing $failing_after]
      }
    }
  }
  close $report
}

# CLEAN LAYOUT
# With nothing to repair, no routing round runs and the routed database is
# passed on as it is. The copy gets the current time, or make would find it
# older than its checksums and run the stage again.
if {$setup_misses + $hold_misses + $electrical_misses == 0 && ![llength $tx_swaps]} {
  file copy -force $stage_input $stage_output
  file mtime $stage_output [clock seconds]
  write_report [list "ECO on $stage_input" \
    "no violations: nothing changed, the database is passed on unchanged" \
    "before: $summary"]
  puts "ECO: no violations, nothing changed"
  exit 0
}

# SNAPSHOT
# Pin boxes tell which nets must be routed again. A swap between threshold
# flavours keeps the pin shapes, so it leaves the wires alone.
proc pin_boxes {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $pins]
}

set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set old_pins {}
set old_length {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set old_pins [$net getName] [pin_boxes $net]
  if {[$net getWire] ne "NULL"} { dict set old_length [$net getName] [[$net getWire] getLength] }
}

# REPAIR
# The margins are those of the route stage. Hold is repaired after setup, and
# also when setup repair alone made it miss.
global_route -start_incremental
set spef $eco_dir/eco_before.spef
if {$electrical_misses > 0} {
  unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
  repair_design -slew_margin 10 -cap_margin 10
  restore_constraints $spef
}
if {$setup_misses > 0} {
  repair_timing -setup -setup_margin 0
}
set hold_worst 1e9
foreach scene $scenes {
  set path [lindex [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -sort_by_slack] 0]
  set hold_worst [expr {min($hold_worst, [get_property $path slack])}]
}
if {$hold_misses > 0 || $hold_worst < 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
}

foreach port $tx_swaps {
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports ${port}_clk]] -filter "direction == output"]]
  if {[llength $buffer] != 1 || ![string match BUFx6f_* [get_property $buffer ref_name]]} {
    fail "${port}_clk is not driven by the BUFx6f that the tree stage matched to its lanes"
  }
  unset_dont_touch $buffer
  replace_cell [get_full_name $buffer] BUFx4f_ASAP7_75t_L
  set_dont_touch $buffer
  puts "ECO: ${port}_clk port buffer [get_full_name $buffer] made a BUFx4f"
}

# LEGAL PLACEMENT
# Cells that the repair left where they were are locked, so that only new,
# resized and moved cells find new sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $old_cells $name]} { continue }
  if {[dict get $old_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# CHANGES
set added 0
set resized 0
set moved 0
set new_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set new_names $name 1
  if {![dict exists $old_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $old_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $old_cells] {
  if {![dict exists $new_names $name]} { incr removed }
}

# WIRES OF CHANGED NETS
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} { continue }
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [pin_boxes $net]} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental
global_connect
set rerouted [lmap net [unrouted_nets] {$net getName}]
puts "ECO: $added cells added, $resized resized, $removed removed, $moved moved; [llength $rerouted] nets to route"

# DETAILED ROUTE
# On ASAP7 an incremental route can stop on a pin without an access point
# (DRT-1231) on a net that the repair did not touch. That net's wires are
# taken out and the route runs again.
set bottom_layer [lindex [split $signal_layers -] 0]
for {set attempt 1} {1} {incr attempt} {
  set status [catch {
    detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1
  } message]
  if {!$status} { break }
  if {$attempt > 3 || ![regexp {DRT-1231.*Pin (\S+) } $message -> pin]} { fail "detailed route: $message" }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} { fail "detailed route: $message" }
  puts "ECO: wires of [[$iterm getNet] getName] taken out after DRT-1231"
  odb::dbWire_destroy [[$iterm getNet] getWire]
  lappend rerouted [[$iterm getNet] getName]
}

# A few markers left where wires crowd over a macro usually clear in another
# pass of the router, which starts from the routed layout.
set route_markers [count_markers $eco_dir/eco_route_drc.rpt]
for {set pass 1} {$route_markers > 0 && $pass <= 2} {incr pass} {
  puts "ECO: $route_markers router markers left, routing again"
  detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1
  set route_markers [count_markers $eco_dir/eco_route_drc.rpt]
}
drt::check_drc -output_file $eco_dir/eco_drc.rpt
set layout_markers [count_markers $eco_dir/eco_drc.rpt]
set left_open [lmap net [unrouted_nets] {$net getName}]
set antenna_violations [check_antennas -report_file $eco_dir/eco_antenna.rpt]

set rewired 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || $name in $rerouted || ![dict exists $old_length $name]} { continue }
  if {[[$net getWire] getLength] != [dict get $old_length $name]} { incr rewired }
}

set lines [list "ECO on $stage_input" \
  "before: $summary" \
  "forwarded clock port buffers made BUFx4f: [expr {[llength $tx_swaps] ? [join $tx_swaps {, }] : {none}}]" \
  "cells: $added added, $resized resized, $removed removed, $moved moved by legal placement" \
  "nets: [llength $rerouted] routed again ($destroyed had their wires taken out), $rewired others rewired by the router" \
  "router markers: $route_markers after detailed route, $layout_markers in the whole layout" \
  "antenna violations: $antenna_violations"]
foreach line $lines { puts "ECO $line" }

# CHECKS
# Extraction refuses open nets, so the routing is judged before it.
proc refuse {lines message} {
  write_report [linsert $lines 1 "refused: $message"]
  fail $message
}
if {$route_markers > 0 || $layout_markers > 0} {
  refuse $lines "the layout has [expr {max($route_markers, $layout_markers)}] router markers after the ECO"
}
if {[llength $left_open]} { refuse $lines "[llength $left_open] nets left without wires: [join [lrange $left_open 0 9] {, }]" }
if {$antenna_violations > 0} { refuse $lines "$antenna_violations nets break the antenna rules" }
check_placement -verbose
check_macros
check_supplies cells
check_endpoints_in_modes

# The database is written before extraction, and takes its final name only
# once timing is known not to be worse.
write_db $stage_output.part

# STATE AFTER THE ECO
set after [routed_state after]
set worse {}
dict for {key row} [dict get $before slacks] {
  if {![dict exists $after slacks $key]} { continue }
  lassign $row worst total failing
  lassign [dict get $after slacks $key] worst_after total_after failing_after
  if {($worst_after < 0 && $worst_after < $worst - 0.05) || $total_after < $total - 0.05 || $failing_after > $failing} {
    lappend worse [format "%s %.1f ps to %.1f ps, %d to %d misses" $key $worst $worst_after $failing $failing_after]
  }
}
dict for {kind count} [dict get $after electrical] {
  if {$count > [dict get $before electrical $kind]} {
    lappend worse "$kind violations [dict get $before electrical $kind] to $count"
  }
}
set summary_after [format "setup misses %d, hold misses %d, slew %d, capacitance %d, fanout %d" \
  [misses $after setup] [misses $after hold] {*}[dict values [dict get $after electrical]]]
set lines [linsert $lines 2 "after: $summary_after"]
if {[llength $worse]} {
  file delete $stage_output.part
  refuse $lines "the repair made timing worse: [join $worse {; }]"
}
write_report $lines
puts "ECO after: $summary_after"
file rename -force $stage_output.part $stage_output
