# HOLD TRIM
# Each hold fix of repair_timing adds about the Liberty hold time of the pin that it pads, or
# the miss and the margin where these are larger. A register file input (50 ps) that misses by
# 2 ps gets five BUFx2, and a later fix on a shared branch comes on top. The trim takes out
# each hold buffer whose loads keep the margin in every loaded scene while its driver keeps
# its setup slack and slew, and puts back at once, under a new name, one that fails.
proc trim_hold_buffers {margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set setup_floor 100.0                  ;# ps of setup slack below which a driver gives none up
  set slew_limit 200.0                   ;# ps, the design's transition limit less 20%
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
  }
  set removed 0
  set restored 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set driver {}
    set loads {}
    set input_pin {}
    set output_pin {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
      if {[$iterm isInputSignal]} {
        set input_pin $pin
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] }
        }
      } elseif {[$iterm isOutputSignal] && [llength [$net getBTerms]] == 0} {
        set output_pin $pin
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} { lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] }
        }
      }
    }
    if {$driver eq {} || $output_pin eq {} || ![llength $loads]} { continue }

    # Skip buffers whose own delay at the fastest scene would take the ends under the margin.
    set own_delay [expr {[get_property $output_pin arrival_min] - [get_property $input_pin arrival_min]}]
    if {[get_property $output_pin slack_min] - $own_delay < $margin} { continue }

    set setup_before [get_property $driver slack_max]
    set master [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    lassign [$inst getLocation] x y
    remove_buffers [get_cells $name]
    if {[$block findInst $name] ne "NULL"} { continue }
    set hold_after 1e9
    foreach load $loads { set hold_after [expr {min($hold_after, [get_property $load slack_min])}] }
    if {$hold_after >= $margin && [get_property $driver slew_max] <= $slew_limit
        && [get_property $driver slack_max] >= min($setup_before, $setup_floor)} {
      incr removed
      continue
    }
    insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr restored
  }
  puts "hold trim: $removed of [llength $names] hold buffers taken out, $restored put back"
}
