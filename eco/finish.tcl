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

# PATHS OF THE CHANGE
# Setup at SS and hold at FF through the hold flop and the gates at the slot
# reservation, for the budgets of the plan.
set paths [open $eco_dir/final_eco_paths.rpt w]
set spares [open $eco_dir/spares_used.csv]
gets $spares
while {[gets $spares line] >= 0} {
  lassign [split $line ,] cell master x y purpose
  if {![string match "space gate*" $purpose] && ![string match "CTRL.EMIT_HOLD*" $purpose]} { continue }
  foreach pin [get_pins $cell/*] {
    if {[get_property $pin direction] ne "input"} { continue }
    foreach {scene delay} {slow max fast min} {
      set found [find_timing_paths -through $pin -scenes $scene -path_delay $delay -group_path_count 1]
      if {![llength $found]} { continue }
      set path [lindex $found 0]
      puts $paths [format "%-8s %-4s %-34s %8.1f ps  %s -> %s" $scene $delay [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $spares
close $paths
unset_case_analysis [get_ports {test_mode scan_en scan_in* scan_clk}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_electrical.rpt
set report [open $eco_dir/final_route.rpt w]
puts $report "router_markers $marker_count"
puts $report "antenna_violations $antenna_violations"
close $report
if {$marker_count > 0} { fail "$marker_count router markers in the revision 2 layout" }
if {$antenna_violations > 0} { fail "$antenna_violations antenna violations in the revision 2 layout" }
