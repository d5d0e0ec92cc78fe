# One input of one spare gate is taken off its tie net.
source flow/settings.tcl
source flow/lefs.tcl
read_def $::env(DEF)
set inst [[ord::get_db_block] findInst spare_pacer_00_nand2_1]
if {$inst eq "NULL"} {
  puts "no spare_pacer_00_nand2_1 to change"
  exit 1
}
[$inst findITerm B] disconnect
write_def $::env(BAD_DEF)
