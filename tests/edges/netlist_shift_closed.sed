# QUEUE 1 WRITE GATE CLOSED IN SHIFT
/^ *ICGx2_ASAP7_75t_L \\queues\[1\]\.u_queue\.u_storage\.u_write_gate\.gate_cell /,/);/s/\.SE(scan_en)/.SE(1'b0)/
