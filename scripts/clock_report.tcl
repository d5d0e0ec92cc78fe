source scripts/clock_arrivals.tcl

# GROUPS
set groups {}
# The register files are no registers to the timer, so their clock pins are
# found by name.
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeregfile*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {rclk wclk}} { lappend macro_pins $pin }
  }
}
set flop_pins {}
set gated_pins {}
foreach pin [clock_sinks core_clk] {
  set cell [get_cells -of_objects $pin]
  if {[string match {u_pacer.pending*} [get_full_name $cell]]} {
    lappend gated_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
lappend groups core_clk all [concat $flop_pins $gated_pins $macro_pins] core_clk flops $flop_pins core_clk gated $gated_pins core_clk macros $macro_pins
foreach port {tx0 tx1} {
  set launch [get_pins -quiet [list u_${port}.lane_data*/CLK u_${port}.lane_frame*/CLK u_${port}.divider*/CLK u_${port}.phase*/CLK]]
  lappend groups core_clk ${port}_leaf $launch
}
foreach port {rx0 rx1} {
  set capture [get_pins -quiet [list u_${port}.rise_*/CLK u_${port}.fall_*/CLK]]
  lappend groups ${port}_clk capture $capture
  lappend groups ${port}_clk all [clock_sinks ${port}_clk]
}
lappend groups cfg_clk all [clock_sinks cfg_clk]

# REPORT
# A session with one corner loaded names its scene in clock_scenes.
if {![info exists clock_scenes]} { set clock_scenes {slow fast} }
set report [open $clock_report w]
puts $report [format "%-7s %-8s %-6s %6s %8s %8s %8s %8s" scene clock group sinks min max mean skew]
foreach scene $clock_scenes {
  foreach {clock group pins} $groups {
    set figures [group_figures $pins $scene $clock]
    if {[dict get $figures count] == 0} {
      puts $report [format "%-7s %-8s %-6s %6d" $scene $clock $group 0]
      continue
    }
    dict with figures {
      puts $report [format "%-7s %-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $scene $clock $group $count $min $max $mean $skew]
    }
  }
  # The forwarded clock leaves from its port, so its insertion is the arrival there.
  foreach port {tx0 tx1} {
    set value [clock_arrival [get_ports ${port}_clk] $scene ${port}_clk]
    puts $report [format "%-7s %-8s %-9s %6s %8s %8.1f" $scene ${port}_clk port - - $value]
  }
}
close $report
