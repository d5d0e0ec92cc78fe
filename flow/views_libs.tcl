# CLOCK GATE MODEL
# The timer drops the clock gate's unconditional rising arc whenever the
# condition of one of its falling arcs holds, so in shift mode scan_en stops
# scan_clk at every gate. The views read copies of the sequential libraries
# whose open-gate falling arc has no condition, as sign-off's libraries do.
proc gate_library {source} {
  set file [open $source]
  if {[string match *.gz $source]} { zlib push gunzip $file }
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set gates [regexp -all {cell \(ICG} $text]
  if {!$gates || $count != $gates} { fail "$count open-gate arcs for $gates clock gates in $source" }
  set target $::views_dir/liberty/[regsub {\.gz$} [file tail $source] {}]
  file mkdir [file dirname $target]
  set file [open $target.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $target.[pid] $target
  return $target
}

# LIBRARIES OF ONE CORNER
proc read_view_libraries {corner {scene ""}} {
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set vt_names {L LVT R RVT SL SLVT}
  foreach flavor $::flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set library [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
      if {$group eq "SEQ"} { set library [gate_library $library] }
      read_liberty {*}$scene_option $library
    }
  }
  foreach master [list $::bank_master $::queue_master] {
    read_liberty {*}$scene_option $::lib_dir/$master.lib
  }
}
