source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/lefs.tcl

# ROUTING REPAIR
# The held nets were special wiring while the changed nets were routed, and
# the router does not apply its end-of-line and corner rules against special
# wiring. The changed nets that such a marker names are routed once more here,
# with every net regular, and the markers must then be gone.
set eco_dir $::env(ECO_PNR_DIR)
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
set routed {}
foreach file [list $eco_dir/changed_nets.txt $eco_dir/aside_nets.txt] {
  set list [open $file]
  while {[gets $list name] >= 0} { dict set routed $name 1 }
  close $list
}
proc protected {net} {
  if {[string match clknet_* [$net getName]] || [$net getSigType] eq "CLOCK"} { return 1 }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(tx|rx)[01]_(data|frame|clk)} [$bterm getName]]} { return 1 }
  }
  return 0
}
set_routing_layers -signal $signal_layers
for {set round 1} {$round <= 3} {incr round} {
  drt::check_drc -output_file $eco_dir/repair_drc_$round.rpt
  set markers [count_markers $eco_dir/repair_drc_$round.rpt]
  puts "ECO repair round $round: $markers markers"
  if {$markers == 0} { break }
  set again {}
  set report [open $eco_dir/repair_drc_$round.rpt]
  while {[gets $report line] >= 0} {
    if {![string match "*srcs:*" $line]} { continue }
    set names [lmap {-> name} [regexp -all -inline {net:(\S+)} $line] {set name}]
    set own [lmap name $names {expr {[dict exists $routed $name] ? $name : [continue]}}]
    if {![llength $own]} {
      set own [lmap name $names {expr {[protected [$block findNet $name]] ? [continue] : $name}}]
    }
    foreach name $own { dict set again $name 1 }
  }
  close $report
  global_route -start_incremental
  foreach name [dict keys $again] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {![dict exists $routed $name]} {
      dict set routed $name 1
      set aside [open $eco_dir/aside_nets.txt a]
      puts $aside $name
      close $aside
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/repair_route_$round.rpt -droute_end_iter 20 -verbose 1
}
if {$markers > 0} { fail "$markers router markers left after the repair" }
write_def $eco_dir/final.def
