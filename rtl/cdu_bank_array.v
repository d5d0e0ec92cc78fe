// Token banks with read steering, read fan-in, write steering and the clear after reset.
module cdu_bank_array #(
  parameter NUM_BANKS = 16,
  parameter BANK_BITS = 4
) (
  input                    clk,
  input                    reset,
  input                    scan_en,
  output                   core_ready,

  // S0 READS
  input  [NUM_BANKS-1:0]   read_enable,
  input  [NUM_BANKS*7-1:0] read_row,
  input  [NUM_BANKS-1:0]   arrival_select,
  input  [NUM_BANKS-1:0]   pacing_select,

  // S1 READ DATA
  output [19:0]            arrival_counts,
  output [63:0]            pacing_entry,

  // S5 WRITES
  input                    arrival_write,
  input  [BANK_BITS-1:0]   arrival_write_bank,
  input  [6:0]             arrival_write_row,
  input  [19:0]            arrival_write_counts,
  input                    pacing_write,
  input  [BANK_BITS-1:0]   pacing_write_bank,
  input  [6:0]             pacing_write_row,
  input  [63:0]            pacing_write_entry
);

  // CLEAR AFTER RESET
  reg       ready;
  reg [6:0] clear_row;

  always @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      clear_row <= 7'd0;
    end else if (!ready) begin
      clear_row <= clear_row + 7'd1;
      if (&clear_row)
        ready <= 1'b1;
    end
  end

  wire clearing = ~reset & ~ready;

  assign core_ready = ready;

  // S1 LANE SELECTS
  reg [NUM_BANKS-1:0] arrival_select_s1;
  reg [NUM_BANKS-1:0] pacing_select_s1;

  always @(posedge clk) begin
    if (reset) begin
      arrival_select_s1 <= {NUM_BANKS{1'b0}};
      pacing_select_s1 <= {NUM_BANKS{1'b0}};
    end else begin
      arrival_select_s1 <= arrival_select;
      pacing_select_s1 <= pacing_select;
    end
  end

  // Only the arrival lane writes part of a word, so every bank takes the pacing entry
  // below the count field.
  wire [63:0] common_data = clearing ? 64'd0 : pacing_write_entry;

  wire [NUM_BANKS*64-1:0] read_data;

  // BANKS
  genvar bank;
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : banks
      localparam [BANK_BITS-1:0] INDEX = bank;
      wire        arrival_here = arrival_write && arrival_write_bank == INDEX;
      wire        pacing_here = pacing_write && pacing_write_bank == INDEX;
      wire [6:0]  write_row = clearing ? clear_row
                            : pacing_here ? pacing_write_row
                            : arrival_write_row;
      wire [63:0] write_data = {arrival_here ? arrival_write_counts : common_data[63:44], common_data[43:0]};
      wire [63:0] write_mask = {20'hFFFFF, {44{~arrival_here}}};

      cdu_bank_ram u_bank (
        .clk          (clk),
        .test_enable  (scan_en),
        .read_enable  (read_enable[bank]),
        .read_row     (read_row[bank*7 +: 7]),
        .read_data    (read_data[bank*64 +: 64]),
        .write_enable (clearing | arrival_here | pacing_here),
        .write_row    (write_row),
        .write_data   (write_data),
        .write_mask   (write_mask)
      );
    end
  endgenerate

  // READ FAN-IN
  reg [19:0] arrival_fan_in;
  reg [63:0] pacing_fan_in;
  integer    source;

  always @(*) begin
    arrival_fan_in = 20'd0;
    pacing_fan_in = 64'd0;
    for (source = 0; source < NUM_BANKS; source = source + 1) begin
      arrival_fan_in = arrival_fan_in | ({20{arrival_select_s1[source]}} & read_data[source*64+44 +: 20]);
      pacing_fan_in = pacing_fan_in | ({64{pacing_select_s1[source]}} & read_data[source*64 +: 64]);
    end
  end

  assign arrival_counts = arrival_fan_in;
  assign pacing_entry = pacing_fan_in;

endmodule
