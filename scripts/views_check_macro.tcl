source flow/settings.tcl
set lef $::env(LEF)
set out_dir $::env(OUT_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
file mkdir $out_dir
set failures 0
proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}
proc verdict {ok message} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $message"
  if {!$ok} { incr ::failures }
}
proc examples {items} {
  if {![llength $items]} { return "" }
  return ": [join [lrange $items 0 4] {; }]"
}
if {$mode ni {func shift}} { fail "no check for mode '$mode'" }

# DIE OF THE LAYOUT
set def_file [open $::env(DEF)]
while {[gets $def_file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> def_units]} { continue }
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_x die_y]} { break }
}
close $def_file
if {![info exists die_x] || ![info exists def_units]} { fail "no rectangular die from the origin in $::env(DEF)" }
set die_width [expr {$die_x / double($def_units)}]
set die_height [expr {$die_y / double($def_units)}]

# ABSTRACT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster cdu]
if {$master eq "NULL"} { fail "$lef holds no macro cdu" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }
verdict [expr {[$master getType] eq "BLOCK"}] "cdu is a block macro ([$master getType])"
verdict [expr {abs([microns [$master getWidth]] - $die_width) < 0.001 && abs([microns [$master getHeight]] - $die_height) < 0.001}] \
  [format "size %.3f x %.3f um, die %.3f x %.3f um" [microns [$master getWidth]] [microns [$master getHeight]] $die_width $die_height]

set width [$master getWidth]
set height [$master getHeight]
set pin_boxes {}
set lef_pins {}
set misplaced {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set pin_boxes $name $boxes
  set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne "M9" || [llength $boxes] == 0} { lappend misplaced "$name on [join $layers ,]" }
    dict set supplies $name [$mterm getSigType]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  lassign [lindex $boxes 0] layer x1 y1 x2 y2
  set on_edge [expr {$x1 == 0 || $y1 == 0 || $x2 == $width || $y2 == $height}]
  if {[llength $boxes] != 1 || $layer ni {M4 M5} || !$on_edge} { lappend misplaced "$name on [join $layers ,]" }
}
verdict [expr {$supplies eq {VDD POWER VSS GROUND} || $supplies eq {VSS GROUND VDD POWER}}] \
  "supply pins VDD and VSS ([dict keys $supplies])"
verdict [expr {[llength $misplaced] == 0}] \
  "[dict size $lef_pins] signal pins on M4 or M5 at the die edge, supply pins on M9[examples $misplaced]"

# OBSTRUCTIONS
# M1 to M7 must be covered but for the pins, and no obstruction may touch a
# pin on its own layer.
set covered {}
set touching {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr covered $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  dict for {name boxes} $pin_boxes {
    foreach pin $boxes {
      lassign $pin pin_layer x1 y1 x2 y2
      if {$pin_layer eq $layer && [$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend touching "$name ($layer)"
      }
    }
  }
}
set die_area [expr {$width * $height}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set share [expr {[dict exists $covered $layer] ? [dict get $covered $layer] / double($die_area) : 0}]
  verdict [expr {$share > 0.999 && $share <= 1.0}] [format "%s obstructed over %.4f of the block" $layer $share]
}
verdict [expr {[dict exists $covered M8]}] "M8 carries the block's straps as obstructions"
verdict [expr {[llength $touching] == 0}] "no obstruction touches a pin on its layer[examples $touching]"

# TIMING MODEL
# One mode and corner per session. With two corners loaded, the forwarded
# clocks' latency through the macro would mix them.
set model $::env(LIB_DIR)/[expr {$mode eq "func" ? "cdu_$corner" : "cdu_${mode}_$corner"}].lib
if {![file exists $model]} { fail "no $mode model at $corner ($model)" }
read_liberty $model

# EMPTY TOP
# Every pin of the abstract becomes a port of the same name, so that paths run
# from the top's ports through the macro.
set buses {}
foreach name [dict keys $lef_pins] {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [dict get $lef_pins [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set top_file [open $out_dir/views_top.v w]
puts $top_file "module views_top ([join [dict keys $buses] {, }]);"
puts $top_file [join $declarations "\n"]
puts $top_file "  cdu u_cdu ([join $connections {, }]);"
puts $top_file "endmodule"
close $top_file
read_verilog $out_dir/views_top.v
link_design views_top

# PINS OF BOTH VIEWS
# The macro is linked to the abstract, so each of its pins must also be a port
# of the timing model, with the same direction.
set model_pins {}
set file [open $model]
set text [read $file]
close $file
foreach {- name direction} [regexp -all -inline {\n\s*pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
  dict set model_pins $name $direction
}
set differ {}
dict for {name direction} $lef_pins {
  if {![dict exists $model_pins $name]} {
    lappend differ "$name missing"
  } elseif {[dict get $model_pins $name] ne $direction} {
    lappend differ "$name [dict get $model_pins $name]"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $lef_pins $name]} { lappend differ "$name only in the model" }
}
verdict [expr {[llength $differ] == 0}] \
  "$mode $corner model: [dict size $model_pins] pins, the abstract's names and directions[examples $differ]"

# RELATIONS
# Arcs of the macro by clock pin: checks on inputs, clock-to-output on
# outputs. In func mode each lane must be related to its own clock on both
# edges, the AXI-Lite ports to cfg_clk alone, and the TX lanes with their
# forwarded clock to core_clk, whose edge launches both. In shift mode every
# arc starts at scan_clk, and each chain's ends take its rising edge.
set relations {}
foreach clock {core_clk cfg_clk rx0_clk rx1_clk scan_clk} {
  set vertex [lindex [[get_pins u_cdu/$clock] vertices] 0]
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set to [regsub {^u_cdu/} [get_full_name [$edge to_pin]] {}]
    foreach arc [$edge timing_arcs] {
      dict set relations $to "$clock [$edge role] [$arc from_edge_name]" 1
    }
  }
  $edges finish
}
proc relations_of {pin} {
  if {![dict exists $::relations $pin]} { return {} }
  return [lsort [dict keys [dict get $::relations $pin]]]
}
if {$mode eq "func"} {
  set wrong {}
  set lanes 0
  foreach {pattern expected} {
    {rx0_(data|frame)\[} {{rx0_clk hold fall} {rx0_clk hold rise} {rx0_clk setup fall} {rx0_clk setup rise}}
    {rx1_(data|frame)\[} {{rx1_clk hold fall} {rx1_clk hold rise} {rx1_clk setup fall} {rx1_clk setup rise}}
    {tx[01]_(data\[|frame\[|clk$)} {{core_clk Reg Clk to Q rise}}
  } {
    foreach name [dict keys $lef_pins] {
      if {![regexp "^$pattern" $name]} { continue }
      incr lanes
      if {[relations_of $name] ne $expected} { lappend wrong "$name: [join [relations_of $name] {, }]" }
    }
  }
  verdict [expr {$lanes == 4 * 35 - 2 && [llength $wrong] == 0}] \
    "$lanes link pins related to their own clock, both edges at RX[examples $wrong]"
  set axi_timed 0
  set wrong {}
  foreach name [dict keys $lef_pins] {
    if {![regexp {^(s_axi_|irq)} $name]} { continue }
    set clocks [lsort -unique [lmap relation [relations_of $name] { lindex $relation 0 }]]
    if {[llength $clocks]} { incr axi_timed }
    if {$clocks ni {{} cfg_clk}} { lappend wrong "$name: [join $clocks {, }]" }
  }
  verdict [expr {$axi_timed > 0 && [llength $wrong] == 0}] \
    "$axi_timed AXI-Lite and interrupt pins related to cfg_clk alone[examples $wrong]"
} else {
  set wrong {}
  set chain_ends 0
  foreach {pattern expected} {
    {scan_in\[} {{scan_clk hold rise} {scan_clk setup rise}}
    {scan_out\[} {{scan_clk Reg Clk to Q rise}}
  } {
    foreach name [dict keys $lef_pins] {
      if {![regexp "^$pattern" $name]} { continue }
      incr chain_ends
      if {[relations_of $name] ne $expected} { lappend wrong "$name: [join [relations_of $name] {, }]" }
    }
  }
  verdict [expr {$chain_ends == 64 && [llength $wrong] == 0}] \
    "$chain_ends scan_in and scan_out pins related to the rising edge of scan_clk[examples $wrong]"
  set related 0
  set wrong {}
  foreach name [dict keys $lef_pins] {
    set clocks [lsort -unique [lmap relation [relations_of $name] { lindex $relation 0 }]]
    if {[llength $clocks]} { incr related }
    if {$clocks ni {{} scan_clk}} { lappend wrong "$name: [join $clocks {, }]" }
  }
  verdict [expr {$related > 64 && [llength $wrong] == 0}] "$related pins related to scan_clk alone[examples $wrong]"
}

# PATHS THROUGH THE MACRO
# The block's own port constraints, put on the top's ports, time a path
# through each kind of pin at each corner. In shift mode the tester drives
# and samples the chains' ends 5 ns from the scan_clk edge.
if {$mode eq "func"} {
  create_clock -name core_clk -period 941.176 [get_ports core_clk]
  create_clock -name cfg_clk -period 1882.352 [get_ports cfg_clk]
  foreach port {rx0 rx1} {
    create_clock -name ${port}_clk -period 1882.353 [get_ports ${port}_clk]
    set lanes [get_ports [list ${port}_data* ${port}_frame*]]
    set_input_delay -clock ${port}_clk -max 741.176 $lanes
    set_input_delay -clock ${port}_clk -min 200 $lanes
    set_input_delay -clock ${port}_clk -clock_fall -max 741.176 -add_delay $lanes
    set_input_delay -clock ${port}_clk -clock_fall -min 200 -add_delay $lanes
  }
  foreach port {tx0 tx1} {
    create_generated_clock -name ${port}_clk -source [get_ports core_clk] -divide_by 2 [get_ports ${port}_clk]
    set lanes [get_ports [list ${port}_data* ${port}_frame*]]
    set_output_delay -clock ${port}_clk -max -80 $lanes
    set_output_delay -clock ${port}_clk -min 80 $lanes
    set_output_delay -clock ${port}_clk -clock_fall -max -80 -add_delay $lanes
    set_output_delay -clock ${port}_clk -clock_fall -min 80 -add_delay $lanes
  }
  set_multicycle_path 0 -setup -start -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk}]
  set_multicycle_path -1 -hold -start -from [get_clocks core_clk] -to [get_clocks {tx0_clk tx1_clk}]
  set_input_delay -clock cfg_clk 850 [get_ports -filter "direction == input" s_axi_*]
  set_output_delay -clock cfg_clk 940 [get_ports -filter "direction == output" {s_axi_* irq}]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_propagated_clock [all_clocks]
  set probes {rx0_data[7] to rx1_frame[1] to tx0_data[5] through tx1_frame[0] through s_axi_wdata[3] to s_axi_rdata[3] through}
  set report_pin tx0_data[5]
} else {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_input_delay -clock scan_clk -max 5000 [get_ports scan_in*]
  set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
  set_output_delay -clock scan_clk -max 5000 [get_ports scan_out*]
  set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]
  set_case_analysis 1 [get_ports {test_mode scan_en}]
  set_propagated_clock [all_clocks]
  set probes {scan_in[0] to scan_in[31] to scan_out[0] through scan_out[31] through}
  set report_pin scan_out[0]
}

foreach {pin kind} $probes {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -$kind [get_pins u_cdu/$pin]]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    verdict [expr {[string is double -strict $slack] && abs($slack) < 1e6}] \
      "$mode $corner $delay path $kind u_cdu/$pin: slack [expr {[string is double -strict $slack] ? [format %.1f $slack] : $slack}] ps"
  }
}
report_checks -through [get_pins u_cdu/$report_pin] -format full_clock_expanded > $out_dir/path_${mode}_$corner.rpt

if {$failures} { fail "$failures checks of the abstract and the timing models failed" }
puts "VIEWS CHECK PASS: abstract and timing models"
