source scripts/measure_setup.tcl

# REGISTER FILE CLOCK GATES
# Each macro clock pin must be driven by one clock gate. The table gives the
# worst setup slack at the gate's enable and, beside it, at the macro input
# that takes the same enable. Before the clock tree both clocks are ideal,
# so the gate's check comes out as early as the macro's, and the enable must
# keep the gate's own delay to the macro pin (gate_allowance) on top.
set gate_allowance [expr {[info exists ::env(GATE_ALLOWANCE_PS)] ? $::env(GATE_ALLOWANCE_PS) : 0}]
set table $out_dir/gate_enables-$corner.csv
set rows {}
set failures 0
set gates 0
foreach cell [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach {clock_pin enable_pin} {rclk ren_in wclk wen_in} {
    # The tree builder may put a buffer behind the gate.
    set pin [get_pins [get_full_name $cell]/$clock_pin]
    set buffers 0
    while {1} {
      set net [get_nets -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $drivers] != 1} { fail "[get_full_name $pin] has [llength $drivers] drivers" }
      set gate [get_cells -of_objects $drivers]
      if {![string match BUF* [get_property $gate ref_name]] || $buffers > 4} { break }
      incr buffers
      set pin [get_pins [get_full_name $gate]/A]
    }
    if {![string match ICG* [get_property $gate ref_name]]} {
      fail "$clock_pin of [get_full_name $cell] is driven by [get_full_name $gate], no clock gate"
    }
    incr gates
    set slacks {}
    foreach end [list [get_full_name $gate]/ENA [get_full_name $cell]/$enable_pin] {
      set path [find_timing_paths -to [get_pins $end] -path_delay max -group_path_count 1]
      if {![llength $path]} { fail "no setup path ends at $end" }
      lappend slacks [get_property [lindex $path 0] slack]
    }
    lassign $slacks gate_slack macro_slack

    # Clock arrivals at the gate and at the macro pin, once the tree exists
    set delay ""
    if {$tree_built} {
      set gate_clock [get_pins [get_full_name $gate]/CLK]
      set macro_clock [get_pins [get_full_name $cell]/$clock_pin]
      set delay [expr {[lindex [arrival_of [arrivals $macro_clock] "core_clk ^ r" $macro_clock] 1] -
                       [lindex [arrival_of [arrivals $gate_clock] "core_clk ^ r" $gate_clock] 1]}]
    }
    set ok [expr {$gate_slack - $gate_allowance >= 0}]
    if {!$ok} { incr failures }
    lappend rows [list [get_full_name $cell] $clock_pin [get_full_name $gate] $gate_slack $macro_slack $ok $buffers $delay]
  }
}
if {$gates != $core_macro_pins} { fail "$gates gated macro clock pins, not $core_macro_pins" }

set file [open $table w]
puts $file "macro,pin,gate,buffers_after_gate,gate_to_pin_ps,enable_slack_ps,macro_input_slack_ps,meets"
foreach row [lsort -real -index 3 $rows] {
  lassign $row macro pin gate gate_slack macro_slack ok buffers delay
  set delay [expr {$delay eq "" ? "-" : [format %.1f $delay]}]
  puts $file [format "%s,%s,%s,%d,%s,%.1f,%.1f,%s" $macro $pin $gate $buffers $delay $gate_slack $macro_slack [expr {$ok ? "yes" : "no"}]]
}
close $file

puts "measuring register file clock gate enables at $corner, clocks $clocks, parasitics $parasitics"
foreach row [lrange [lsort -real -index 3 $rows] 0 9] {
  lassign $row macro pin gate gate_slack macro_slack ok buffers delay
  set delay [expr {$delay eq "" ? "-" : [format %.1f $delay]}]
  puts [format "%-40s %-4s enable %7.1f ps  macro input %7.1f ps  gate to pin %s ps through %d buffer" \
    $macro $pin $gate_slack $macro_slack $delay $buffers]
}
puts [format "%s: %d of %d gate enables keep %g ps of slack or more at %s (%s)" \
  [expr {$failures ? "FAIL" : "PASS"}] [expr {$gates - $failures}] $gates $gate_allowance $corner $table]
exit [expr {$failures > 0}]
