// One token bank, a 128 x 64 two-port register file macro. Each port's clock is gated by
// its own enable, so that the macro's clock pins toggle only in cycles that access it.
module cdu_bank_ram (
  input         clk,
  input         test_enable,
  input         read_enable,
  input  [6:0]  read_row,
  output [63:0] read_data,
  input         write_enable,
  input  [6:0]  write_row,
  input  [63:0] write_data,
  input  [63:0] write_mask
);

  // PORT CLOCK GATES
  // The enables also stay on ren_in and wen_in, so an extra edge changes nothing but power.
  // In shift, test_enable holds both gates open.
  wire read_clock;
  wire write_clock;

  cdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  cdu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
