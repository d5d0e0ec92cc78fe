source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/extraction.tcl
set eco_dir $::env(ECO_PNR_DIR)
set stage_input $eco_dir/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# LAYOUT CHECKS
check_placement -verbose
check_macros
check_supplies cells
drt::check_drc -output_file $eco_dir/final_drc.rpt
set marker_count [count_markers $eco_dir/final_drc.rpt]
set antenna_violations [check_antennas -report_file $eco_dir/final_antenna.rpt]
puts "ECO router markers in the layout: $marker_count, antenna violations: $antenna_violations"

# EXTRACTION
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_from_def $eco_dir/final.def $eco_dir/final.spef $eco_dir/final_extraction.log
foreach corner {slow fast} {
  read_spef -corner $corner $eco_dir/final.spef
}

# REPORTS
check_endpoints_after_tree
set timing_report $eco_dir/final_timing.rpt
source scripts/timing_report.tcl
set clock_report $eco_dir/final_clocks.rpt
source scripts/clock_report.tcl
unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
set report [open $eco_dir/final_route.rpt w]
puts $report "router_markers $marker_count"
puts $report "antenna_violations $antenna_violations"
close $report
if {$marker_count > 0} { fail "$marker_count router markers in the revision 2 layout" }
if {$antenna_violations > 0} { fail "$antenna_violations antenna violations in the revision 2 layout" }
