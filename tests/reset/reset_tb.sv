`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_HALF = 0.470588;  // 1062.5 MHz
  localparam real RX0_HALF = 0.941223;   // 531.25 MHz, 50 ppm slow
  localparam real RX1_HALF = 0.941129;   // 531.25 MHz, 50 ppm fast
  localparam int SETTLE = 200;           // core cycles, past the 128-cycle bank clear

  // CLOCKS
  // cfg_clk toggles on each rising core_clk edge in the same process, so
  // their rising edges stay aligned.
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx0_clk = 1'b0;
  logic rx1_clk = 1'b0;
  logic scan_clk = 1'b0;

  always begin
    #(CORE_HALF);
    core_clk = 1'b1;
    cfg_clk = ~cfg_clk;
    #(CORE_HALF);
    core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #(RX0_HALF) rx0_clk = ~rx0_clk;
  end

  initial begin
    #0.7;
    forever #(RX1_HALF) rx1_clk = ~rx1_clk;
  end

  // INPUTS
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic rx0_rst_n = 1'b1;
  logic rx1_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] rx0_data = '0;
  logic [1:0] rx0_frame = '0;
  logic [31:0] rx1_data = '0;
  logic [1:0] rx1_frame = '0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b1;

  // OUTPUTS
  wire tx0_clk;
  wire [31:0] tx0_data;
  wire [1:0] tx0_frame;
  wire tx1_clk;
  wire [31:0] tx1_data;
  wire [1:0] tx1_frame;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [31:0] scan_out;

  cdu dut (.*);

  // CONTROL OUTPUTS
  // Read data counts only while s_axi_rvalid is high, since it is defined only then.
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(tx0_clk)) names = {names, " tx0_clk"};
    if ($isunknown(tx0_frame)) names = {names, " tx0_frame"};
    if ($isunknown(tx0_data)) names = {names, " tx0_data"};
    if ($isunknown(tx1_clk)) names = {names, " tx1_clk"};
    if ($isunknown(tx1_frame)) names = {names, " tx1_frame"};
    if ($isunknown(tx1_data)) names = {names, " tx1_data"};
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) names = {names, " s_axi_rdata"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    return names;
  endfunction

  // Once armed, every falling core_clk edge must see known outputs
  bit armed = 1'b0;
  int errors = 0;
  string phase = "power-up";

  always @(negedge core_clk) begin
    if (armed) begin
      automatic string names = unknown_outputs();
      if (names != "") begin
        errors++;
        if (errors <= 10) begin
          $display("%0.3f ns, %s: unknown%s", $realtime, phase, names);
        end
      end
    end
  end

  // The forwarded clocks must run once the core is out of reset, or the
  // outputs were only quiet, not reset
  int forwarded_edges = 0;
  always @(posedge tx0_clk) forwarded_edges++;
  always @(posedge tx1_clk) forwarded_edges++;

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge cfg_clk);
      if (s_axi_awready === 1'b1) break;
    end
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(posedge cfg_clk);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge cfg_clk);
      if (s_axi_arready === 1'b1) break;
    end
    #0.1;
    s_axi_arvalid = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  // RESETS
  task automatic pulse_reset(input string name);
    phase = {name, " asserted"};
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "cfg_rst_n": cfg_rst_n = 1'b0;
      "rx0_rst_n": rx0_rst_n = 1'b0;
      "rx1_rst_n": rx1_rst_n = 1'b0;
      default: $fatal(1, "no reset %s", name);
    endcase
    repeat (16) @(posedge cfg_clk);
    #0.2;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    phase = {name, " released"};
    repeat (SETTLE) @(posedge core_clk);
  endtask

  string reset_names [4] = '{"core_rst_n", "cfg_rst_n", "rx0_rst_n", "rx1_rst_n"};

  initial begin
    // Power up with every register unknown and the resets off
    repeat (20) @(posedge core_clk);

    // All resets together
    phase = "all resets asserted";
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    rx0_rst_n = 1'b0;
    rx1_rst_n = 1'b0;
    repeat (16) @(posedge cfg_clk);
    #0.2;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    phase = "all resets released";
    repeat (SETTLE) @(posedge core_clk);
    armed = 1'b1;
    axi_read(12'h004);
    axi_write(12'h004, 32'h0000_0123);
    axi_read(12'h000);

    // Each reset alone, then a read of CTRL, whose bits reach no other port, and an access
    foreach (reset_names[index]) begin
      pulse_reset(reset_names[index]);
      axi_read(12'h004);
      axi_write(12'h010, 32'h0000_000f);
      axi_read(12'h008);
    end

    forwarded_edges = 0;
    repeat (SETTLE) @(posedge core_clk);
    if (forwarded_edges < SETTLE / 2) begin
      $error("RESET FAIL: the forwarded clocks gave %0d edges in %0d core cycles", forwarded_edges,
             SETTLE);
    end
    if (errors > 0) begin
      $error("RESET FAIL: %0d samples with unknown control outputs", errors);
    end else begin
      $display("RESET PASS: no control output unknown after reset");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
