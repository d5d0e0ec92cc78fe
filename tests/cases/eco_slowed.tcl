source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/extraction.tcl
set case_dir $::env(ECO_DIR)
set stage_input $build_dir/6_route.odb
source flow/corners.tcl
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# EXTRACTION
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_routed
write_spef $case_dir/slowed.spef
read_spef $case_dir/slowed.spef

# The threshold flavours of a cell share its pin shapes, so a swap leaves
# the routing whole and moves only the timing.
proc swap_flavor {instance from to} {
  set name [get_full_name $instance]
  set cell [get_property $instance ref_name]
  if {![string match *_ASAP7_75t_$from $cell]} { return 0 }
  if {[get_property $instance is_sequential]} { return 0 }
  if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} { return 0 }
  set target [string range $cell 0 end-[string length $from]]$to
  replace_cell $instance $target
  puts "  $name $cell -> $target"
  return 1
}

proc path_cells {path} {
  set instances {}
  set names {}
  foreach point [get_property $path points] {
    set instance [get_cells -quiet -of_objects [get_property $point pin]]
    if {$instance eq "" || [get_full_name $instance] in $names} { continue }
    lappend names [get_full_name $instance]
    lappend instances $instance
  }
  return $instances
}

# SLOWER SETUP PATH
# Cells of the worst core_clk path at the slow corner go from LVT to RVT, one
# at a time from its end, until it misses by 20 ps.
set path [lindex [find_timing_paths -scenes slow -path_delay max -path_group core_clk] 0]
set endpoint [get_property $path endpoint]
puts "setup path to [get_full_name $endpoint], slack [format %.1f [get_property $path slack]] ps"
set setup_cells 0
set slack [get_property $path slack]
foreach instance [lreverse [path_cells $path]] {
  if {$slack < -20} { break }
  if {[swap_flavor $instance L R]} {
    incr setup_cells
    set slack [get_property [lindex [find_timing_paths -to $endpoint -scenes slow -path_delay max] 0] slack]
  }
}
puts [format "setup path slowed by %d cells to %.1f ps" $setup_cells $slack]
if {$slack >= 0} { fail "the setup path still meets timing" }

# HOLD BUFFERS REMOVED
# The hold buffers of the two worst hold paths at the fast corner whose
# buffers add up to more than the path's slack are taken out.
set removed {}
set rejoined {}
foreach path [find_timing_paths -scenes fast -path_delay min -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $rejoined] >= 2} { break }
  set slack [get_property $path slack]
  set arrival 0
  set buffers {}
  set delay 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set instance [get_cells -quiet -of_objects $pin]
    if {$instance ne "" && [string match hold* [get_full_name $instance]]} {
      if {[get_property $pin direction] eq "input"} {
        if {![llength $buffers]} {
          set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        }
        lappend buffers [get_full_name $instance]
      }
      set delay [expr {$delay + [get_property $point arrival] - $arrival}]
    }
    set arrival [get_property $point arrival]
  }
  if {[llength $buffers] && $delay > $slack + 3} {
    puts [format "hold path to %s at %.1f ps: %s take %.1f ps" [get_full_name [get_property $path endpoint]] $slack $buffers $delay]
    lappend removed {*}$buffers
    lappend rejoined [get_full_name $driver]
  }
}
if {[llength $rejoined] < 2} { fail "found [llength $rejoined] hold paths to open" }

# ROUTING OF THE REJOINED NETS
global_route -start_incremental
remove_buffers $removed
set block [ord::get_db_block]
foreach driver $rejoined {
  set net [[$block findITerm $driver] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $case_dir/slowed_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_signal_layer -verbose 0
set markers [count_markers $case_dir/slowed_drc.rpt]
if {$markers > 0} { fail "the case layout has $markers router markers" }

write_db $case_dir/6_route.odb
