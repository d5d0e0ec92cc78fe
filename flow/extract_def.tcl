source flow/settings.tcl
source flow/checks.tcl
source flow/lefs.tcl
read_def $::env(EXTRACT_DEF)
source flow/extraction.tcl
extract_routed
write_spef $::env(EXTRACT_SPEF)
