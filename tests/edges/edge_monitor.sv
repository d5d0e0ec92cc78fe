`ifndef EDGE_REFERENCE_CLOCK
`define EDGE_REFERENCE_CLOCK cdu_tb.core_clk
`endif

module edge_monitor #(
  parameter string PORT = "read"
) (
  input port_clock,
  input enable
);

  longint cycles = 0;
  longint accesses = 0;
  longint edges = 0;
  longint missed = 0;                   // enabled cycles without a port clock edge
  longint extra = 0;                    // port clock edges in cycles without an enable
  longint unknown = 0;                  // cycles whose enable was X or Z, not judged

  longint window_edges = 0;
  bit     window_open = 1'b0;
  bit     reference_rose = 1'b0;
  logic   enable_at_edge = 1'b0;

  // CYCLE JUDGEMENT
  // A window runs from one falling edge of the reference clock to the next and holds its
  // rising edge, so a port clock edge in the same time step as that rising edge needs no
  // ordering against it.
  function automatic void judge();
    cycles = cycles + 1;
    edges = edges + window_edges;
    if ($isunknown(enable_at_edge)) begin
      unknown = unknown + 1;
    end else if (enable_at_edge) begin
      accesses = accesses + 1;
      if (window_edges == 0)
        missed = missed + 1;
    end else if (window_edges != 0) begin
      extra = extra + 1;
    end
  endfunction

  always @(negedge `EDGE_REFERENCE_CLOCK) begin
    if (window_open && reference_rose)
      judge();
    window_open = 1'b1;
    reference_rose = 1'b0;
    window_edges = 0;
    enable_at_edge = enable;
  end

  // ENABLE BEFORE THE RISING EDGE
  // The enable is followed while the reference clock is low, as the gate's latch follows
  // it. The flops that drive it change only after the rising edge, when following stops,
  // so the value kept is the one that an ungated macro clock would capture.
  always @(enable) begin
    if (!`EDGE_REFERENCE_CLOCK)
      enable_at_edge = enable;
  end

  always @(posedge `EDGE_REFERENCE_CLOCK)
    reference_rose = 1'b1;

  always @(posedge port_clock)
    window_edges = window_edges + 1;

  // REPORT
  // The block declares nothing, so that %m names this monitor and not an unnamed block.
  final begin
    if (window_open && reference_rose)
      judge();
    $display("EDGES %s cycles=%0d accesses=%0d edges=%0d missed=%0d extra=%0d unknown=%0d at %m",
             PORT, cycles, accesses, edges, missed, extra, unknown);
  end

endmodule

// BINDS
bind fakeregfile_128x64 edge_monitor #(.PORT("read")) u_read_edges (.port_clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 edge_monitor #(.PORT("write")) u_write_edges (.port_clock(wclk), .enable(wen_in));
bind fakeregfile_64x64 edge_monitor #(.PORT("read")) u_read_edges (.port_clock(rclk), .enable(ren_in));
bind fakeregfile_64x64 edge_monitor #(.PORT("write")) u_write_edges (.port_clock(wclk), .enable(wen_in));
