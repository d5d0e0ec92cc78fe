source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/lefs.tcl

# EDITED LAYOUT
# The router's database of a routed block can't be read here, so the session
# starts from the DEF that the edit wrote.
set eco_dir $::env(ECO_PNR_DIR)
read_def $eco_dir/eco_edit.def
set block [ord::get_db_block]
# The changed nets are those whose pins the edit changed, and the nets that
# an earlier round found in the way of their wires.
set changed {}
foreach file [list $eco_dir/changed_nets.txt $eco_dir/aside_nets.txt] {
  if {![file exists $file]} { continue }
  set list [open $file]
  while {[gets $list name] >= 0} { dict set changed $name 1 }
  close $list
}

# Clock nets, the 136 link-lane nets and the forwarded clocks are never moved
# aside. The cfg_clk leaf that the hold flop joins is a changed net.
proc protected {net} {
  if {[string match clknet_* [$net getName]] || [$net getSigType] eq "CLOCK"} { return 1 }
  foreach bterm [$net getBTerms] {
    if {[regexp {^(tx|rx)[01]_(data|frame|clk)} [$bterm getName]]} { return 1 }
  }
  return 0
}

# HELD NETS
# Every other net becomes special, with its wires and vias as special shapes,
# so that the router routes round them and moves none of them.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set special [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, nets to route: [dict size $changed]"

# ROUTING
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 20 -verbose 1
set markers [count_markers $eco_dir/route_drc.rpt]
puts "router markers: $markers"
write_def $eco_dir/eco_routed_nets.def

# NETS IN THE WAY
# A held net that a marker names is moved aside in the next round, unless it
# is protected.
set aside {}
set drc [open $eco_dir/route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {![string match "*srcs:*" $line]} { continue }
  foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
    if {[dict exists $changed $name]} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[protected $net]} { fail "the new wires meet the protected net $name" }
    dict set aside $name 1
  }
}
close $drc
set list [open $eco_dir/aside_nets.txt a]
foreach name [dict keys $aside] { puts $list $name }
close $list
set status [open $eco_dir/route_markers.txt w]
puts $status $markers
close $status
puts "nets moved aside for the next round: [dict size $aside]"
