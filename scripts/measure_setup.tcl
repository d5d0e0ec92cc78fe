source flow/settings.tcl
if {[info exists ::env(MODE)]} { set sdc_file constraints/$::env(MODE).sdc }
source flow/checks.tcl
source scripts/targets.tcl
if {[info exists ::env(LIMITS)]} { source $::env(LIMITS) }

# CORNER
# Each session loads one corner. With two loaded, a generated clock's latency
# mixes them, which would move the forwarded clocks of the TX ports.
set corner $::env(CORNER)
set scene_names {SS slow FF fast}
if {![dict exists $scene_names $corner]} { fail "corner '$corner' is neither SS nor FF" }
set scene [dict get $scene_names $corner]
# The libraries are the flow's and sign-off's: the sequential ones are the
# copies whose clock gates keep their rising arc when scan_en holds SE, so
# that shift mode times the flops behind the gates here too.
define_corners $scene
source flow/views_libs.tcl
read_view_libraries $corner $scene

# DESIGN
set database $::env(DEF)
if {![file exists $database]} { fail "no database $database" }
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source flow/lefs.tcl
read_def $database
set block [ord::get_db_block]
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree_built} { set ::clock_tree_built 1 }
source flow/timing.tcl
if {$tree_built} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, no clock tree in the database"
}

# PARASITICS
# The sign-off run's extraction is used only when it is newer than the
# database, so that a stale file never stands for new wires. Otherwise the
# routed wires are extracted here once, and later sessions reuse the file
# while its stamp (path, size and date of the database) still matches. The
# kit has one set of extraction rules for every corner.
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) : "build/signoff/cdu/parasitics"}]
set spef $spef_dir/$corner.spef
set extracted $out_dir/[file rootname [file tail $database]].spef
set database_stamp "[file normalize $database] [file size $database] [file mtime $database]"
set extracted_stamp ""
if {[file exists $extracted.stamp]} {
  set stamp_file [open $extracted.stamp]
  set extracted_stamp [string trim [read $stamp_file]]
  close $stamp_file
}
if {$routed && [file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
  set parasitics "read from $spef"
} elseif {$routed} {
  if {![file exists $extracted] || $extracted_stamp ne $database_stamp} {
    file delete -force $extracted.stamp
    source flow/extraction.tcl
    extract_routed
    write_spef $extracted
    set stamp_file [open $extracted.stamp w]
    puts $stamp_file $database_stamp
    close $stamp_file
  }
  set spef $extracted
  set parasitics "extracted from the routed wires with the kit's rules, $extracted"
} else {
  set spef ""
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at M5's resistance as in the flow"
}

if {$spef ne ""} {
  set spef_file [open $spef]
  set divider ""
  while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} { break }
  }
  close $spef_file
  if {$divider ne "/"} { fail "$spef divides names by '$divider', which this session can't read" }
  read_spef $spef

  # Drivers of nets without loads (unused macro outputs, spare adder
  # outputs) have no wires to extract and are let pass.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    fail "can't read the annotation report after reading $spef"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    set loads 0
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      }
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { fail "can't find the unannotated driver '$name'" }
      if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
      }
    }
    if {$loads} { lappend loaded $name }
  }
  if {$partial > 0 || [llength $loaded]} {
    fail "$spef leaves $partial drivers partly and [llength $loaded] loaded drivers wholly without parasitics: [lrange $loaded 0 9]"
  }
  puts "$spef: $missing drivers without parasitics, none of them loaded"
}
puts "measuring $database at $corner, clocks $clocks, parasitics: $parasitics"

# ARRIVALS
# report_arrival prints one line per clock edge: (CLOCK ^) r EARLY:LATE f EARLY:LATE.
# The result maps "CLOCK EDGE TRANSITION" to {early late}, with --- left out.
proc arrivals {pin} {
  with_output_to_variable text [list report_arrival -scene $::scene -digits 3 $pin]
  set found {}
  foreach line [split [string trim $text] "\n"] {
    set line [string trim $line]
    if {$line eq ""} { continue }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late fall_early fall_late]} {
      fail "can't read the arrival at [get_full_name $pin]: '$line'"
    }
    foreach transition {r f} early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early eq "---" && $late eq "---"} { continue }
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "can't read the arrival at [get_full_name $pin]: '$line'"
      }
      dict set found "$clock $edge $transition" [list $early $late]
    }
  }
  if {![dict size $found]} { fail "no arrival at [get_full_name $pin]" }
  return $found
}

proc arrival_of {found key pin} {
  if {![dict exists $found $key]} { fail "no arrival '$key' at [get_full_name $pin]" }
  return [dict get $found $key]
}
