source flow/settings.tcl
source flow/checks.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)

# LIBRARIES OF ONE CORNER
# Each corner's view is written in a session of its own. With both corners
# loaded, the fast view would take the slow corner's clock-to-output and hide
# hold misses at the chip level.
source flow/views_libs.tcl
read_view_libraries $corner

# DESIGN AND CONSTRAINTS
# The hand-off constraints of the mode and corner are read from a copy without
# set_driving_cell, because the model would count the clock ports' driving
# cell into every arc.
read_db $build_dir/final.odb
set ::clock_tree_built 1
set sdc_file $views_dir/model_sdc/cdu_${mode}_$corner.sdc
source flow/timing.tcl
set_propagated_clock [all_clocks]

# PARASITICS
set spef $views_dir/cdu_$corner.spef
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
  fail "can't read the annotation report after reading $spef"
}
set block [ord::get_db_block]
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} { continue }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} { lappend loaded $name }
  } else {
    fail "can't find the unannotated driver '$name'"
  }
}
if {$partial > 0 || [llength $loaded]} {
  fail "$spef leaves $partial drivers partly and [llength $loaded] loaded drivers wholly without parasitics"
}

# TIMING MODEL
# The functional models keep the names they were first handed over with.
set library [expr {$mode eq "func" ? "cdu_$corner" : "cdu_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name cdu $views_dir/$library.lib
