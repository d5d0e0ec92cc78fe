// Storage of one output queue, a 64 x 64 two-port register file macro. Each port's clock is
// gated by its own enable, so that the macro's clock pins toggle only in cycles that access it.
module cdu_queue_ram (
  input         clk,
  input         test_enable,
  input         read_enable,
  input  [5:0]  read_address,
  output [63:0] read_data,
  input         write_enable,
  input  [5:0]  write_address,
  input  [63:0] write_data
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

  fakeregfile_64x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (64'hFFFF_FFFF_FFFF_FFFF)
  );

endmodule
