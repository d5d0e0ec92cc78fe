# Revision 2's synthesis: release 1.2's script, with each operator that is the same in the
# patched text built as release 1.2's synthesis built it (the record of tools/eco_choices.tcl).
# The layout of revision 2 keeps release 1.2's cells, so its netlist is then proved against a
# synthesis whose arithmetic has the same form.
lassign $argv out_dir threads num_banks choices
if {![file readable $choices]} {
    error "can't read the record of release 1.2's operators: '$choices'"
}
rename synthesize synthesize_release
proc synthesize {args} {
    synthesize_release {*}$args -like $::choices
}
source [file join [file dirname [info script]] synth.tcl]
report_choices > $out_dir/choices.txt
