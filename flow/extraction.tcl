# VIA RESISTANCE
# The tech LEF gives the cut layers no resistance. Sign-off gives each cut
# layer the via resistance of the platform's wire settings before it
# extracts, and every extraction of the routed layout here does the same.
proc set_via_resistances {} {
  set settings [open $::platform_dir/setRC.tcl]
  set vias 0
  while {[gets $settings line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      incr vias
    }
  }
  close $settings
  if {$vias == 0} { fail "no via resistance found in $::platform_dir/setRC.tcl" }
}

proc extract_routed {} {
  set_via_resistances
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 rules
    set ::extraction_corner rules
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
}

# EXTRACTION FROM THE DEF
# Sign-off reads the routed layout from its DEF in OpenROAD, whose DEF reader
# drops the widths of the trunk's non-default rule, so sign-off extracts
# those wires at the least width: the core trunk's root net reads 2.1 kohm
# there and 0.64 kohm in the router's database. The routed layout is
# therefore extracted the same way, from its DEF in an OpenROAD session of
# its own, so that repair and reports read what sign-off will.
proc extract_from_def {def spef log} {
  file delete -force $spef
  set status [catch {
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_init -no_splash -exit flow/extract_def.tcl > $log 2>@1
  } message]
  if {$status || ![file exists $spef]} { fail "extraction of $def failed: $message (see $log)" }
}
