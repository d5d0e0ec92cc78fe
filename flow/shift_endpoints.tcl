source flow/settings.tcl
source flow/checks.tcl
source flow/tree_checks.tcl

# LIBRARIES
define_corners slow fast
source flow/views_libs.tcl
foreach corner {SS FF} scene {slow fast} {
  read_view_libraries $corner $scene
}

# LAYOUT
# A stage is read from its DEF, which both timers take.
source flow/lefs.tcl
read_def $::env(DEF)

# SHIFT MODE
set ::clock_tree_built 1
set sdc_file constraints/shift.sdc
source flow/timing.tcl
set_propagated_clock [all_clocks]
check_endpoints_after_tree shift
