# CLOCK GATE MODEL
# OpenROAD's timer drops the clock gate's unconditional rising arc whenever
# the condition of one of its falling arcs holds, so in shift mode scan_en
# stops scan_clk at every gate. The router's timer keeps the arc. Every
# session reads copies of the sequential libraries whose open-gate falling
# arc has no condition, as sign-off's libraries do, so that the flow, the
# views and sign-off time the same arcs in either timer. The copies go under
# build/, never into the repository.
proc gate_library {source} {
  set file [open $source]
  if {[string match *.gz $source]} { zlib push gunzip $file }
  set text [read $file]
  close $file
  set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set gates [regexp -all {cell \(ICG} $text]
  if {!$gates || $count != $gates} { fail "$count open-gate arcs for $gates clock gates in $source" }
  set target build/liberty/[regsub {\.gz$} [file tail $source] {}]
  file mkdir [file dirname $target]
  set file [open $target.[pid] w]
  puts -nonewline $file $text
  close $file
  file rename -force $target.[pid] $target
  return $target
}

# LIBRARIES OF ONE CORNER
# The corner is the kit's name for it, SS or FF.
proc corner_libraries {corner} {
  set vt_names {L LVT R RVT SL SLVT}
  set libraries {}
  foreach flavor $::flavors {
    set vt [dict get $vt_names $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set library [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*]] 0]
      if {$group eq "SEQ"} { set library [gate_library $library] }
      lappend libraries $library
    }
  }
  foreach master [list $::bank_master $::queue_master] {
    lappend libraries $::lib_dir/$master.lib
  }
  return $libraries
}

proc read_view_libraries {corner {scene ""}} {
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach library [corner_libraries $corner] {
    read_liberty {*}$scene_option $library
  }
}
