source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/extraction.tcl
set stage_input $build_dir/7_eco.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# FILL
# Every gap in the rows gets a filler, so that wells and rails run through.
# A gap takes the fillers of its neighbours' threshold flavour. Decap cells
# stay out, because their shapes could break spacing to the wires that are
# already routed.
set fillers {}
foreach flavor $flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies cells

# ROUTING CHECK
# The fillers add rail shapes only. The whole layout is checked again with
# them in place.
drt::check_drc -output_file $build_dir/final_drc.rpt
set marker_count [count_markers $build_dir/final_drc.rpt]
puts "router markers in the final layout: $marker_count"

# FINAL DATABASE
# The database and the DEF are written before any extraction, which would
# drop the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# EXTRACTION
# The platform gives M8 and M9 no resistance. They carry only the supply
# mesh, and get the values of the extraction rules for analyses that read
# the layer table.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_from_def $build_dir/final.def $build_dir/final.spef $build_dir/final_extraction.log
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
check_endpoints_after_tree
set timing_report $build_dir/final_timing.rpt
source scripts/timing_report.tcl
# With both corners in one session a generated clock's latency mixes them, so
# the forwarded clocks read here differ from a session of one corner, which
# is the figure that counts.
set clock_report $build_dir/final_clocks.rpt
source scripts/clock_report.tcl
# Slew and load are reported with the mode and scan pins free, as sign-off
# holds the nets under case analysis to their limits too.
unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final_electrical.rpt
set report [open $build_dir/final_route.rpt w]
puts $report "router_markers $marker_count"
puts $report "antenna_violations [check_antennas]"
set wire 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[$net getWire] ne "NULL"} { set wire [expr {$wire + [[$net getWire] getLength]}] }
}
puts $report [format "signal_wire_um %.0f" [expr {$wire / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
close $report

# SHIFT MODE ENDPOINTS
# Shift mode is added last, because its scenes take no parasitics here and
# the reports above time the functional mode alone.
add_shift_mode
set_mode shift
check_endpoints_after_tree shift
