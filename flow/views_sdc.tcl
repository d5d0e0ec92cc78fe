source flow/settings.tcl
source flow/checks.tcl
set views_dir $::env(VIEWS_DIR)
set mode $::env(MODE)
set corners $::env(CORNERS)
set sdc_out $::env(SDC)

# LIBRARIES
# The port budgets count from the register nearest the mean clock arrival of
# each corner that is loaded. Sign-off loads one corner a session, so every
# hand-off file is written with one corner alone. With both loaded, a single
# register serves both corners, and the damaged case of the read-back check
# writes such a file on purpose.
set scenes [lmap corner $corners { dict get {SS slow FF fast} $corner }]
define_corners {*}$scenes
source flow/views_libs.tcl
foreach corner $corners scene $scenes {
  read_view_libraries $corner $scene
}

# LAYOUT
source flow/lefs.tcl
read_def $build_dir/final.def

# PARASITICS FIRST
# The reference register is found while the constraints are read, so the
# extracted wires are read before them.
foreach corner $corners scene $scenes {
  read_spef -corner $scene $views_dir/cdu_$corner.spef
}

# CONSTRAINTS AS SIGNED OFF
set ::clock_tree_built 1
set sdc_file constraints/$mode.sdc
source flow/timing.tcl
set_propagated_clock [all_clocks]

# UNTIMED ENDPOINTS
# Sign-off clocks every register in both modes. A register that misses its
# clock edge here is left out of the mean arrival as well, so the port delays
# would count from another register than sign-off's.
source flow/tree_checks.tcl
check_endpoints_after_tree

write_sdc -digits 6 $sdc_out.raw

# With both corners loaded, the writer names the slow library of the
# boundary's driving cell. The name is dropped, so that the file reads with
# any copy of the kit's libraries, as the committed constraints do.
set file [open $sdc_out.raw]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
if {![regexp -line {^set_driving_cell } $text]} { fail "no driving cell in the constraints written for $mode at $corners" }
if {![regexp -- {-reference_pin} $text]} { fail "no port delay of $mode at $corners counts from a register" }
set file [open $sdc_out w]
puts -nonewline $file $text
close $file
file delete $sdc_out.raw
