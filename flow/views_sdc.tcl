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
set vt_names {L LVT R RVT SL SLVT}
foreach corner $corners scene $scenes {
  foreach flavor $flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $scene [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
    }
  }
  foreach master [list $bank_master $queue_master] {
    read_liberty -corner $scene $lib_dir/$master.lib
  }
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
