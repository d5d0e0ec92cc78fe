lassign $argv out_dir table record tolerance_ps
proc fail {message} {
  puts "VIEWS CHECK FAIL: $message"
  exit 1
}
proc read_rows {path} {
  if {[catch {open $path} file]} { fail "can't read $path" }
  set rows {}
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lappend rows [split $line ,]
  }
  close $file
  return $rows
}

# SIGN-OFF FIGURES OF EACH MODE AND CORNER
# The table holds sign-off's worst setup and hold slack of every mode and
# corner, in ns.
set rows [read_rows $table]
if {[lrange [lindex $rows 0] 0 3] ne {mode corner setup_slack_ns hold_slack_ns}} {
  fail "$table does not begin with the columns mode, corner, setup_slack_ns, hold_slack_ns"
}
set signed_off {}
foreach row [lrange $rows 1 end] {
  lassign $row mode corner setup hold
  if {[llength $row] != 4 || ![string is double -strict $setup] || ![string is double -strict $hold]} {
    fail "can't read the row '[join $row ,]' of $table"
  }
  dict set signed_off $mode $corner [dict create setup $setup hold $hold]
}
if {![dict size $signed_off]} { fail "$table has no mode" }

# The table must come from the same sign-off run as the record, whose worst
# setup and hold over every mode and corner it must give exactly.
foreach row [read_rows $record] {
  lassign $row name figure value
  if {$figure in {setup_slack_ns hold_slack_ns}} { dict set recorded $figure $value }
}
foreach check {setup hold} {
  if {![info exists recorded] || ![dict exists $recorded ${check}_slack_ns]} { fail "$record has no ${check}_slack_ns" }
  set worst 1e9
  dict for {mode corners} $signed_off {
    dict for {corner slacks} $corners {
      set worst [expr {min($worst, [dict get $slacks $check])}]
    }
  }
  if {abs($worst - [dict get $recorded ${check}_slack_ns]) > 1e-6} {
    fail "$table gives a worst $check slack of $worst ns, $record [dict get $recorded ${check}_slack_ns] ns"
  }
}

# HAND-OFF FIGURES
set files [lsort [glob -nocomplain $out_dir/slack-*.txt]]
if {![llength $files]} { fail "no slack was measured in $out_dir" }
set failures 0
foreach path $files {
  if {![regexp {^slack-([^-]+)-([^-]+)\.txt$} [file tail $path] -> mode corner]} { fail "can't name the session of $path" }
  if {![dict exists $signed_off $mode $corner]} { fail "$table has no row for $mode at $corner" }
  set file [open $path]
  set slacks [string trim [read $file]]
  close $file
  foreach check {setup hold} {
    if {![dict exists $slacks $check] || ![string is double -strict [dict get $slacks $check]]} { fail "can't read $path" }
    set measured [dict get $slacks $check]
    set figure [expr {[dict get $signed_off $mode $corner $check] * 1000.0}]
    set ok [expr {abs($measured - $figure) <= $tolerance_ps}]
    if {!$ok} { incr failures }
    puts [format "%s %s %s %s slack %.1f ps on the hand-off views, %.1f ps at sign-off, tolerance %g ps" \
      [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $check $measured $figure $tolerance_ps]
  }
}
if {$failures} { fail "the hand-off views do not time as sign-off did in $failures of [expr {2 * [llength $files]}] figures" }
puts "VIEWS CHECK PASS: parasitics and constraints of [llength $files] modes and corners"
