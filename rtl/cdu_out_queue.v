// Output queue of merged cells with slot reservation and a two-entry head.
module cdu_out_queue (
  input         clk,
  input         reset,
  input         scan_en,

  // SLOTS
  input         reserve,
  input         cancel,
  output        has_space,

  // WRITE
  input         push,
  input  [55:0] push_body,

  // HEAD TOWARD THE TX PORT
  output        head_valid,
  output [55:0] head_body,
  input         pop
);

  reg  [1:0] head_count;
  wire       taken = pop & (head_count != 2'd0);

  // COMMITTED ENTRIES
  // Stored cells and reserved slots together never pass 64, so a reserved cell always fits.
  reg [6:0] committed;

  always @(posedge clk) begin
    if (reset)
      committed <= 7'd0;
    else
      committed <= committed + {6'd0, reserve} - {6'd0, cancel} - {6'd0, taken};
  end

  assign has_space = ~committed[6];

  // STORAGE POINTERS
  reg  [5:0]  write_pointer;
  reg  [5:0]  read_pointer;
  reg  [6:0]  stored;
  reg         read_pending;
  reg  [55:0] first_body;
  reg  [55:0] second_body;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] read_data;               // bits 63:56 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // A read is started only when its data is sure of a head entry on arrival.
  wire [1:0] kept = head_count - {1'b0, taken};
  wire       storage_empty = stored == 7'd0;
  wire       read_now = ~storage_empty & ~kept[1] & ~(kept[0] & read_pending);
  wire       bypass = push & storage_empty & ~read_pending & ~kept[1];
  wire       write_now = push & ~bypass;
  wire       arriving = read_pending | bypass;
  wire [55:0] arriving_body = read_pending ? read_data[55:0] : push_body;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_pending <= 1'b0;
      head_count <= 2'd0;
    end else begin
      if (write_now)
        write_pointer <= write_pointer + 6'd1;
      if (read_now)
        read_pointer <= read_pointer + 6'd1;
      stored <= stored + {6'd0, write_now} - {6'd0, read_now};
      read_pending <= read_now;
      head_count <= kept + {1'b0, arriving};
    end
  end

  // HEAD ENTRIES
  always @(posedge clk) begin
    if (kept == 2'd0)
      first_body <= arriving_body;
    else if (taken)
      first_body <= second_body;
    if (kept == 2'd1)
      second_body <= arriving_body;
  end

  cdu_queue_ram u_storage (
    .clk           (clk),
    .test_enable   (scan_en),
    .read_enable   (read_now),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (write_now),
    .write_address (write_pointer),
    .write_data    ({8'd0, push_body})
  );

  assign head_valid = head_count != 2'd0;
  assign head_body = first_body;

endmodule
