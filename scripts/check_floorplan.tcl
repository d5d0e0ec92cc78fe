source flow/settings.tcl

set failures 0
set passes 0
proc verdict {ok message} {
  if {$ok} {
    incr ::passes
  } else {
    incr ::failures
    puts "CHECK FAIL: $message"
  }
}

# SETTINGS
# The flow's own settings must carry the specification's targets.
verdict [expr {$target_utilization == 0.53}] "target utilization $target_utilization, not 0.53"
verdict [expr {$die_width * $die_height <= 21593.0}] "die of $die_width x $die_height um is over 21,593 um2"
verdict [expr {$top_signal_layer eq "M7"}] "top signal layer $top_signal_layer, not M7"
foreach layers [list $signal_layers $clock_layers] {
  lassign [split $layers -] low high
  verdict [expr {[regexp {^M[1-7]$} $low] && [regexp {^M[1-7]$} $high]}] "routing layers $layers leave M1 to M7"
}

# DESIGN
source flow/lefs.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
verdict [expr {abs([$die dx] / double($dbu) - $die_width) < 1e-3 && abs([$die dy] / double($dbu) - $die_height) < 1e-3}] \
  [format "die %.3f x %.3f um is not the fixed %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_width $die_height]

# CORE AND UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / $core_area}]
puts [format "core %.2f x %.2f um, utilization %.2f%%" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {100 * $utilization}]]
verdict [expr {[$core dx] > [$core dy]}] "long edge is not south"
verdict [expr {abs([$core dx] / double([$core dy]) - 1.8) < 0.1}] "core aspect [expr {[$core dx] / double([$core dy])}] is not about 1.8"
if {$::env(STAGE) eq "floorplan"} {
  verdict [expr {abs($utilization - $target_utilization) <= 0.005}] [format "utilization %.2f%% at the floorplan" [expr {100 * $utilization}]]
}

# MACROS
set counts [dict create $bank_master 0 $queue_master 0]
foreach inst $macros {
  set name [[$inst getMaster] getName]
  dict incr counts $name
  verdict [expr {[lsearch {R0 MY} [$inst getOrient]] >= 0}] "macro [$inst getName] in [$inst getOrient]"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro [$inst getName] is not fixed"
  set box [$inst getBBox]
  verdict [expr {[$box yMin] % 48 == 0}] "macro [$inst getName] off the M4 track grid"
}
verdict [expr {[dict get $counts $bank_master] >= 12 && [dict get $counts $bank_master] <= 20}] "[dict get $counts $bank_master] banks"
verdict [expr {[dict get $counts $queue_master] == 4}] "[dict get $counts $queue_master] queue macros"

# KEEP-OUTS
# No row may enter the halo ring of a macro, and once the placement is legal
# no cell may sit there.
set halo [expr {round($macro_halo * $dbu) - 1}]
proc in_halo {box macro} {
  global halo
  set mbox [$macro getBBox]
  return [expr {[$box xMax] > [$mbox xMin] - $halo && [$box xMin] < [$mbox xMax] + $halo &&
                [$box yMax] > [$mbox yMin] - $halo && [$box yMin] < [$mbox yMax] + $halo}]
}
set rows_in 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[in_halo $box $macro]} { incr rows_in }
  }
}
verdict [expr {$rows_in == 0}] "$rows_in rows in macro keep-outs"
if {$::env(STAGE) in {placed final}} {
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
    foreach macro $macros {
      if {[in_halo [$inst getBBox] $macro]} {
        incr intruders
        if {$intruders <= 5} { puts "  [$inst getName] in the keep-out of [$macro getName]" }
      }
    }
  }
  verdict [expr {$intruders == 0}] "$intruders cells in macro keep-outs"
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
verdict [expr {$soft >= [llength $macros] / 2}] "$soft soft blockages for [llength $macros] macros' channel mouths"

# PIN SIDES
# South ports in quarters west to east, each forwarded clock between lanes 16
# and 17, AXI on the west, scan and interrupt on the north, clocks at the
# northeast corner, and no signal pin above M7.
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc edge_of {x y} {
  set die [[ord::get_db_block] getDieArea]
  set distances [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
    [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
  return [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
}
set bad_sides 0
set bad_layers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set place [pin_box $name]
  if {![llength $place]} {
    verdict 0 "port $name has no pin"
    continue
  }
  lassign $place x y layer
  switch -glob $name {
    rx* - tx* { set want south }
    s_axi_* - cfg_rst_n { set want west }
    core_clk - cfg_clk { set want north }
    default { set want north }
  }
  if {[edge_of $x $y] ne $want} {
    incr bad_sides
    if {$bad_sides <= 5} { puts "  $name on the [edge_of $x $y] edge, not $want" }
  }
  if {![regexp {^M[1-7]$} $layer]} {
    incr bad_layers
    if {$bad_layers <= 5} { puts "  $name on $layer" }
  }
  if {$name in {core_clk cfg_clk}} {
    verdict [expr {[$die xMax] - $x < 10 * $dbu}] "$name is not at the northeast corner"
  }
}
verdict [expr {$bad_sides == 0}] "$bad_sides pins on the wrong edge"
verdict [expr {$bad_layers == 0}] "$bad_layers pins above M7"
set previous -1
foreach port {rx0 tx0 rx1 tx1} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "${port}_*" [$bterm getName]]} { lappend xs [lindex [pin_box [$bterm getName]] 0] }
  }
  set lowest [tcl::mathfunc::min {*}$xs]
  verdict [expr {$lowest > $previous}] "$port pins out of the west-to-east order"
  set previous [tcl::mathfunc::max {*}$xs]
  set clock_x [lindex [pin_box ${port}_clk] 0]
  set lanes [lsort -integer [lmap bit [concat [lmap i [lsort -integer [lmap b [$block getBTerms] {
      if {[regexp "^${port}_data\\\[(\[0-9\]+)\\\]$" [$b getName] -> i]} { set i } else { continue } }]] { set i }]] {
      lindex [pin_box ${port}_data\[$bit\]] 0 }]]
  set frames [lmap bit {0 1} { lindex [pin_box ${port}_frame\[$bit\]] 0 }]
  set lane_xs [lsort -integer [concat $lanes $frames]]
  verdict [expr {[lindex $lane_xs 16] < $clock_x && $clock_x < [lindex $lane_xs 17]}] "${port}_clk is not in the middle of its lanes"
}

# SIGNAL WIRES
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && ![regexp {^M[1-7]$} [$layer getName]]} { incr high_wires }
  }
}
verdict [expr {$high_wires == 0}] "$high_wires signal wires above M7"

# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers, inverters and lockup
# latches, counting the scan flops, to scan_out[i]. Repair may put a clock
# inverter (CKINVDC) on a scan net too, so those are inverters here as well.
proc chain_step {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list end [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        set out [expr {[$inst findITerm QN] ne "NULL" ? "QN" : "Q"}]
        lappend found [list flop [[$inst findITerm $out] getNet]]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend found [list latch [[$inst findITerm Q] getNet]]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([regexp {^AND} $master] && [lsearch {A B} $pin] >= 0)} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  return $found
}
if {$::env(STAGE) ne "floorplan"} {
  set lengths {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      verdict 0 "scan_in\[$chain\] is not connected"
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set next [lsearch -all -inline -not -index 0 [chain_step $net] end]
      set ends [lsearch -all -inline -index 0 [chain_step $net] end]
      if {[llength $next] == 0} {
        if {[llength $ends] == 1} { set end [lindex $ends 0 1] }
        break
      }
      if {[llength $next] > 1} { break }
      lassign [lindex $next 0] kind net
      if {$kind eq "flop"} { incr flops }
    }
    verdict [expr {$end eq "scan_out\[$chain\]"}] "chain $chain ends at '$end' after $flops flops"
    lappend lengths $flops
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    puts "chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    verdict [expr {$spread <= 1}] "chains differ by $spread flops"
  }
}

# SPARES
# Once placed, the spare groups must be those of the plan, inside their
# regions and clear of the keep-outs, with every input on a tie cell of the
# group, every output open, and no spare flop on a tree or a chain. Every
# function cell must have a group within the reach.
if {$::env(STAGE) ne "floorplan"} {
  source flow/spare_plan.tcl
  set plan [spare_floorplan]
  set expected {}
  foreach cells $spare_rows {
    foreach {role cell} $cells { dict set expected $role [spare_role_master $role] }
  }
  set groups {}
  set strays 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set parts [spare_name_parts [$inst getName]]
    if {![llength $parts]} {
      incr strays
      puts "  [$inst getName] is not named as a spare"
      continue
    }
    lassign $parts region index role
    dict lappend groups spare_${region}_$index $inst
  }
  verdict [expr {$strays == 0}] "$strays cells named spare_ outside a group"
  verdict [expr {[dict size $groups] == $spare_groups}] "[dict size $groups] spare groups, not $spare_groups"

  set bad_contents 0
  set bad_places 0
  set bad_inputs 0
  set bad_outputs 0
  set bad_flops 0
  set region_counts {}
  set outlines {}
  dict for {group insts} $groups {
    set roles [dict create]
    foreach inst $insts {
      lassign [spare_name_parts [$inst getName]] region index role
      dict set roles $role [[$inst getMaster] getName]
    }
    if {[lsort [dict keys $roles]] ne [lsort [dict keys $expected]]} {
      incr bad_contents
      puts "  $group holds [lsort [dict keys $roles]]"
    } else {
      dict for {role master} $expected {
        if {[dict get $roles $role] ne $master} {
          incr bad_contents
          puts "  ${group}_$role is [dict get $roles $role], not $master"
        }
      }
    }

    # Outline, region and keep-outs
    set x1 [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
    set y1 [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] yMin }]]
    set x2 [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] xMax }]]
    set y2 [tcl::mathfunc::max {*}[lmap inst $insts { [$inst getBBox] yMax }]]
    lappend outlines [list $x1 $y1 $x2 $y2]
    set region [lindex [spare_name_parts [[lindex $insts 0] getName]] 0]
    dict incr region_counts $region
    set where [spare_region $plan [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    if {$where ne $region} {
      incr bad_places
      puts "  $group stands in the $where region"
    }
    set forbidden [spare_forbidden $plan [list $x1 $y1 $x2 $y2]]
    if {$forbidden ne ""} {
      incr bad_places
      puts "  $group is in a keep-out ($forbidden)"
    }
    foreach macro $macros {
      foreach inst $insts {
        if {[in_halo [$inst getBBox] $macro]} {
          incr bad_places
          puts "  [$inst getName] in the keep-out of [$macro getName]"
        }
      }
    }

    # Ties, open outputs and flops
    foreach inst $insts {
      lassign [spare_name_parts [$inst getName]] region index role
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        incr bad_places
        puts "  [$inst getName] is not fixed ([$inst getPlacementStatus])"
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
          set tie ""
          if {$driver ne "NULL"} { set tie [[$driver getInst] getName] }
          if {![regexp "^${group}_tie(lo|hi)_\[0-9\]+$" $tie] || [llength [$net getBTerms]]} {
            incr bad_inputs
            puts "  $pin is not tied by its group"
          }
        } elseif {[string match tie* $role]} {
          if {$net eq "NULL"} { continue }
          foreach load [$net getITerms] {
            if {![string match ${group}_* [[$load getInst] getName]]} {
              incr bad_outputs
              puts "  ${group}_$role drives [[$load getInst] getName]"
            }
          }
        } elseif {$net ne "NULL"} {
          incr bad_outputs
          puts "  $pin drives [$net getName]"
        }
      }
      if {[string match dff_* $role]} {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [$clock getSigType] eq "CLOCK" || [$clock getFirstOutput] eq "NULL" ||
            ![string match TIELO* [[[[$clock getFirstOutput] getInst] getMaster] getName]]} {
          incr bad_flops
          puts "  [$inst getName] is clocked"
        }
        if {[regexp {^SDF} [[$inst getMaster] getName]]} {
          incr bad_flops
          puts "  [$inst getName] is a scan flop"
        }
      }
    }
  }
  verdict [expr {$bad_contents == 0}] "$bad_contents spare groups or cells differ from the plan"
  verdict [expr {$bad_places == 0}] "$bad_places spare groups or cells out of place"
  verdict [expr {$bad_inputs == 0}] "$bad_inputs spare inputs not tied"
  verdict [expr {$bad_outputs == 0}] "$bad_outputs spare outputs connected"
  verdict [expr {$bad_flops == 0}] "$bad_flops spare flops on a clock or a chain"

  # Regions and reach
  set served {}
  set worst 0
  set worst_cell ""
  foreach inst [function_cells] {
    lassign [box_center [$inst getBBox]] px py
    if {$::env(STAGE) eq "global"} { lassign [spare_legal_point $plan $px $py] px py }
    dict set served [spare_home $plan $px $py] 1
    set nearest {}
    foreach outline $outlines {
      lassign $outline x1 y1 x2 y2
      set d [expr {max(0, $x1 - $px, $px - $x2) + max(0, $y1 - $py, $py - $y2)}]
      if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest eq "" || $nearest > $worst} {
      set worst [expr {$nearest eq "" ? 1e9 : $nearest}]
      set worst_cell [$inst getName]
    }
  }
  foreach region [dict keys $served] {
    set count [expr {[dict exists $region_counts $region] ? [dict get $region_counts $region] : 0}]
    verdict [expr {$count >= $spare_region_least}] "$count spare groups in the $region region, under $spare_region_least"
  }
  puts [format "spares: %d groups, farthest function cell %.2f um from a group (%s)" [dict size $groups] [expr {$worst / double($dbu)}] $worst_cell]
  verdict [expr {$worst <= $spare_reach * $dbu}] [format "%s is %.2f um from the nearest spare group, over %.1f um" $worst_cell [expr {$worst / double($dbu)}] $spare_reach]
}

puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
