# Every spare group of the RX1 strip is taken out, with its tie nets.
source flow/settings.tcl
source flow/lefs.tcl
read_def $::env(DEF)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_rx1_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[string match spare_rx1_* [$net getName]]} { odb::dbNet_destroy $net }
}
if {!$removed} {
  puts "no spare group of the RX1 strip to remove"
  exit 1
}
write_def $::env(BAD_DEF)
