# SPARE GROUP
# Each group is two rows of cells. Every input is held by one of the two tie-low
# cells, and the tie-high cell is a constant for a later fix. Names end in the
# cell's role and a number, as in spare_pacer_03_aoi22_1.
set spare_rows {
  {dff_0 DFFHQNx1 dff_1 DFFHQNx1 aoi22_0 AOI22x1 aoi22_1 AOI22x1 xor2_0 XOR2x1 tielo_0 TIELOx1}
  {oai22_0 OAI22x1 nand2_0 NAND2x1 nand2_1 NAND2x1 nor2_0 NOR2x1 nor2_1 NOR2x1 and2_0 AND2x2
   or2_0 OR2x2 buf_0 BUFx2 buf_1 BUFx2 inv_0 INVx1 inv_1 INVx1 tielo_1 TIELOx1 tiehi_0 TIEHIx1}
}
set spare_ties {dff_* tielo_0 aoi22_* tielo_0 xor2_* tielo_0 * tielo_1}
set spare_flavor L

proc spare_role_master {role} {
  foreach row $::spare_rows {
    if {[dict exists $row $role]} { return [dict get $row $role]_ASAP7_75t_$::spare_flavor }
  }
  return ""
}

proc spare_tie_of {role} {
  foreach {pattern tie} $::spare_ties {
    if {[string match $pattern $role]} { return $tie }
  }
}

proc spare_name_parts {name} {
  if {[regexp {^spare_([a-z0-9]+)_([0-9]+)_([a-z0-9]+_[0-9]+)$} $name -> region index role]} {
    return [list $region $index $role]
  }
  return {}
}

# FLOORPLAN PARTS
# The parts are found from the macros: the bank array, the pin channels
# between the banks that face each other (MY west of R0), the queue pairs and
# the port quarters of the south strip.
proc spare_floorplan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::macro_halo * $dbu)}]
  set mouth [expr {round($::channel_mouth * $dbu)}]
  set core [$block getCoreArea]
  set banks {}
  set queues {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::bank_master} { lappend banks $inst }
    if {$master eq $::queue_master} { lappend queues $inst }
  }
  set ax1 [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] xMin }]]
  set ay1 [tcl::mathfunc::min {*}[lmap inst $banks { [$inst getBBox] yMin }]]
  set ax2 [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] xMax }]]
  set ay2 [tcl::mathfunc::max {*}[lmap inst $banks { [$inst getBBox] yMax }]]
  set plan [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    array [list $ax1 $ay1 $ax2 $ay2] halo $halo]

  dict set plan macros [lmap inst [concat $banks $queues] {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }]

  # Pin channels, with their mouths
  set channels {}
  foreach macros [list $banks $queues] open {both top} {
    foreach left $macros {
      if {[$left getOrient] ne "MY"} { continue }
      set lbox [$left getBBox]
      foreach right $macros {
        set rbox [$right getBBox]
        if {[$right getOrient] ne "R0" || [$rbox yMin] != [$lbox yMin]} { continue }
        set gap [expr {[$rbox xMin] - [$lbox xMax]}]
        if {$gap <= 0 || $gap > round(20.0 * $dbu)} { continue }
        set y1 [$lbox yMin]
        set y2 [$lbox yMax]
        if {$macros eq $banks} {
          set y1 $ay1
          set y2 $ay2
        }
        set bottom [expr {$open eq "both" ? $y1 - $halo - $mouth : $y1}]
        lappend channels [list [$lbox xMax] $bottom [$rbox xMin] [expr {$y2 + $halo + $mouth}]]
      }
    }
  }
  dict set plan channels [lsort -unique $channels]

  # Lane areas
  set lanes {}
  foreach port {rx0 tx0 rx1 tx1} {
    if {[string match rx* $port]} {
      set pattern "^(u_${port}\\.(rise|fall)_(data|frame)|port_in_${port}_|rx_delay_${port}_)"
    } else {
      set pattern "^(u_${port}\\.(lane_data|lane_frame)|port_out_${port}_)"
    }
    set boxes {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} { lappend boxes [$inst getBBox] }
    }
    foreach bterm [$block getBTerms] {
      if {![string match ${port}_* [$bterm getName]]} { continue }
      foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
    }
    if {![llength $boxes]} { error "no lane cells of $port" }
    set margin [expr {round($::spare_lane_margin * $dbu)}]
    dict set lanes $port [list \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
      [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
      [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
  }
  dict set plan lanes $lanes

  # Central column: the widest gap between bank columns
  set spans {}
  foreach span [lsort -integer -index 0 [lmap inst $banks { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]] {
    lassign $span x1 x2
    if {[llength $spans] && $x1 <= [lindex $spans end 1]} {
      lset spans end 1 [expr {max($x2, [lindex $spans end 1])}]
    } else {
      lappend spans $span
    }
  }
  set widest 0
  foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > $widest} {
      set widest [expr {[lindex $right 0] - [lindex $left 1]}]
      dict set plan column [list [lindex $left 1] [lindex $right 0]]
    }
  }

  # Regions
  set die [$block getDieArea]
  set quarter [expr {[$die dx] / 4.0}]
  dict set plan south_top [expr {$ay1 - $halo}]
  dict set plan quarter $quarter
  return $plan
}

# The region of a point: a port's quarter of the south strip, the AXI flank
# west of the array, the bank column between the array's edges, and the pacer
# band, which is the north band and the east flank.
proc spare_region {plan x y} {
  lassign [dict get $plan array] ax1 ay1 ax2 ay2
  set halo [dict get $plan halo]
  if {$y < [dict get $plan south_top]} {
    return [lindex {rx0 tx0 rx1 tx1} [expr {min(3, int($x / [dict get $plan quarter]))}]]
  }
  if {$y > $ay2 + $halo || $x > $ax2 + $halo} { return pacer }
  if {$x < $ax1 - $halo} { return axi }
  return column
}

# The region whose groups serve a cell. A cell in the bank array beside the
# central column, such as one in a pin channel, is served from the nearer of
# the column and the flank on its side.
proc spare_home {plan x y} {
  set region [spare_region $plan $x $y]
  if {$region ne "column"} { return $region }
  lassign [dict get $plan array] ax1 ay1 ax2 ay2
  lassign [dict get $plan column] cx1 cx2
  if {$x < $cx1} { return [expr {$x - $ax1 < $cx1 - $x ? "axi" : "column"}] }
  if {$x > $cx2} { return [expr {$ax2 - $x < $x - $cx2 ? "pacer" : "column"}] }
  return column
}

# Global placement leaves some cells over a macro or its halo, where
# legalization will not keep them. Such a cell counts at the nearest point
# outside every halo along a row or a column.
proc spare_legal_point {plan x y} {
  set step [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  for {set d 0} {$d < 100 * $step} {incr d $step} {
    foreach point [list [list $x $y] [list [expr {$x - $d}] $y] [list [expr {$x + $d}] $y] \
                        [list $x [expr {$y - $d}]] [list $x [expr {$y + $d}]]] {
      lassign $point px py
      set inside 0
      foreach box [dict get $plan macros] {
        lassign $box x1 y1 x2 y2
        if {$px > $x1 && $px < $x2 && $py > $y1 && $py < $y2} { set inside 1; break }
      }
      if {!$inside} { return $point }
    }
  }
  return [list $x $y]
}

proc box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# A box that a group may not touch: a channel or its mouths, or a lane area.
proc spare_forbidden {plan box} {
  foreach channel [dict get $plan channels] {
    if {[box_overlaps $box $channel]} { return channel }
  }
  dict for {port lane} [dict get $plan lanes] {
    if {[box_overlaps $box $lane]} { return "$port lanes" }
  }
  return ""
}

# FUNCTION CELLS
# Every placed standard cell with a signal pin, but the spares.
proc function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} { continue }
    if {![string match CORE* [$master getType]]} { continue }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {$signal} { lappend cells $inst }
  }
  return $cells
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
