# LIBRARIES
# The later stages time the slow corner for setup and both corners for hold.
# The register files have one typical view, which serves both corners under
# the derates of the constraints. Both modes read the views' libraries, with
# the clock gates' arcs as sign-off times them.
source flow/views_libs.tcl
define_corners slow fast
set scene_libraries {}
foreach {corner process} {slow SS fast FF} {
  dict set scene_libraries $corner [corner_libraries $process]
  foreach library [dict get $scene_libraries $corner] {
    read_liberty -corner $corner $library
  }
}

# DESIGN
read_db $stage_input

# MODES
# The constraints read next belong to the session's own mode, func unless
# the caller names another.
if {![info exists mode]} { set mode func }
set_mode $mode

# SHIFT MODE
# Hold is repaired in shift mode too. Its constraints form a second mode with
# a scene at each corner, so that repair sees both modes at once. Commands
# then go back to the first mode. Reading constraints resets the estimated
# wire values, which the caller sets again.
proc add_shift_mode {} {
  global scene_libraries mode
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [dict get $scene_libraries $corner]
  }
  uplevel #0 {
    set sdc_file constraints/shift.sdc
    source flow/timing.tcl
    set sdc_file constraints/func.sdc
  }
  set_propagated_clock [all_clocks]
  set_mode $mode
}

# CLOCK ROUTING
# The nets of each tree above its leaves route on M6 and M7.
set trunk_layers M6-M7
