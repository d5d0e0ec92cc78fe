source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
set stage_input $build_dir/5_cts.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers

# MACRO PIN COLUMNS
# The register files' M4 pins sit 24 nm from the ends of their own M4 supply
# rails and 76 nm from their obstruction. A via that lands on a pin from an M5
# track running through the pin column puts its M4 enclosure into that gap,
# which gave about one marker per pin. M5 is blocked over every pin column,
# so that the router reaches these pins from M3 or along M4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set pin_columns 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set x1 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
    set box [$iterm getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  if {$x1 eq ""} { fail "no signal pins found on [$inst getName]" }
  if {$x2 - $x1 > 0.1 * $dbu} { fail "pins of [$inst getName] do not stand in one column" }
  odb::dbObstruction_create $block $m5 $x1 $y1 $x2 $y2
  incr pin_columns
}
puts "M5 blocked over $pin_columns macro pin columns"

# GLOBAL ROUTE
# A quarter of M2 and M3 is held back for the detailed router's pin access.
# Over the bank array M6 is the only horizontal layer left to signals, so the
# upper layers keep all but a tenth of their tracks. The route fails where an
# edge has no track left. Edges over the reserve are counted.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$top_signal_layer 0.10
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
set crowded 0
if {[file exists $build_dir/route_congestion.rpt]} {
  set crowded [count_markers $build_dir/route_congestion.rpt]
}
puts "global route: $crowded gcell edges over their adjusted capacity"
estimate_parasitics -global_routing
set timing_report $build_dir/groute_timing.rpt
source scripts/timing_report.tcl

# REPAIR ON GLOBAL ROUTES
# The routed design gets no further repair, so hold keeps 10 ps and the slew
# and load limits a tenth in hand for the step to extracted wires. A 15 ps
# hold margin cost the pacer's find-first paths 40 ps of setup.
set hold_margin 10
global_route -start_incremental

# Nets held by case analysis carry no slew in the timer, so repair would pass
# over them, while sign-off holds them to the slew limit too. Slew and load
# are repaired with the mode and scan pins free, and the constraints are then
# read again. Reading them drops the wire estimates, which timing repair needs
# from the global routes.
unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
repair_design -slew_margin 10 -cap_margin 10
source flow/timing.tcl
add_shift_mode
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Legalizing the repaired cells and rerouting them costs slack that the
# repair had counted, so repair runs again on the new routes while a miss
# remains, at most three rounds. The buffers that setup repair adds can leave
# slews that only extraction shows over the limit, so slew is repaired again
# behind it with a fifth in hand.
proc core_setup {} {
  return [get_property [lindex [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -path_group core_clk] 0] slack]
}
# The TX lane and forwarded clock ports are left out of the hold figure.
# Their paths are held from repair (flow/cts.tcl) and judged by the lane table
# and sign-off in both modes, one corner a session. An endpoint is a pin, so
# it is matched to the ports by name.
proc worst_hold {} {
  set worst 1e9
  set lanes [lmap port [get_ports {tx0_data* tx0_frame* tx1_data* tx1_frame* tx0_clk tx1_clk}] { get_full_name $port }]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 80 -sort_by_slack] {
      set end [get_property $path endpoint]
      if {[lsearch -exact $lanes [get_full_name $end]] >= 0} { continue }
      set worst [expr {min($worst, [get_property $path slack])}]
      break
    }
  }
  return $worst
}
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -setup -setup_margin 0
  repair_design -slew_margin 20 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  detailed_placement
  global_route -end_incremental
  global_connect
  estimate_parasitics -global_routing
  set round_setup [core_setup]
  set round_hold [worst_hold]
  puts [format "repair round %d: core_clk setup %.1f ps, hold %.1f ps" $round $round_setup $round_hold]
  if {($round_setup >= 0 && $round_hold >= 0) || $round == 3} { break }
  global_route -start_incremental
}
set timing_report $build_dir/groute_repaired_timing.rpt
source scripts/timing_report.tcl
write_db $build_dir/6_groute.odb

# GATE TO DETAILED ROUTING
# Detailed routing starts only when core_clk setup is met within 2% of its
# period and hold is met at both corners of both modes.
set core_period [get_property [get_clocks core_clk] period]
set setup_gate [expr {-0.02 * $core_period}]
set setup_worst [core_setup]
set hold_worst [worst_hold]
puts [format "global route: core_clk setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst]
if {$setup_worst < $setup_gate} {
  fail [format "core_clk setup misses by %.1f ps at global route, over the %.1f ps gate" $setup_worst $setup_gate]
}
if {$hold_worst < 0} { fail [format "hold misses by %.1f ps at global route" $hold_worst] }

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check must come
# out empty. It runs so that a LEF with rules would be seen.
set antenna_violations [check_antennas -report_file $build_dir/antenna.rpt]
if {$antenna_violations > 0} { fail "$antenna_violations nets break the antenna rules" }

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $build_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 1
puts "router markers after detailed route: [count_markers $build_dir/route_drc.rpt]"

# CHECKS
check_placement -verbose
check_macros
check_supplies cells
check_endpoints_in_modes

write_db $build_dir/6_route.odb
