source flow/settings.tcl
source flow/checks.tcl
set views_dir $::env(VIEWS_DIR)

# LAYOUT
source flow/lefs.tcl
read_def $build_dir/final.def

# EXTRACTION
# The hand-off parasitics are extracted as sign-off extracts them. The kit
# has one set of rules, so one extraction serves every corner.
source flow/extraction.tcl
extract_routed
foreach corner $::env(CORNERS) {
  write_spef $views_dir/cdu_$corner.spef
}
