source flow/settings.tcl
source flow/checks.tcl
set stage_input $build_dir/1_floorplan.odb
source flow/load.tcl

# SCAN SWAP
# The swap replaces the flops, so the constraints are read after it, or their
# exceptions would name flops that are gone.
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
  global_connect
}
source flow/timing.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# REGISTER FILE CLOCK GATES
source flow/macro_gates.tcl
place_macro_gates

# FIRST PLACEMENT
# Timing-driven placement buffers and sizes as it spreads. The TX output nets
# are held meanwhile, so that each lane stays a flop, an inverter and the port
# buffer that comes next, as the tree stage requires.
set tx_lane_nets [get_nets -of_objects [get_ports {tx0_data* tx0_frame* tx1_data* tx1_frame*}]]
set_dont_touch $tx_lane_nets
global_placement -timing_driven -density $place_density
unset_dont_touch $tx_lane_nets

# SCAN STITCH
# Chains are stitched by location, so they need the first placement. The new
# latches and gates then join an incremental placement.
if {[file exists flow/scan_stitch.tcl]} {
  set ::env(SCAN_CHAIN_REPORT) $build_dir/scan_chains.rpt
  source flow/scan_stitch.tcl
  global_connect
}

# PORT BUFFERS
# Every port that carries a signal meets a buffer placed at its pin. They go
# in after the stitch, which rewires the scan ports, scan_en and test_mode.
# The RX lanes and their clock pins share one cell, as do the TX lanes and
# the forwarded clocks, so that no lane moves against its clock. Every port
# buffer is marked dont_touch, because setup repair otherwise removes those
# on critical inputs and resizes the lane buffers apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffer_cell BUFx6f_ASAP7_75t_L
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set port_buffers {}
set matched_ports {rx0_* rx1_* tx0_* tx1_*}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set iterms [$net getITerms]
  if {![llength $iterms]} { continue }
  set name [$bterm getName]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set matched 0
  foreach pattern $matched_ports { if {[string match $pattern $name]} { set matched 1 } }
  if {!$matched && [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    set_dont_touch [get_cells [[[lindex $iterms 0] getInst] getName]]
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$port_buffer_master getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$port_buffer_master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_buffer_master getHeight]))}]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set base [regsub -all {\W+} $name _]
  if {$input} {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -location $location -buffer_name port_in_$base -net_name port_in_$base]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports $name] \
      -location $location -buffer_name port_out_$base -net_name port_out_$base]
  }
  set inst [$block findInst [get_full_name $buffer]]
  lappend port_buffers $inst
  set_dont_touch [get_cells [$inst getName]]

  # Shift hold from the tester is padded behind the scan_in port buffer, so
  # the net from the pin to that buffer is kept out of repair.
  if {[string match scan_in* $name]} {
    set_dont_touch [get_nets -of_objects [get_ports $name]]
  }
}
global_connect
puts "port buffers: [llength $port_buffers] of $port_buffer_cell"

# RX LANE DELAY
# An RX clock reaches its capture flops through the root mux and a leaf
# buffer, about 140 ps at SS, while a lane reaches them through its port
# buffer alone. Each data and frame lane takes a chain of equal buffers
# behind its port buffer, which moves the capture about 70 ps at SS and 35 ps
# at FF towards the centre of the lane's eye. The chains are held like the
# port buffers, so that repair keeps the lanes matched.
set rx_delay_cell BUFx2_ASAP7_75t_L
set rx_delay_stages 3
set rx_delay_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^rx[01]_(data|frame)\[} $name]} { continue }
  set base [regsub -all {\W+} $name _]
  set loads [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  set port_buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![string match port_in_* [$port_buffer getName]]} {
    fail "$name does not end on its port buffer alone"
  }
  set net [[$port_buffer findITerm Y] getNet]
  set location [lmap value [$port_buffer getLocation] { expr {double($value) / $dbu} }]
  for {set stage 1} {$stage <= $rx_delay_stages} {incr stage} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set buffer [insert_buffer -buffer_cell $rx_delay_cell -load_pins [get_pins $loads] -location $location \
      -buffer_name rx_delay_${base}_$stage -net_name rx_delay_${base}_$stage]
    set inst [$block findInst [get_full_name $buffer]]
    set net [[$inst findITerm Y] getNet]
    lappend rx_delay_buffers $inst
    set_dont_touch [get_cells [$inst getName]]
  }
}
if {[llength $rx_delay_buffers] != 68 * $rx_delay_stages} {
  fail "[llength $rx_delay_buffers] RX lane delay buffers, not [expr {68 * $rx_delay_stages}]"
}
global_connect
puts "rx lane delay: $rx_delay_stages stages of $rx_delay_cell on 68 lanes"

# SECOND PLACEMENT
# The port buffers hold their pin positions while the rest settles round
# them, and legalization then takes them to the nearest free sites.
foreach inst $port_buffers { $inst setPlacementStatus FIRM }
global_placement -timing_driven -density $place_density -incremental
foreach inst $port_buffers { $inst setPlacementStatus PLACED }

# SPARES
# Spare groups go in once the logic has its place, ahead of repair and
# legalization.
source flow/spares.tcl

# CHECKS
check_macros
check_supplies grid
check_endpoints

write_db $build_dir/2_global.odb
write_def $build_dir/2_global.def
