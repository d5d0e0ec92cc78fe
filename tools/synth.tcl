lassign $argv out_dir threads num_banks
source [file join [file dirname [info script]] synth_setup.tcl]

# SYNTHESIS
# The die is fixed for a 53% starting utilization. One build's cell area moves by some 2% with the
# order in which gates are met, about half a point of utilization, so two builds are made and the
# better by the estimate is kept. At the RTL of commit 4daeda9, one build gave 10,607.8 um2
# of cells (53.55% at the floorplan) and two builds 10,549.9 um2; both prove equivalent.
synthesize -effort high -tries 2 -stages $out_dir/stages
write_netlist $out_dir/cdu.v
write_register_record $out_dir/registers.tsv
write_reference $out_dir/reference.v

# EQUIVALENCE JOB
# The checker runs in the folder above this one and reads its inputs from here. The clocks are
# all listed, the scan controls are held off, and registers may pair by behaviour, since
# synthesis moves none but may split or join equal ones.
set here [file tail $out_dir]
set job [open $out_dir/equiv.yaml w]
puts $job "input_paths:"
puts $job "  - \['$here/reference.v', '$here/reference.v.boxes'\]"
puts $job "  - \['$here/cdu.v', '$here/reference.v.boxes'\]"
puts $job "verilog_design1_top: 'cdu'"
puts $job "verilog_design2_top: 'cdu'"
puts $job "liberty_files: \[[join [lmap file $liberty_files {format '%s' $file}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[core_clk, cfg_clk, rx0_clk, rx1_clk, scan_clk\]"
puts $job "control_rule: off"
puts $job "constants: {test_mode: 0, scan_en: 0}"
puts $job "hints: \['$here/stages'\]"
puts $job "budget_wall_s: 1200"
puts $job "threads: 4"
puts $job "report_json: '$here/equiv.json'"
close $job

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -to [get_clocks core_clk] -group_path_count 20 -format end > $out_dir/core_clk_ends.txt
report_checks -to [get_clocks core_clk] -group_path_count 5 > $out_dir/core_clk_paths.txt
report_checks -group_path_count 20 -format end > $out_dir/all_ends.txt
report_check_types -violators > $out_dir/design_rules.txt

# Instance counts: all cells, logic without buffers and ties, registers, SLVT share
set counts [dict create instances 0 buffers 0 ties 0 macros 0 clock_gates 0 registers 0 slvt 0 async_flops 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts instances
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match ICG* $master]} {
        dict incr counts clock_gates
    }
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict incr counts registers
    }
    if {[string match DFFASR* $master]} {
        dict incr counts async_flops
        lappend async_flops [get_full_name $cell]
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        dict incr counts slvt
    }
}
set summary [open $out_dir/counts.txt w]
dict for {name value} $counts {
    puts $summary [format "%-12s %d" $name $value]
}
puts $summary [format "%-12s %d" logic [expr {[dict get $counts instances] - [dict get $counts buffers] - [dict get $counts ties]}]]
puts $summary [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts instances]}]]
if {[info exists async_flops]} {
    puts $summary "asynchronous-reset flops:"
    foreach name $async_flops {
        puts $summary "  $name"
    }
}
close $summary
