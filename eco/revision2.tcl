source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl
source flow/extraction.tcl

# FILES
# The stage starts from the final database of release 1.2 and writes its own in
# the revision's folder. The nets that the change connects to were found by
# their function in the netlist of that database (eco/find_nets.py).
set eco_dir $::env(ECO_PNR_DIR)
set stage_input $build_dir/final.odb
source flow/corners.tcl
source $eco_dir/nets.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report_lines {}
proc note {line} {
  lappend ::report_lines $line
  puts "ECO $line"
}

# TIMING OF RELEASE 1.2
set ::clock_tree_built 1
source flow/timing.tcl
add_shift_mode
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

proc microns {value} { return [expr {$value / $::dbu}] }
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
proc inst_of_pin {pin} { return [[[ord::get_db_block] findITerm $pin] getInst] }
proc worst_through {pin delay scene} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { fail "no timed path through $pin" }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

# The slot reservation reads the queue space at S1. The gate of the hold adds
# its delay to these paths, so their slack is read before it is placed.
set space_pins [concat $eco_nets(space0_pins) $eco_nets(space1_pins)]
foreach pin $space_pins {
  note [format "queue space into %s: setup %.1f ps (slow), hold %.1f ps (fast) before the change" $pin \
    [worst_through $pin max slow] [worst_through $pin min fast]]
}

# SPARE CELLS
# A spare is free while every input is on its group's tie net. Each needed
# cell is the nearest free spare of its kind to the point that it serves.
proc tie_net {net} { return [regexp {^spare_\w+_tielo_\d+_net$} [$net getName]] }
proc is_free {inst} {
  if {[dict exists $::used [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![tie_net [$iterm getNet]])} { return 0 }
  }
  return 1
}
set used {}
proc spare {role point purpose {regions {}}} {
  set best ""
  set best_distance 1e9
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_(\[a-z0-9\]+)_\\d+_${role}_\\d+$" [$inst getName] -> region]} { continue }
    if {[llength $regions] && $region ni $regions} { continue }
    if {![is_free $inst]} { continue }
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} { fail "no free spare $role for $purpose" }
  dict set ::used [$best getName] $purpose
  return $best
}

# Inputs come off the tie net and outputs get new nets. A load that the change
# takes over leaves its old net.
# Spare cells and their tie nets are dont_touch. The mark is lifted for the
# edit and set again afterwards.
set untouched {}
proc open_for_edit {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::untouched $object
  }
}
proc take {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL" && ![tie_net $old]} { fail "[$inst getName]/$pin is not free" }
  open_for_edit $inst
  if {$old ne "NULL"} {
    open_for_edit $old
    $iterm disconnect
  }
  $iterm connect $net
  changed $net
  if {$old ne "NULL"} { changed $old }
}
proc drive {inst pin name} {
  open_for_edit $inst
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { fail "net $name exists already" }
  [$inst findITerm $pin] connect $net
  changed $net
  return $net
}
proc move_load {pin net} {
  set iterm [$::block findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin" }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  changed $old
  changed $net
}
set changed_nets {}
proc changed {net} { dict set ::changed_nets [$net getName] 1 }
proc net {name} {
  set found [$::block findNet $name]
  if {$found eq "NULL"} { fail "no net $name" }
  return $found
}
proc pin_net {pin} {
  set iterm [$::block findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin" }
  return [$iterm getNet]
}

# NEW REGISTER
# The patched synthesis must add exactly one register, the hold bit of CTRL.
proc register_names {path} {
  set names {}
  set record [open $path]
  while {[gets $record line] >= 0} {
    if {[string match "#*" $line] || ![string length [string trim $line]]} { continue }
    lappend names [lindex [split $line \t] 0]
  }
  close $record
  return [lsort $names]
}
set base_registers [register_names $build_dir/../synth/registers.tsv]
set patched_registers [register_names $eco_dir/../synth/registers.tsv]
set added_registers {}
foreach name $patched_registers {
  if {[lsearch -exact -sorted $base_registers $name] < 0} { lappend added_registers $name }
}
if {$added_registers ne {u_regs.emission_hold}} { fail "the patched synthesis adds registers {$added_registers}, not the hold bit alone" }
note "patched synthesis adds one register: $added_registers"

# HOLD FLOP
# The nearest spare flop to the CTRL write decode holds the bit. Its clock is
# the nearest cfg_clk leaf net, found by the leaf's sinks.
set decode_cell ""
foreach iterm [[net $eco_nets(ctrl_enable)] getITerms] {
  if {[$iterm isOutputSignal]} { set decode_cell [$iterm getInst] }
}
if {$decode_cell eq ""} { fail "no driver of $eco_nets(ctrl_enable)" }
set decode_point [center $decode_cell]
set hold_flop [spare dff $decode_point "CTRL.EMIT_HOLD register"]
set hold_point [center $hold_flop]
note [format "hold flop %s, %.1f um from the CTRL write decode %s" [$hold_flop getName] [distance $hold_point $decode_point] [$decode_cell getName]]

set leaf ""
set leaf_distance 1e9
foreach net_object [$block getNets] {
  if {![string match clknet_leaf_*_cfg_clock [$net_object getName]]} { continue }
  foreach iterm [$net_object getITerms] {
    if {[$iterm isInputSignal]} {
      set d [distance [center [$iterm getInst]] $hold_point]
      if {$d < $leaf_distance} {
        set leaf $net_object
        set leaf_distance $d
      }
    }
  }
}
if {$leaf eq ""} { fail "no cfg_clk leaf net" }
note [format "hold flop clock: %s, whose nearest sink is %.1f um away" [$leaf getName] $leaf_distance]

# SCAN CHAINS OF RELEASE 1.2
proc read_chains {path} {
  set chains {}
  set report [open $path]
  while {[gets $report line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
      lappend chains [list]
    } elseif {[lindex $words 0] in {flop lockup} && [llength $chains]} {
      lset chains end [concat [lindex $chains end] [list $words]]
    }
  }
  close $report
  return $chains
}
set chains [read_chains $build_dir/scan_chains.rpt]
if {[llength $chains] != 32} { fail "[llength $chains] chains in $build_dir/scan_chains.rpt" }
proc flop_count {chain} { return [llength [lsearch -all -index 0 $chain flop]] }
set lengths [lmap chain $chains {flop_count $chain}]
set longest [tcl::mathfunc::max {*}$lengths]

# SPLICE POINT
# The hold flop joins a chain between two flops of its own leaf, at the pair
# nearest to it, so that its scan links are short and on one clock net.
set splice ""
set splice_distance 1e9
set leaf_name [$leaf getName]
for {set index 0} {$index < 32} {incr index} {
  set chain [lindex $chains $index]
  for {set position 0} {$position < [llength $chain] - 1} {incr position} {
    lassign [lindex $chain $position] kind_a name_a group_a leaf_a
    lassign [lindex $chain [expr {$position + 1}]] kind_b name_b group_b leaf_b
    if {$kind_a ne "flop" || $kind_b ne "flop" || $leaf_a ne $leaf_name || $leaf_b ne $leaf_name} { continue }
    set d [distance [center [$block findInst $name_b]] $hold_point]
    if {$d < $splice_distance} {
      set splice [list $index $position $name_a $name_b]
      set splice_distance $d
    }
  }
}
if {$splice eq ""} { fail "no two flops of $leaf_name follow each other in a chain" }
lassign $splice splice_chain splice_position flop_a flop_b
note [format "splice into chain %d (%d flops) between %s and %s, %.1f um away" $splice_chain \
  [lindex $lengths $splice_chain] $flop_a $flop_b $splice_distance]

# The chains must stay within one flop. When the spliced chain is already one
# of the longest, each chain boundary from it up to the next shorter chain
# moves back by one flop: the last flop of a chain becomes the first of the
# next, so every chain between keeps its length and the shorter one gains one.
set shifts {}
if {[lindex $lengths $splice_chain] == $longest} {
  set target -1
  for {set index [expr {$splice_chain + 1}]} {$index < 32} {incr index} {
    if {[lindex $lengths $index] < $longest} {
      set target $index
      break
    }
  }
  if {$target < 0} { fail "no shorter chain after chain $splice_chain to take up the hold flop" }
  for {set index $splice_chain} {$index < $target} {incr index} { lappend shifts $index }
  note "chain boundaries moved by one flop: chains $splice_chain to $target ([llength $shifts] boundaries)"
}

# HOLD BIT LOGIC
# The flop stores the bit, so its QN is the inverted hold that the gates at
# the slot reservation need.
#   next = enable ? wdata[12] & ~reset : hold      (OAI22 of the NAND2)
#   D    = scan_en ? scan input : next             (AOI22 and INV)
set hold_n [drive $hold_flop QN eco_emit_hold_n]
# wdata[12] comes from its pin buffer with no hold padding, and the pin's
# hold budget of 0 ps needs about 8 ps more at FF than the path's three
# gates give, so a spare buffer pads it.
set wdata_delay [spare buf $hold_point "hold padding of wdata\[12\]"]
take $wdata_delay A [net [lindex $eco_nets(wdata12) 0]]
set wdata_net [drive $wdata_delay Y eco_emit_hold_wdata]
set data_gate [spare nand2 $hold_point "wdata\[12\] and not reset"]
take $data_gate A $wdata_net
take $data_gate B [net $eco_nets(ctrl_reset_n)]
set data_n [drive $data_gate Y eco_emit_hold_data_n]
set next_gate [spare oai22 $hold_point "hold bit next state"]
take $next_gate A1 [net $eco_nets(ctrl_enable_n)]
take $next_gate A2 $data_n
take $next_gate B1 [net $eco_nets(ctrl_enable)]
take $next_gate B2 $hold_n
set next_net [drive $next_gate Y eco_emit_hold_next]

set scan_enable [pin_net $flop_b/SE]
set scan_input [pin_net $flop_b/SI]
set enable_inverter [spare inv $hold_point "scan enable inverted"]
take $enable_inverter A $scan_enable
set scan_enable_n [drive $enable_inverter Y eco_emit_hold_shift_n]
set scan_mux [spare aoi22 $hold_point "scan mux"]
take $scan_mux A1 $scan_enable
take $scan_mux A2 $scan_input
take $scan_mux B1 $scan_enable_n
take $scan_mux B2 $next_net
set mux_n [drive $scan_mux Y eco_emit_hold_mux_n]
set mux_inverter [spare inv $hold_point "scan mux output"]
take $mux_inverter A $mux_n
set d_net [drive $mux_inverter Y eco_emit_hold_d]
take $hold_flop D $d_net
take $hold_flop CLK $leaf
move_load $flop_b/SI $hold_n

# READ-BACK
# CTRL reads bit 12 through the read data register, and word 0 reads the new
# ID, whose bits 1:0 change from 01 to 10.
#   value[12] |= word1 & hold
#   D[0] ^= fire & word0, D[1] |= fire & word0
set value_cell [inst_of_pin $eco_nets(value12_pin)]
set value_point [center $value_cell]
set word1_inverter [spare inv $value_point "word 1 select inverted"]
take $word1_inverter A [net $eco_nets(word1)]
set word1_n [drive $word1_inverter Y eco_read_word1_n]
set hold_read [spare nor2 $value_point "hold bit read on word 1"]
take $hold_read A $word1_n
take $hold_read B $hold_n
set hold_value [drive $hold_read Y eco_read_hold]
set value_gate [spare or2 $value_point "read value bit 12"]
take $value_gate A [net $eco_nets(value12)]
take $value_gate B $hold_value
move_load $eco_nets(value12_pin) [drive $value_gate Y eco_read_value12]

set id_point [center [$block findInst $eco_nets(read_flop0)]]
set word0_gate [spare and2 $id_point "read of word 0"]
take $word0_gate A [net [lindex $eco_nets(read_fire) 0]]
take $word0_gate B [net $eco_nets(word0)]
set word0_read [drive $word0_gate Y eco_read_word0]
set bit0_gate [spare xor2 [center [$block findInst $eco_nets(read_flop0)]] "ID bit 0"]
take $bit0_gate A [net $eco_nets(read_d0)]
take $bit0_gate B $word0_read
move_load $eco_nets(read_flop0)/D [drive $bit0_gate Y eco_read_d0]
set bit1_point [center [$block findInst $eco_nets(read_flop1)]]
set bit1_gate [spare nor2 $bit1_point "ID bit 1"]
take $bit1_gate A [net $eco_nets(read_d1)]
take $bit1_gate B $word0_read
set bit1_n [drive $bit1_gate Y eco_read_d1_n]
set bit1_inverter [spare inv $bit1_point "ID bit 1 inverted"]
take $bit1_inverter A $bit1_n
move_load $eco_nets(read_flop1)/D [drive $bit1_inverter Y eco_read_d1]

# LONG NET TO THE SLOT RESERVATION
# The inverted hold runs from the west flank to the slot reservation. It is
# repeated only by spare buffers of the pacer band and the central column.
# Each repeater is the free buffer nearest the gates that lies within one
# segment of the last driver and that an L-shaped route reaches without
# crossing a macro, because M6 over the bank columns is full and the router
# can't take the net across them.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc crosses_macro {x1 y1 x2 y2} {
  lassign [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]] left bottom right top
  foreach box $::macro_boxes {
    lassign $box bx1 by1 bx2 by2
    if {$left < $bx2 && $right > $bx1 && $bottom < $by2 && $top > $by1} { return 1 }
  }
  return 0
}
proc clear_path {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  if {![crosses_macro $x1 $y1 $x2 $y1] && ![crosses_macro $x2 $y1 $x2 $y2]} { return 1 }
  if {![crosses_macro $x1 $y1 $x1 $y2] && ![crosses_macro $x1 $y2 $x2 $y2]} { return 1 }
  return 0
}
set gate_point [center [inst_of_pin [lindex $space_pins 0]]]
set first_buffer [spare buf $hold_point "hold repeater at the flop"]
take $first_buffer A $hold_n
set far_net [drive $first_buffer Y eco_emit_hold_n_0]
set driver_point [center $first_buffer]
set repeat_segment 90.0
set repeaters 1
set hold_route [list [list [$first_buffer getName] {*}[lmap value $driver_point {microns $value}]]]
while {[distance $driver_point $gate_point] > $repeat_segment || ![clear_path $driver_point $gate_point]} {
  set best ""
  set best_left 1e9
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(column|pacer)_\d+_buf_\d+$} [$inst getName]] || ![is_free $inst]} { continue }
    set point [center $inst]
    set left [distance $point $gate_point]
    if {[distance $point $driver_point] <= $repeat_segment && $left < $best_left && [clear_path $driver_point $point]} {
      set best $inst
      set best_left $left
    }
  }
  if {$best eq ""} { fail "no spare buffer of the column or pacer band within $repeat_segment um on a clear path" }
  dict set used [$best getName] "hold repeater"
  take $best A $far_net
  set far_net [drive $best Y eco_emit_hold_n_$repeaters]
  set driver_point [center $best]
  lappend hold_route [list [$best getName] {*}[lmap value $driver_point {microns $value}]]
  incr repeaters
}
set route_length 0.0
set previous $hold_point
foreach step $hold_route {
  set point [list [expr {[lindex $step 1] * $dbu}] [expr {[lindex $step 2] * $dbu}]]
  set route_length [expr {$route_length + [distance $previous $point]}]
  set previous $point
}
set route_length [expr {$route_length + [distance $previous $gate_point]}]
note [format "hold net repeated by %d spare buffers (%s), %.0f um from the flop to the gates" $repeaters \
  [join [lmap step $hold_route {lindex $step 0}] {, }] $route_length]
note [format "CTRL write decode to the slot reservation: %.0f um in a straight line (Manhattan)" [distance $decode_point $gate_point]]

# HOLD GATES
# Each port's reservation is the product of its two queues' space, in every
# gate that synthesis made of it. One factor of each product is gated with
# the inverted hold, which clears them all.
foreach port {0 1} {
  set pins $eco_nets(space${port}_pins)
  set point [center [inst_of_pin [lindex $pins 0]]]
  set nand [spare nand2 $point "space gate of port $port"]
  take $nand A [net $eco_nets(space$port)]
  take $nand B $far_net
  set gated_n [drive $nand Y eco_space${port}_n]
  set inverter [spare inv $point "space gate of port $port"]
  take $inverter A $gated_n
  set gated [drive $inverter Y eco_space$port]
  foreach pin $pins { move_load $pin $gated }
}

# CHAIN BOUNDARIES
# At each boundary the last flop of chain N takes the scan input of chain
# N+1, its old predecessor feeds the scan output of chain N, and its output
# feeds the old first flop of chain N+1.
# The scan output gate of a chain is the AND with test_mode nearest its port.
# Its data pin moves, never a buffer before it, because a buffer on a chain's
# last flop can also drive that flop's function loads.
proc driver_inst {net_object} {
  foreach iterm [$net_object getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc scan_out_gate_pin {chain_index last_out} {
  set current [[[ord::get_db_block] findBTerm scan_out\[$chain_index\]] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [driver_inst $current]
    if {$driver eq ""} { break }
    set master [[$driver getMaster] getName]
    if {[string match AND2* $master]} {
      set pin [$driver findITerm A]
      set input [$pin getNet]
      for {set step 0} {$step < 6} {incr step} {
        if {[$input getName] eq [$last_out getName]} { return $pin }
        set buffer [driver_inst $input]
        if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { break }
        set input [[$buffer findITerm A] getNet]
      }
      fail "the scan output gate of chain $chain_index is not fed from [$last_out getName]"
    }
    if {![string match BUF* $master]} { break }
    set current [[$driver findITerm A] getNet]
  }
  fail "no scan output gate found from scan_out\[$chain_index\]"
}
foreach index $shifts {
  set chain [lindex $chains $index]
  set last [lindex [lindex $chain end] 1]
  set first [lindex [lindex [lindex $chains [expr {$index + 1}]] 0] 1]
  if {[lindex [lindex $chain end] 0] ne "flop" || [lindex [lindex [lindex $chains [expr {$index + 1}]] 0] 0] ne "flop"} {
    fail "chain $index ends or chain [expr {$index + 1}] starts on a lockup"
  }
  set last_inst [$block findInst $last]
  set last_out [[$last_inst findITerm QN] getNet]
  set last_in [pin_net $last/SI]
  set next_in [pin_net $first/SI]
  set out_load [scan_out_gate_pin $index $last_out]
  set gate_input [$out_load getNet]
  $out_load disconnect
  $out_load connect $last_in
  changed $gate_input
  move_load $last/SI $next_in
  move_load $first/SI $last_out
  changed $last_out
}

# REVISION 2 CHAINS
# The report keeps the format of the flow's chain report, for the chain table
# and the scan shift simulation.
set hold_entry [list flop [$hold_flop getName] cfg_clk:rise $leaf_name]
set new_chains $chains
lset new_chains $splice_chain [linsert [lindex $new_chains $splice_chain] [expr {$splice_position + 1}] $hold_entry]
foreach index $shifts {
  set moved [lindex [lindex $new_chains $index] end]
  lset new_chains $index [lrange [lindex $new_chains $index] 0 end-1]
  lset new_chains [expr {$index + 1}] [linsert [lindex $new_chains [expr {$index + 1}]] 0 $moved]
}
set source [open $build_dir/scan_chains.rpt]
set chain_report [open $eco_dir/scan_chains.rpt w]
while {[gets $source line] >= 0} {
  if {[string match "chain *" $line]} { break }
  puts $chain_report $line
}
close $source
set index 0
foreach chain $new_chains {
  set flops [flop_count $chain]
  set groups {}
  foreach element $chain {
    if {[lindex $element 0] ne "flop"} { continue }
    if {![llength $groups] || [lindex $groups end] ne [lindex $element 2]} { lappend groups [lindex $element 2] }
  }
  set lockups [llength [lsearch -all -index 0 $chain lockup]]
  puts $chain_report "chain $index length $flops invert [expr {$flops % 2}] lockups $lockups groups [join $groups ,]"
  foreach element $chain { puts $chain_report "  [join $element { }]" }
  incr index
}
close $chain_report
set new_lengths [lmap chain $new_chains {flop_count $chain}]
note "chain lengths [tcl::mathfunc::min {*}$new_lengths] to [tcl::mathfunc::max {*}$new_lengths]"

# SPARES USED AND FREE
set table [open $eco_dir/spares_used.csv w]
puts $table "cell,master,x_um,y_um,purpose"
foreach name [lsort -dictionary [dict keys $used]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $table [format "%s,%s,%.3f,%.3f,%s" $name [[$inst getMaster] getName] [microns $x] [microns $y] [dict get $used $name]]
}
close $table
note "spare cells used: [dict size $used]"

foreach object $untouched { $object setDoNotTouch 1 }

# NETS TO ROUTE
# The nets whose pins changed lose their wires and are routed again in a
# session of their own, in which every other net is held as it is.
set changed_list [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  set net_object [$block findNet $name]
  if {$net_object eq "NULL"} { continue }
  if {[$net_object getWire] ne "NULL"} { odb::dbWire_destroy [$net_object getWire] }
  puts $changed_list $name
}
close $changed_list
note "nets changed by the patch: [dict size $changed_nets]"

# DATABASE
write_db $eco_dir/eco_edit.odb
write_def $eco_dir/eco_edit.def
set report [open $eco_dir/eco.rpt w]
foreach line $report_lines { puts $report $line }
close $report
