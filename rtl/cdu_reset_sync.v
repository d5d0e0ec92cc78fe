// Reset synchronizer with asynchronous assertion and clocked release.
module cdu_reset_sync (
  input  clk,
  input  rst_n_async,
  input  test_mode,
  output reset,
  output in_reset     // from the pin's fall until the release reaches the logic
);

  wire clear_n;
  reg  release_first;
  reg  release_second;
  reg  reset_first;
  reg  reset_second;

  // Test mode blocks the asynchronous clear, so scan controls these flops.
  assign clear_n = rst_n_async | test_mode;

  // ASYNCHRONOUS ASSERTION
  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // PLAIN STAGES
  always @(posedge clk) begin
    reset_first <= ~release_second;
    reset_second <= reset_first;
  end

  assign reset = reset_second & ~test_mode;

  // EARLY ASSERTION
  // Outputs that must fall with the pin take this term. It rises with the
  // asynchronous clear and falls with the second plain stage, so it covers
  // every cycle in which the logic is not yet reset.
  assign in_reset = (~release_second | reset_second) & ~test_mode;

endmodule
