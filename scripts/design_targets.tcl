source flow/settings.tcl
source flow/checks.tcl
source scripts/targets.tcl
if {[info exists ::env(LIMITS)]} { source $::env(LIMITS) }
set database $::env(DEF)
if {![file exists $database]} { fail "no database $database" }
source flow/lefs.tcl
read_def $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {ok message} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $message"
  if {!$ok} { incr ::failures }
}

# CELLS
# Fillers, taps and end caps are physical cells only and stay out of the
# counts. Every other instance counts, macros included.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set counts [dict create instances 0 physical 0 macros 0 spares 0 slvt 0 lvt 0 rvt 0]
set banks 0
set queues 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] in $physical} {
    dict incr counts physical
    continue
  }
  dict incr counts instances
  if {[string match spare_* [$inst getName]]} { dict incr counts spares }
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    if {$name eq $bank_master} { incr banks }
    if {$name eq $queue_master} { incr queues }
  } elseif {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  } elseif {[string match *_ASAP7_75t_L $name]} {
    dict incr counts lvt
  } elseif {[string match *_ASAP7_75t_R $name]} {
    dict incr counts rvt
  } else {
    fail "can't tell the threshold flavour of [$inst getName] ($name)"
  }
}
if {[dict get $counts instances] == 0} { fail "$database holds no instances" }
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts "measuring $database"
dict for {name value} $counts {
  puts [format "%-10s %8d" $name $value]
}
puts [format "%-10s %8.1f um2 over a core of %.1f um2" area $area $core_area]

# TARGETS
# The floorplan database gives the starting utilization, and a placed or
# later one the threshold mix and the cell count.
if {$::env(STAGE) eq "floorplan"} {
  set utilization [expr {$area / $core_area}]
  verdict [expr {abs($utilization - $floorplan_utilization) <= $utilization_tolerance}] \
    [format "utilization at the floorplan: %.2f%%, target %.0f%% within %.1f points" \
      [expr {100 * $utilization}] [expr {100 * $floorplan_utilization}] [expr {100 * $utilization_tolerance}]]

  # The spares go in after global placement, so their share is added here.
  source flow/spare_plan.tcl
  set group_area 0.0
  foreach cells $spare_rows {
    foreach {role cell} $cells {
      set spare [[ord::get_db] findMaster [spare_role_master $role]]
      set group_area [expr {$group_area + [$spare getWidth] * double([$spare getHeight]) / $dbu / $dbu}]
    }
  }
  puts [format "utilization with the %d spare groups: %.2f%%" $spare_groups [expr {100 * ($area + $spare_groups * $group_area) / $core_area}]]
} else {
  set share [expr {double([dict get $counts slvt]) / [dict get $counts instances]}]
  verdict [expr {$share <= $slvt_share_limit}] \
    [format "SLVT share: %.1f%% of %d instances, limit %g%%" [expr {100 * $share}] [dict get $counts instances] [expr {100 * $slvt_share_limit}]]
  lassign $bank_range fewest most
  verdict [expr {$banks >= $fewest && $banks <= $most && $queues == $queue_macros}] \
    [format "cells as placed: %d instances, %d of them macros (%d banks, %d queues), %d function cells and %d spares" \
      [dict get $counts instances] [dict get $counts macros] $banks $queues \
      [expr {[dict get $counts instances] - [dict get $counts spares]}] [dict get $counts spares]]
}
exit [expr {$failures > 0}]
