source flow/settings.tcl
source flow/lefs.tcl

# DATABASE FROM THE SPLICED DEF
set eco_dir $::env(ECO_PNR_DIR)
read_def $eco_dir/final.def
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v
