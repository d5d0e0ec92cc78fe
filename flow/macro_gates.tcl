# REGISTER FILE CLOCK GATES
# Each port of a register file has its own clock gate, which drives that
# port's clock pin alone. The gate is found from the pin and placed beside
# it, in the pin channel that the macro faces, just outside the halo: the
# read gate on the row of the rclk pin, the write gate on the row below, so
# that the gated net is a short stub on the channel side. The gates stay
# FIRM from here on, so that placement, legalization and the spare groups
# work round them and the stub keeps its length.
proc place_macro_gates {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [$row_height dy]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set fixed {}
  foreach level [lsort -integer -unique [lmap row $rows { lindex $row 0 }]] { dict set fixed $level {} }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { continue }
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set placed {}
  set macros 0
  foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} { continue }
    incr macros
    set macro_box [$inst getBBox]
    foreach pin {rclk wclk} row_offset {0 -1} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
      set gate NULL
      set loads 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set gate [$other getInst] } else { incr loads }
      }
      if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]] || $loads != 1} {
        fail "[$inst getName]/$pin is not driven by a clock gate of its own"
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set width [[$gate getMaster] getWidth]
      set west [expr {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x}]

      # The row that holds the pin, or the one below it for the write gate
      set levels [lsort -integer -unique [lmap row $rows { lindex $row 0 }]]
      set index -1
      for {set i 0} {$i < [llength $levels]} {incr i} {
        set y1 [lindex $levels $i]
        if {$y1 <= $pin_y && $pin_y < $y1 + $row_height} { set index $i; break }
      }
      if {$index < 0} { fail "no row holds the $pin pin of [$inst getName]" }
      set y1 [lindex $levels [expr {$index + $row_offset}]]
      if {$west} {
        set x [expr {[$macro_box xMin] - $halo - $width}]
      } else {
        set x [expr {[$macro_box xMax] + $halo}]
      }
      set found 0
      foreach row $rows {
        lassign $row ry1 ry2 rx1 rx2 orient site
        if {$ry1 != $y1 || $rx2 <= $x || $x + $width <= $rx1} { continue }
        set found 1
        break
      }
      if {!$found} { fail "no row segment at the $pin pin of [$inst getName]" }
      if {$west} {
        set x [expr {$rx1 + (($x - $rx1) / $site) * $site}]
      } else {
        set x [expr {$rx1 + (($x - $rx1 + $site - 1) / $site) * $site}]
      }
      # Step away from the macro past the row's end cap and any other fixed cell.
      set step [expr {$west ? -$site : $site}]
      for {set tries 0} {$tries < 40} {incr tries} {
        set clear 1
        foreach span [dict get $fixed $y1] {
          lassign $span fx1 fx2
          if {$fx1 < $x + $width && $x < $fx2} { set clear 0 }
        }
        if {$clear} { break }
        set x [expr {$x + $step}]
      }
      if {!$clear} { fail "no free sites beside the $pin pin of [$inst getName]" }
      if {$x < $rx1 || $x + $width > $rx2} { fail "the $pin gate of [$inst getName] falls off its row" }
      dict lappend fixed $y1 [list $x [expr {$x + $width}]]
      $gate setOrient $orient
      $gate setLocation $x $y1
      $gate setPlacementStatus FIRM
      lappend placed $gate
      puts [format "%s/%s gate %s at %.3f %.3f, %s side" [$inst getName] $pin [$gate getName] \
        [expr {double($x) / $dbu}] [expr {double($y1) / $dbu}] [expr {$west ? "west" : "east"}]]
    }
  }
  if {[llength $placed] != 2 * $macros || $macros != 20} {
    fail "[llength $placed] register file clock gates placed for $macros macros, not 40 for 20"
  }
  # No two gates may share a site.
  foreach a $placed {
    foreach b $placed {
      if {$a eq $b} { continue }
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
          [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        fail "clock gates [$a getName] and [$b getName] overlap"
      }
    }
  }
  puts "register file clock gates placed: [llength $placed]"
  return $placed
}
