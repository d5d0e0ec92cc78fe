source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set spef_dir $::env(SPEF_DIR)
set sdc_dir $::env(SDC_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}

# LIBRARIES OF ONE CORNER
source flow/views_libs.tcl
read_view_libraries $corner

# HAND-OFF NETLIST, CONSTRAINTS AND PARASITICS
source flow/lefs.tcl
read_verilog $views_dir/cdu.v
link_design cdu
read_sdc $sdc_dir/cdu_${mode}_$corner.sdc
set spef $spef_dir/cdu_$corner.spef
read_spef $spef

# Drivers without loads (unused macro outputs, spare adder outputs) have no
# wires to extract. Any loaded driver left without parasitics fails.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "can't read the annotation report after reading $spef"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "can't find the unannotated driver '$name'"
  }
  if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$partial > 0 || [llength $loaded]} {
  fail "$spef leaves $partial drivers partly and [llength $loaded] loaded drivers wholly without parasitics"
}

# WORST SLACK
set slacks {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} { fail "no $check path in $mode at $corner" }
  set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  lappend slacks $check $worst
}
set file [open $out_dir/slack-$mode-$corner.txt w]
puts $file $slacks
close $file
puts [format "measured %s at %s: worst setup %.1f ps, worst hold %.1f ps" $mode $corner {*}[dict values $slacks]]
