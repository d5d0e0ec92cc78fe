# Late (or early) arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin scene clock {side late}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} { return {} }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} { return {} }
  return [set $side]
}

# Register clock pins of a clock, by the rising edge that clocks them
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend pins $pin
  }
  return $pins
}

proc group_figures {pins scene clock} {
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $scene $clock]
    if {$value ne ""} { lappend values $value }
  }
  if {![llength $values]} { return {count 0} }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list count [llength $values] min $low max $high mean $mean skew [expr {$high - $low}]]
}
