# QUEUE 2 WRITE GATE
s/^module cdu_queue_ram (/module cdu_queue_ram #(\n  parameter WRITE_GATE = 1\n) (/
s/^\( *\.enable *\)(write_enable),$/\1(WRITE_GATE ? write_enable : 1'b0),/
s/^module cdu_out_queue (/module cdu_out_queue #(\n  parameter WRITE_GATE = 1\n) (/
s/^\( *\)cdu_queue_ram u_storage (/\1cdu_queue_ram #(\n\1  .WRITE_GATE (WRITE_GATE)\n\1) u_storage (/
s/^\( *\)cdu_out_queue u_queue (/\1cdu_out_queue #(\n\1  .WRITE_GATE (queue != 2)\n\1) u_queue (/
