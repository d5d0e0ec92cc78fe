// AXI4-Lite register slave with the profiles, counters and interrupt.
// Address bits 1:0 and the top data byte hold no register bits, and no
// register depends on NUM_BANKS.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module cdu_axi_regs #(
  parameter NUM_BANKS = 16
) (
  input          cfg_clk,
  input          cfg_reset,
  input          cfg_in_reset,    // from the fall of cfg_rst_n, ahead of cfg_reset
  input          core_clk,
  input          core_reset,
  input  [11:0]  awaddr,
  input          awvalid,
  output         awready,
  input  [31:0]  wdata,
  input  [3:0]   wstrb,
  input          wvalid,
  output         wready,
  output [1:0]   bresp,
  output         bvalid,
  input          bready,
  input  [11:0]  araddr,
  input          arvalid,
  output         arready,
  output [31:0]  rdata,
  output [1:0]   rresp,
  output         rvalid,
  input          rready,
  output         irq,
  output [11:0]  src_id,
  output         emit_hold,
  output [511:0] profile_rate,
  output [255:0] profile_ceiling,
  input          core_ready,
  input  [1:0]   ev_rx_cell,
  input  [1:0]   ev_crc_error,
  input  [3:0]   rx0_drop_add,
  input  [3:0]   rx1_drop_add,
  input          ev_malformed,
  input          ev_range,
  input          ev_saturated,
  input          ev_emitted,
  input  [1:0]   ev_tx_cell
);
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */

  localparam [31:0] BLOCK_ID = 32'h43445502;

  // HANDSHAKES IN RESET
  // The synchronized reset reaches these registers at the third cfg_clk edge
  // after the pin falls. Every ready and valid output, and every handshake
  // that they make, is held low from the fall itself, so that no transfer is
  // taken or offered in between.
  wire active = ~cfg_in_reset;

  // WRITE CHANNEL
  reg write_ready;
  reg write_response;

  wire       write_fire = active & write_ready & awvalid & wvalid;
  wire       response_taken = active & write_response & bready;
  wire [9:0] write_word = awaddr[11:2];

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      write_ready <= 1'b0;
    else
      write_ready <= ~write_ready & awvalid & wvalid & ~write_response;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      write_response <= 1'b0;
    else if (write_fire)
      write_response <= 1'b1;
    else if (response_taken)
      write_response <= 1'b0;
  end

  assign awready = active & write_ready;
  assign wready = active & write_ready;
  assign bvalid = active & write_response;
  assign bresp = 2'b00;

  // CONTROL REGISTERS
  reg [11:0] source_id;
  reg        emission_hold;
  reg [3:0]  irq_enable;

  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      source_id <= 12'h000;
      emission_hold <= 1'b0;
      irq_enable <= 4'h0;
    end else if (write_fire) begin
      if (write_word == 10'h001 && wstrb[0])
        source_id[7:0] <= wdata[7:0];
      if (write_word == 10'h001 && wstrb[1]) begin
        source_id[11:8] <= wdata[11:8];
        emission_hold <= wdata[12];
      end
      if (write_word == 10'h004 && wstrb[0])
        irq_enable <= wdata[3:0];
    end
  end

  assign src_id = source_id;
  assign emit_hold = emission_hold;

  // PROFILES
  genvar index;
  generate
    for (index = 0; index < 32; index = index + 1) begin : profile
      reg  [15:0] rate;
      reg  [7:0]  ceiling;
      wire        selected = write_fire & (write_word == 10'h040 + index);

      always @(posedge cfg_clk) begin
        if (cfg_reset) begin
          rate <= 16'h1000;
          ceiling <= 8'hFF;
        end else if (selected) begin
          if (wstrb[0])
            rate[7:0] <= wdata[7:0];
          if (wstrb[1])
            rate[15:8] <= wdata[15:8];
          if (wstrb[2])
            ceiling <= wdata[23:16];
        end
      end

      assign profile_rate[16*index +: 16] = rate;
      assign profile_ceiling[8*index +: 8] = ceiling;
    end
  endgenerate

  // CLEAR STROBES
  // The strobes are cfg_clk registers and so last two core cycles. Only the
  // first core cycle acts, so that an increment in the second one is kept.
  reg [11:0] counter_clear;
  reg [3:0]  status_clear;
  reg        clear_seen;

  always @(posedge cfg_clk) begin
    if (cfg_reset) begin
      counter_clear <= 12'h000;
      status_clear <= 4'h0;
    end else begin
      counter_clear <= {12{write_fire & (write_word == 10'h005)}} & {wdata[11:8] & {4{wstrb[1]}}, wdata[7:0] & {8{wstrb[0]}}};
      status_clear <= {4{write_fire & (write_word == 10'h003) & wstrb[0]}} & wdata[3:0];
    end
  end

  always @(posedge core_clk) begin
    clear_seen <= (|counter_clear) | (|status_clear);
  end

  wire [11:0] counter_clear_now = counter_clear & {12{~clear_seen}};
  wire [3:0]  status_clear_now = status_clear & {4{~clear_seen}};

  // EVENTS OF THE LAST CORE EDGE
  // A clear acts one core edge after the cfg_clk edge of its handshake, where
  // a read in the same handshake takes its value. What the counters and
  // IRQ_STATUS took at that edge is kept through the clear, so the result
  // equals a clear at the handshake's edge and no event falls between the two.
  wire [17:0] events = {
    ev_tx_cell,
    ev_emitted,
    ev_saturated,
    ev_range,
    ev_malformed,
    rx1_drop_add,
    rx0_drop_add,
    ev_crc_error,
    ev_rx_cell
  };

  wire [3:0] status_events = {
    ev_saturated,
    ev_malformed | ev_range,
    (|rx0_drop_add) | (|rx1_drop_add),
    |ev_crc_error
  };

  reg [17:0] events_before;
  reg [3:0]  status_events_before;

  always @(posedge core_clk) begin
    if (core_reset) begin
      events_before <= 18'd0;
      status_events_before <= 4'h0;
    end else begin
      events_before <= events;
      status_events_before <= status_events;
    end
  end

  // COUNTERS
  function [47:0] counter_increments;
    input [17:0] event_bits;
    begin
      counter_increments = {
        3'b000, event_bits[17],
        3'b000, event_bits[16],
        3'b000, event_bits[15],
        3'b000, event_bits[14],
        3'b000, event_bits[13],
        3'b000, event_bits[12],
        event_bits[11:8],
        event_bits[7:4],
        3'b000, event_bits[3],
        3'b000, event_bits[2],
        3'b000, event_bits[1],
        3'b000, event_bits[0]
      };
    end
  endfunction

  wire [47:0] increments = counter_increments(events);
  wire [47:0] increments_before = counter_increments(events_before);

  wire [31:0] counter_value [0:11];

  generate
    for (index = 0; index < 12; index = index + 1) begin : counter
      reg  [31:0] value;
      wire [31:0] increment = {28'd0, increments[4*index +: 4]};
      wire [31:0] increment_before = {28'd0, increments_before[4*index +: 4]};

      always @(posedge core_clk) begin
        if (core_reset)
          value <= 32'd0;
        else if (counter_clear_now[index])
          value <= increment_before + increment;
        else
          value <= value + increment;
      end

      assign counter_value[index] = value;
    end
  endgenerate

  // INTERRUPT
  reg [3:0] irq_status;
  reg       irq_line;

  always @(posedge core_clk) begin
    if (core_reset)
      irq_status <= 4'h0;
    else
      irq_status <= (irq_status & ~status_clear_now) | (status_events_before & status_clear_now) | status_events;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      irq_line <= 1'b0;
    else
      irq_line <= |(irq_status & irq_enable);
  end

  assign irq = irq_line;

  // READ CHANNEL
  reg        read_ready;
  reg        read_valid;
  reg [31:0] read_data;
  reg [31:0] read_value;

  wire       read_fire = active & read_ready & arvalid;
  wire       data_taken = active & read_valid & rready;
  wire [9:0] read_word = araddr[11:2];
  wire [3:0] counter_index = read_word[3:0] - 4'd8;

  always @* begin
    if (read_word == 10'h000)
      read_value = BLOCK_ID;
    else if (read_word == 10'h001)
      read_value = {19'd0, emission_hold, source_id};
    else if (read_word == 10'h002)
      read_value = {31'd0, core_ready};
    else if (read_word == 10'h003)
      read_value = {28'd0, irq_status};
    else if (read_word == 10'h004)
      read_value = {28'd0, irq_enable};
    else if (read_word >= 10'h008 && read_word <= 10'h013)
      read_value = counter_value[counter_index];
    else if (read_word[9:5] == 5'b00010)
      read_value = {8'd0, profile_ceiling[8*read_word[4:0] +: 8], profile_rate[16*read_word[4:0] +: 16]};
    else
      read_value = 32'd0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      read_ready <= 1'b0;
    else
      read_ready <= ~read_ready & arvalid & ~read_valid;
  end

  always @(posedge cfg_clk) begin
    if (cfg_reset)
      read_valid <= 1'b0;
    else if (read_fire)
      read_valid <= 1'b1;
    else if (data_taken)
      read_valid <= 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (read_fire)
      read_data <= read_value;
  end

  assign arready = active & read_ready;
  assign rvalid = active & read_valid;
  assign rdata = read_data;
  assign rresp = 2'b00;

endmodule
