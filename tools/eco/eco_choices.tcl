# Release 1.2's synthesis once more, by its own script and settings, for the record of how it
# built each operator and which polarity each register took. The make rule holds the netlist
# to release 1.2's, byte for byte, so the record is that of the frozen netlist.
source [file join [file dirname [info script]] synth.tcl]
report_choices > $out_dir/choices.txt
