source flow/spare_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [spare_floorplan]
set regions {rx0 tx0 rx1 tx1 axi column pacer}

# ROWS AND FIXED CELLS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box dy]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [lindex $rows 0 5]
set site_width [lindex $rows 0 4]
set fixed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { continue }
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_free {y x1 x2} {
  set covered 0
  foreach row $::rows {
    lassign $row ry rx1 rx2
    if {$ry == $y && $rx1 <= $x1 && $x2 <= $rx2} { set covered 1 }
  }
  if {!$covered} { return 0 }
  if {[dict exists $::fixed $y]} {
    foreach span [dict get $::fixed $y] {
      lassign $span fx1 fx2
      if {$fx1 < $x2 && $x1 < $fx2} { return 0 }
    }
  }
  return 1
}

proc distance {ax ay bx by} { expr {abs($ax - $bx) + abs($ay - $by)} }

# Distance from a point to the outline of a group whose lower left is x, y
proc group_distance {px py x y} {
  set dx [expr {max(0, $x - $px, $px - $x - $::group_width)}]
  set dy [expr {max(0, $y - $py, $py - $y - 2 * $::row_height)}]
  return [expr {$dx + $dy}]
}

# GROUP WIDTH
set row_widths {}
foreach cells $spare_rows {
  set width 0
  foreach {role cell} $cells {
    set width [expr {$width + [[[ord::get_db] findMaster [spare_role_master $role]] getWidth]}]
  }
  lappend row_widths $width
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# A group with its lower left at x, y on a row: its region, or empty where it
# may not stand.
proc group_fits {x y} {
  set box [list $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height}]]
  if {[spare_forbidden $::plan $box] ne ""} { return "" }
  if {![row_free $y $x [lindex $box 2]] || ![row_free [expr {$y + $::row_height}] $x [lindex $box 2]]} { return "" }
  return [spare_region $::plan [expr {$x + $::group_width / 2}] [expr {$y + $::row_height}]]
}

# PLACED LOGIC
# The function's cells are binned at 2 um, each bin weighted by its cell area
# and given to the region whose groups serve it.
set bin [expr {round(2.0 * $dbu)}]
set function_area 0.0
set function_count 0
foreach region $regions {
  dict set region_area $region 0.0
  dict set region_bins $region {}
}
foreach inst [function_cells] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  lassign [spare_legal_point $plan {*}[box_center [$inst getBBox]]] x y
  set region [spare_home $plan $x $y]
  set key [list $region [expr {$x / $bin}] [expr {$y / $bin}]]
  if {[info exists bin_area($key)]} {
    set bin_area($key) [expr {$bin_area($key) + $area}]
  } else {
    set bin_area($key) $area
  }
  dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  set function_area [expr {$function_area + $area}]
  incr function_count
}
set all_bins {}
foreach key [lsort -dictionary [array names bin_area]] {
  lassign $key region bx by
  set entry [list [expr {($bx * $bin) + $bin / 2}] [expr {($by * $bin) + $bin / 2}] $bin_area($key)]
  dict lappend region_bins $region $entry
  lappend all_bins $entry
}

# GROUPS FOR REACH
# A greedy cover of the logic bins from sites on a 4 um grid puts the first
# groups where the reach needs them. It covers with a share of the reach, so
# that legalization and repair can move cells a little without leaving it.
# Each row also offers the easternmost site that fits within 2 um of the
# core's east edge, since the strip between the last queue macro and that
# edge is narrower than two grid steps and the grid can miss it.
set grid [expr {round(4.0 * $dbu)}]
set cover_reach [expr {$spare_reach * $spare_cover_share * $dbu}]
set core [$block getCoreArea]
set east_site [expr {[$core xMin] + ([$core xMax] - $group_width - [$core xMin]) / $site_width * $site_width}]
set sites {}
for {set y [$core yMin]} {$y + 2 * $row_height <= [$core yMax]} {incr y [expr {15 * $row_height}]} {
  set last_x {}
  for {set x [$core xMin]} {$x + $group_width <= [$core xMax]} {incr x $grid} {
    set region [group_fits $x $y]
    if {$region ne ""} { lappend sites [list $x $y $region] }
    set last_x $x
  }
  for {set x $east_site} {$x > $last_x && $x >= $east_site - round(2.0 * $dbu)} {incr x -$site_width} {
    set region [group_fits $x $y]
    if {$region ne ""} {
      lappend sites [list $x $y $region]
      break
    }
  }
}
puts "cover sites [llength $sites]"
set uncovered {}
set index 0
foreach entry $all_bins {
  dict set uncovered $index 1
  incr index
}
foreach site $sites {
  lassign $site x y
  set reached {}
  set index 0
  foreach entry $all_bins {
    if {[group_distance {*}[lrange $entry 0 1] $x $y] <= $cover_reach} { lappend reached $index }
    incr index
  }
  lappend site_reach $reached
}
set centres {}
while {[dict size $uncovered]} {
  set best -1
  set best_count 0
  set index 0
  foreach reached $site_reach {
    set count 0
    foreach bin_index $reached {
      if {[dict exists $uncovered $bin_index]} { incr count }
    }
    if {$count > $best_count} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best < 0} {
    foreach bin_index [lrange [dict keys $uncovered] 0 40] {
      puts "beyond reach: [lmap v [lrange [lindex $all_bins $bin_index] 0 1] { expr {$v / double($dbu)} }]"
    }
    fail "[dict size $uncovered] logic bins lie beyond the reach of every site"
  }
  foreach bin_index [lindex $site_reach $best] { dict unset uncovered $bin_index }
  lassign [lindex $sites $best] x y region
  lappend centres [list $region [expr {$x + $group_width / 2}] [expr {$y + $row_height}] held]
}
set cover_count [llength $centres]

# GROUPS PER REGION
# The rest go one at a time to the region furthest below its share of the
# placed logic, and every region with logic has its least number.
foreach region $regions {
  set share [expr {[dict get $region_area $region] / $function_area}]
  dict set target $region [expr {$spare_groups * $share}]
  dict set counts $region 0
}
foreach centre $centres { dict incr counts [lindex $centre 0] }
foreach region $regions {
  if {[dict get $region_area $region] > 0 && [dict get $counts $region] < $spare_region_least} {
    dict set target $region [expr {max([dict get $target $region], $spare_region_least)}]
  }
}
set given [llength $centres]
while {$given < $spare_groups} {
  set best ""
  foreach region $regions {
    set deficit [expr {[dict get $target $region] - [dict get $counts $region]}]
    if {$best eq "" || $deficit > $best_deficit} {
      set best $region
      set best_deficit $deficit
    }
  }
  dict incr counts $best
  incr given
}
if {$given != $spare_groups} { fail "$cover_count groups for reach, over the $spare_groups of the plan" }

# GROUP CENTRES
# Weighted k-means over each region's bins. The groups placed for reach stay,
# and the others start from the bins at equal steps of the region's logic
# from west to east.
foreach region $regions {
  set held [lmap centre $centres { if {[lindex $centre 0] eq $region} { lrange $centre 1 2 } else { continue } }]
  set free [expr {[dict get $counts $region] - [llength $held]}]
  if {$free <= 0} { continue }
  set bins [lsort -integer -index 0 [dict get $region_bins $region]]
  set total [dict get $region_area $region]
  set seeds {}
  set running 0.0
  set next 0
  foreach entry $bins {
    lassign $entry x y area
    set running [expr {$running + $area}]
    while {$next < $free && $running >= ($next + 0.5) * $total / $free} {
      lappend seeds [list $x $y]
      incr next
    }
  }
  for {set round 0} {$round < 30} {incr round} {
    set all [concat $held $seeds]
    set sums [lrepeat [llength $all] {0.0 0.0 0.0}]
    foreach entry $bins {
      lassign $entry x y area
      set best 0
      set best_distance {}
      set index 0
      foreach seed $all {
        set d [distance $x $y {*}$seed]
        if {$best_distance eq "" || $d < $best_distance} {
          set best $index
          set best_distance $d
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy sa
      lset sums $best [list [expr {$sx + $x * $area}] [expr {$sy + $y * $area}] [expr {$sa + $area}]]
    }
    set seeds [lmap sum [lrange $sums [llength $held] end] seed $seeds {
      lassign $sum sx sy sa
      if {$sa > 0} { list [expr {round($sx / $sa)}] [expr {round($sy / $sa)}] } else { set seed }
    }]
  }
  foreach seed $seeds { lappend centres [list $region {*}$seed free] }
}

# SITES
# Each centre takes the nearest pair of rows with room for the group inside
# its region, clear of taps, channels, mouths and lane areas. Groups for
# reach are placed first.
set step [expr {8 * $site_width}]
set numbers {}
set groups {}
set order [concat [lsearch -all -inline -index 3 $centres held] [lsearch -all -inline -index 3 $centres free]]
foreach centre $order {
  lassign $centre region cx cy
  set found {}
  foreach reach {8.0 20.0 60.0} {
    set search [expr {round($reach * $dbu)}]
    set candidates {}
    foreach row $rows {
      lassign $row ry rx1 rx2 orient site
      if {abs($ry + $row_height - $cy) > $search} { continue }
      for {set dx -$search} {$dx <= $search} {incr dx $step} {
        set x [expr {$rx1 + (($cx - $group_width / 2 + $dx - $rx1) / $site) * $site}]
        lappend candidates [list [distance [expr {$x + $group_width / 2}] [expr {$ry + $row_height}] $cx $cy] $x $ry]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate d x y
      if {[group_fits $x $y] eq $region} {
        set found [list $x $y]
        break
      }
    }
    if {[llength $found]} { break }
  }
  if {![llength $found]} { fail "no room for a spare group of $region near ([expr {$cx / double($dbu)}], [expr {$cy / double($dbu)}])" }
  lassign $found x y
  lappend groups [list $region $x $y]
  dict lappend fixed $y [list $x [expr {$x + $group_width}]]
  dict lappend fixed [expr {$y + $row_height}] [list $x [expr {$x + $group_width}]]
}

# NAMES
# Groups are numbered in each region from south to north, then west to east.
set named {}
foreach region $regions {
  set number 0
  foreach group [lsort -integer -index 1 [lsort -integer -index 2 [lsearch -all -inline -index 0 $groups $region]]] {
    lappend named [list [format "spare_%s_%02d" $region $number] {*}$group]
    incr number
  }
}
set groups $named

# CELLS
# Gates and ties are dont_touch, so that no repair sizes, buffers or removes
# them. The flops are left free, because the tree builder stops on a
# dont_touch flop. Their clock pins are tied low, so no tree or chain takes
# them.
set spare_cells {}
foreach group $groups {
  lassign $group name region x y
  set row_y $y
  foreach cells $spare_rows {
    set orient [lindex [lsearch -inline -integer -index 0 $rows $row_y] 3]
    set cell_x $x
    foreach {role cell} $cells {
      set master [[ord::get_db] findMaster [spare_role_master $role]]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      set cell_x [expr {$cell_x + [$master getWidth]}]
      lappend spare_cells $inst
    }
    set row_y [expr {$row_y + $row_height}]
  }
  foreach tie {tielo_0 tielo_1} {
    set net [odb::dbNet_create $block ${name}_${tie}_net]
    [[$block findInst ${name}_$tie] findITerm L] connect $net
  }
  foreach cells $spare_rows {
    foreach {role cell} $cells {
      if {[string match tie* $role]} { continue }
      set inst [$block findInst ${name}_$role]
      set net [$block findNet ${name}_[spare_tie_of $role]_net]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
  }
}
global_connect
foreach inst $spare_cells {
  if {![string match DFF* [[$inst getMaster] getName]]} { set_dont_touch [get_cells [$inst getName]] }
}
foreach group $groups {
  set_dont_touch [get_nets [list [lindex $group 0]_tielo_0_net [lindex $group 0]_tielo_1_net]]
}

# REACH
# Every function cell must have a group within the reach of the plan, counted
# from where legalization will put it. The number of groups within reach
# tells how large a fix the spares round a cell can take.
set worst 0
set worst_cell ""
set within {}
foreach inst [function_cells] {
  lassign [spare_legal_point $plan {*}[box_center [$inst getBBox]]] px py
  set nearest {}
  set count 0
  foreach group $groups {
    set d [group_distance $px $py {*}[lrange $group 2 3]]
    if {$nearest eq "" || $d < $nearest} { set nearest $d }
    if {$d <= $spare_reach * $dbu} { incr count }
  }
  lappend within $count
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
set within [lsort -integer $within]

# REPORT
set spare_area 0.0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set report [open $build_dir/spares.rpt w]
set lines [list \
  [format "groups %d of %d cells, %.3f um2 each" [llength $groups] [expr {[llength $spare_cells] / [llength $groups]}] [expr {$spare_area / [llength $groups]}]] \
  [format "spare_cells %d, %.2f%% of %d function cells" [llength $spare_cells] [expr {100.0 * [llength $spare_cells] / $function_count}] $function_count] \
  [format "spare_area_um2 %.1f, %.2f%% of %.1f um2 of function cells" $spare_area [expr {100 * $spare_area / $function_area}] $function_area] \
  [format "utilization_pct %.2f without spares, %.2f with" [expr {100 * ($fixed_area + $function_area) / $core_area}] [expr {100 * ($fixed_area + $function_area + $spare_area) / $core_area}]] \
  [format "groups_for_reach %d" $cover_count] \
  [format "groups_within_reach %d least, %d median" [lindex $within 0] [lindex $within [expr {[llength $within] / 2}]]] \
  [format "reach_um %.2f worst (%s), limit %.1f" [expr {$worst / double($dbu)}] $worst_cell $spare_reach]]
foreach region $regions {
  lappend lines [format "region %-6s logic_um2 %7.1f share_pct %5.1f groups %2d" $region [dict get $region_area $region] \
    [expr {100 * [dict get $region_area $region] / $function_area}] [dict get $counts $region]]
}
foreach group $groups {
  lassign $group name region x y
  lappend lines [format "group %s at %.3f %.3f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
if {$worst > $spare_reach * $dbu} {
  fail [format "%s is %.1f um from the nearest spare group, over the %.1f um reach" $worst_cell [expr {$worst / double($dbu)}] $spare_reach]
}
