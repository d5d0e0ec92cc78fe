proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# CONSTRAINTS
# The clock pins of the spare flops are tied low, so they are listed as
# unclocked and passed. Every other item fails, as does a count in a heading
# that the listed items do not match.
proc spare_clock_pin {name} {
  return [regexp {^spare_[a-z0-9]+_[0-9]+_dff_[0-9]+/CLK$} $name]
}

proc untimed_items {report} {
  set counted 0
  set items {}
  foreach line [split $report "\n"] {
    if {[regexp {There (is|are) ([0-9]+) } $line -> verb count]} {
      incr counted $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      lappend items $name
    } elseif {[string trim $line] ne "" && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      puts $report
      fail "can't read the endpoint report line '$line'"
    }
  }
  if {$counted != [llength $items]} {
    puts $report
    fail "the endpoint report counts $counted items and lists [llength $items]"
  }
  return $items
}

proc check_endpoints {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks
  }
  set spares 0
  set other {}
  foreach name [untimed_items $report] {
    if {[spare_clock_pin $name]} { incr spares } else { lappend other $name }
  }
  if {$spares} { puts "spare flop clock pins tied low, not timed: $spares" }
  if {[llength $other]} {
    puts $report
    fail "constraints leave endpoints or registers untimed: [join [lrange $other 0 9] {, }]"
  }
}

# MACROS
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[lsearch {R0 MY} [$inst getOrient]] < 0} {
      fail "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    # The M4 pins are on their tracks only with the origin on the 48 nm pitch.
    if {$y1 % 48 != 0} {
      fail "macro $name is off the M4 track grid at y [expr {$y1 / double($dbu)}]"
    }
    foreach other $boxes {
      lassign $other other_name ox1 oy1 ox2 oy2
      if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] == 0} { fail "no macro found" }
}

# SUPPLIES
# Before legal placement the cells are off their rails, so only the grid is
# traced then.
proc check_supplies {scope} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open > 0} { fail "$open supply pins unconnected" }
  foreach net {VDD VSS} {
    if {$scope eq "grid"} {
      set status [catch {check_power_grid -net $net -floorplanning} message]
    } else {
      set status [catch {check_power_grid -net $net} message]
    }
    if {$status} { fail "supply net $net: $message" }
  }
}
