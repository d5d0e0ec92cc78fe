# CONSTRAINTS AFTER THE TREE
# Once the port budgets count from a reference pin, input ports that the
# design leaves unread are listed as unconstrained endpoints. They carry no
# path, so they are reported and passed, as are the spare flops' clock pins.
# Any other untimed endpoint fails.
proc check_endpoints_after_tree {} {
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
  if {[llength $unread]} { puts "unread inputs, not timed: [join $unread {, }]" }
  if {$spares} { puts "spare flop clock pins tied low, not timed: $spares" }
  if {[llength $other]} {
    puts $report
    fail "constraints leave [llength $other] endpoints or registers untimed: [join [lrange $other 0 9] {, }]"
  }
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
