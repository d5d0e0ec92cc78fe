--- a/rtl/cdu.v
+++ b/rtl/cdu.v
@@ -284,6 +284,7 @@
   wire                   slot_port;
   wire                   slot_reserved;
   wire [3:0]             queue_space;
+  wire                   emit_hold;
   wire [3:0]             queue_reserve;
   wire                   arrival_flag_set;
   wire                   arrival_write;
@@ -324,6 +325,7 @@
     .flight_row       (flight_row),
     .slot_port        (slot_port),
     .queue_space      (queue_space),
+    .emit_hold        (emit_hold),
     .slot_reserved    (slot_reserved),
     .queue_reserve    (queue_reserve),
     .arrival_set      (arrival_flag_set),
@@ -575,6 +577,7 @@
     .rready          (s_axi_rready),
     .irq             (irq),
     .src_id          (source_id),
+    .emit_hold       (emit_hold),
     .profile_rate    (profile_rate),
     .profile_ceiling (profile_ceiling),
     .core_ready      (core_ready),
--- a/rtl/cdu_axi_regs.v
+++ b/rtl/cdu_axi_regs.v
@@ -29,6 +29,7 @@
   input          rready,
   output         irq,
   output [11:0]  src_id,
+  output         emit_hold,
   output [511:0] profile_rate,
   output [255:0] profile_ceiling,
   input          core_ready,
@@ -45,7 +46,7 @@
 /* verilator lint_on UNUSEDSIGNAL */
 /* verilator lint_on UNUSEDPARAM */
 
-  localparam [31:0] BLOCK_ID = 32'h43445501;
+  localparam [31:0] BLOCK_ID = 32'h43445502;
 
   // WRITE CHANNEL
   reg write_ready;
@@ -77,23 +78,28 @@
 
   // CONTROL REGISTERS
   reg [11:0] source_id;
+  reg        emission_hold;
   reg [3:0]  irq_enable;
 
   always @(posedge cfg_clk) begin
     if (cfg_reset) begin
       source_id <= 12'h000;
+      emission_hold <= 1'b0;
       irq_enable <= 4'h0;
     end else if (write_fire) begin
       if (write_word == 10'h001 && wstrb[0])
         source_id[7:0] <= wdata[7:0];
-      if (write_word == 10'h001 && wstrb[1])
+      if (write_word == 10'h001 && wstrb[1]) begin
         source_id[11:8] <= wdata[11:8];
+        emission_hold <= wdata[12];
+      end
       if (write_word == 10'h004 && wstrb[0])
         irq_enable <= wdata[3:0];
     end
   end
 
   assign src_id = source_id;
+  assign emit_hold = emission_hold;
 
   // PROFILES
   genvar index;
@@ -223,7 +229,7 @@
     if (read_word == 10'h000)
       read_value = BLOCK_ID;
     else if (read_word == 10'h001)
-      read_value = {20'd0, source_id};
+      read_value = {19'd0, emission_hold, source_id};
     else if (read_word == 10'h002)
       read_value = {31'd0, core_ready};
     else if (read_word == 10'h003)
--- a/rtl/cdu_pacer.v
+++ b/rtl/cdu_pacer.v
@@ -39,6 +39,7 @@
   // SLOT RESERVATION AT S1
   input                        slot_port,
   input  [3:0]                 queue_space,        // index {port, kind}
+  input                        emit_hold,          // CTRL.EMIT_HOLD: no slot is reserved
   output                       slot_reserved,
   output [3:0]                 queue_reserve,
 
@@ -333,7 +334,8 @@
   end
 
   // SLOT RESERVATION AT S1
-  assign slot_reserved = flight_valid[0] & queue_space[{slot_port, 1'b0}] & queue_space[{slot_port, 1'b1}];
+  // While CTRL.EMIT_HOLD is set, no slot is reserved, as if the port's queues were full.
+  assign slot_reserved = flight_valid[0] & ~emit_hold & queue_space[{slot_port, 1'b0}] & queue_space[{slot_port, 1'b1}];
   assign queue_reserve = {{2{slot_reserved & slot_port}}, {2{slot_reserved & ~slot_port}}};
 
   // PENDING FLAGS
