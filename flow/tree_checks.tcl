# CONSTRAINTS AFTER THE TREE
# Once the port budgets count from a reference pin, input ports that the
# design leaves unread are listed as unconstrained endpoints. They carry no
# path, so they are reported and passed, as are the spare flops' clock pins.
# Any other untimed endpoint fails. The check times the mode of commands,
# which the messages name when it is given.
proc check_endpoints_after_tree {{mode ""}} {
  set in_mode [expr {$mode eq "" ? "" : " in $mode mode"}]

  # A clock that reaches a clock pin with one edge alone leaves the checks of
  # the other edge out, while the endpoint report may still count the
  # register as clocked. A clock gate whose rising arc the timer drops does
  # this to every register and register file behind it. Every library clock
  # pin is read, since the register files' write clocks are no register
  # clock pins to the timer.
  set clock_pins [get_pins -hierarchical * -filter is_clock]
  if {![llength $clock_pins]} { fail "no clock pins found$in_mode" }
  set one_edge {}
  set cells {}
  foreach pin $clock_pins {
    if {[edge_arrives $pin rise] == [edge_arrives $pin fall]} { continue }
    lappend one_edge [get_full_name $pin]
    dict incr cells "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
  }
  if {[llength $one_edge]} {
    puts "clock pins with one clock edge$in_mode: [join [lmap {cell count} $cells {list $count $cell}] {, }]"
    fail "[llength $one_edge] clock pins see one clock edge$in_mode: [join [lrange $one_edge 0 9] {, }]"
  }

  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  set block [ord::get_db_block]
  set unread {}
  set spares 0
  set other {}
  foreach name [untimed_items $report] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      lappend unread $name
    } elseif {[spare_clock_pin $name]} {
      incr spares
    } else {
      lappend other $name
    }
  }
  if {[llength $unread]} { puts "unread inputs$in_mode, not timed: [join $unread {, }]" }
  if {$spares} { puts "spare flop clock pins tied low$in_mode, not timed: $spares" }
  if {[llength $other]} {
    puts $report
    fail "constraints leave [llength $other] endpoints or registers untimed$in_mode: [join [lrange $other 0 9] {, }]"
  }
}

proc edge_arrives {pin edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "-INF"} { return 0 }
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    fail "can't read the $edge arrival '$arrival' at [get_full_name $pin]"
  }
  return 1
}

# ENDPOINTS OF BOTH MODES
# Shift mode passes the same unread inputs and spare clock pins, and nothing
# else. Commands then go back to the functional mode.
proc check_endpoints_in_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    check_endpoints_after_tree $mode
  }
  set_mode func
}

# ROUTER MARKERS
proc count_markers {report_file} {
  if {![file exists $report_file]} { fail "no router report $report_file" }
  set count 0
  set report [open $report_file]
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $report
  return $count
}
