// Credit distributor of the fabric element.
module cdu #(
  parameter NUM_BANKS = 16
) (
  input         core_clk,
  input         cfg_clk,
  input         core_rst_n,
  input         cfg_rst_n,
  input         rx0_clk,
  input  [31:0] rx0_data,
  input  [1:0]  rx0_frame,
  input         rx0_rst_n,
  input         rx1_clk,
  input  [31:0] rx1_data,
  input  [1:0]  rx1_frame,
  input         rx1_rst_n,
  output        tx0_clk,
  output [31:0] tx0_data,
  output [1:0]  tx0_frame,
  output        tx1_clk,
  output [31:0] tx1_data,
  output [1:0]  tx1_frame,
  input  [11:0] s_axi_awaddr,
  input         s_axi_awvalid,
  output        s_axi_awready,
  input  [31:0] s_axi_wdata,
  input  [3:0]  s_axi_wstrb,
  input         s_axi_wvalid,
  output        s_axi_wready,
  output [1:0]  s_axi_bresp,
  output        s_axi_bvalid,
  input         s_axi_bready,
  input  [11:0] s_axi_araddr,
  input         s_axi_arvalid,
  output        s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0]  s_axi_rresp,
  output        s_axi_rvalid,
  input         s_axi_rready,
  output        irq,
  input         scan_clk,
  input         scan_en,
  input         test_mode,
  input  [31:0] scan_in,
  output [31:0] scan_out
);

  function integer index_bits;
    input integer count;
    integer span;
    begin
      index_bits = 1;
      for (span = 2; span < count; span = span * 2)
        index_bits = index_bits + 1;
    end
  endfunction

  localparam BANK_BITS = index_bits(NUM_BANKS);

  // CLOCK ROOTS
  wire core_clock;
  wire cfg_clock;
  wire rx0_clock;
  wire rx1_clock;

  cdu_clock_mux u_core_clock_mux (
    .clk_func    (core_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (core_clock)
  );

  cdu_clock_mux u_cfg_clock_mux (
    .clk_func    (cfg_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (cfg_clock)
  );

  cdu_clock_mux u_rx0_clock_mux (
    .clk_func    (rx0_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (rx0_clock)
  );

  cdu_clock_mux u_rx1_clock_mux (
    .clk_func    (rx1_clk),
    .clk_scan    (scan_clk),
    .select_scan (test_mode),
    .clk_out     (rx1_clock)
  );

  // RESETS
  wire core_reset;
  wire cfg_reset;
  wire cfg_in_reset;
  wire rx0_reset;
  wire rx1_reset;

  cdu_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .rst_n_async (core_rst_n),
    .test_mode   (test_mode),
    .reset       (core_reset),
    .in_reset    ()
  );

  cdu_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clock),
    .rst_n_async (cfg_rst_n),
    .test_mode   (test_mode),
    .reset       (cfg_reset),
    .in_reset    (cfg_in_reset)
  );

  cdu_reset_sync u_rx0_reset_sync (
    .clk         (rx0_clock),
    .rst_n_async (rx0_rst_n),
    .test_mode   (test_mode),
    .reset       (rx0_reset),
    .in_reset    ()
  );

  cdu_reset_sync u_rx1_reset_sync (
    .clk         (rx1_clock),
    .rst_n_async (rx1_rst_n),
    .test_mode   (test_mode),
    .reset       (rx1_reset),
    .in_reset    ()
  );

  // CORE READY INTO THE RX DOMAINS
  wire core_ready;
  wire rx0_core_ready;
  wire rx1_core_ready;

  cdu_sync #(
    .WIDTH (1)
  ) u_rx0_ready_sync (
    .clk (rx0_clock),
    .d   (core_ready),
    .q   (rx0_core_ready)
  );

  cdu_sync #(
    .WIDTH (1)
  ) u_rx1_ready_sync (
    .clk (rx1_clock),
    .d   (core_ready),
    .q   (rx1_core_ready)
  );

  // RX PORTS AND FIFOS
  wire        rx0_fifo_write;
  wire [68:0] rx0_fifo_entry;
  wire        rx0_fifo_full;
  wire        rx0_fifo_write_ready;
  wire        rx0_head_valid;
  wire [68:0] rx0_head;
  wire        rx0_pop;
  wire        rx0_read_ready;
  wire [3:0]  rx0_level;

  wire        rx1_fifo_write;
  wire [68:0] rx1_fifo_entry;
  wire        rx1_fifo_full;
  wire        rx1_fifo_write_ready;
  wire        rx1_head_valid;
  wire [68:0] rx1_head;
  wire        rx1_pop;
  wire        rx1_read_ready;
  wire [3:0]  rx1_level;

  cdu_rx_port u_rx0 (
    .rx_clk        (rx0_clock),
    .rx_reset      (rx0_reset),
    .rx_data       (rx0_data),
    .rx_frame      (rx0_frame),
    .core_ready_rx (rx0_core_ready),
    .fifo_wr_en    (rx0_fifo_write),
    .fifo_wr_entry (rx0_fifo_entry),
    .fifo_wr_full  (rx0_fifo_full),
    .fifo_wr_ready (rx0_fifo_write_ready)
  );

  cdu_async_fifo u_rx0_fifo (
    .wr_clk   (rx0_clock),
    .wr_reset (rx0_reset),
    .wr_en    (rx0_fifo_write),
    .wr_entry (rx0_fifo_entry),
    .wr_full  (rx0_fifo_full),
    .wr_ready (rx0_fifo_write_ready),
    .rd_clk   (core_clock),
    .rd_reset (core_reset),
    .rd_valid (rx0_head_valid),
    .rd_entry (rx0_head),
    .rd_pop   (rx0_pop),
    .rd_ready (rx0_read_ready),
    .rd_level (rx0_level)
  );

  cdu_rx_port u_rx1 (
    .rx_clk        (rx1_clock),
    .rx_reset      (rx1_reset),
    .rx_data       (rx1_data),
    .rx_frame      (rx1_frame),
    .core_ready_rx (rx1_core_ready),
    .fifo_wr_en    (rx1_fifo_write),
    .fifo_wr_entry (rx1_fifo_entry),
    .fifo_wr_full  (rx1_fifo_full),
    .fifo_wr_ready (rx1_fifo_write_ready)
  );

  cdu_async_fifo u_rx1_fifo (
    .wr_clk   (rx1_clock),
    .wr_reset (rx1_reset),
    .wr_en    (rx1_fifo_write),
    .wr_entry (rx1_fifo_entry),
    .wr_full  (rx1_fifo_full),
    .wr_ready (rx1_fifo_write_ready),
    .rd_clk   (core_clock),
    .rd_reset (core_reset),
    .rd_valid (rx1_head_valid),
    .rd_entry (rx1_head),
    .rd_pop   (rx1_pop),
    .rd_ready (rx1_read_ready),
    .rd_level (rx1_level)
  );

  // MERGE
  wire                 arrival_valid;
  wire [BANK_BITS-1:0] arrival_bank;
  wire [6:0]           arrival_row;
  wire [9:0]           arrival_request;
  wire [9:0]           arrival_grant;
  wire                 arrival_saturated;
  wire                 arrival_stall;
  wire [1:0]           ev_rx_cell;
  wire [1:0]           ev_crc_error;
  wire [3:0]           rx0_drop_add;
  wire [3:0]           rx1_drop_add;
  wire                 ev_malformed;
  wire                 ev_range;

  cdu_merge #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_merge (
    .clk               (core_clock),
    .reset             (core_reset),
    .core_ready        (core_ready),
    .rx0_valid         (rx0_head_valid),
    .rx0_entry         (rx0_head),
    .rx0_ready         (rx0_read_ready),
    .rx0_pop           (rx0_pop),
    .rx1_valid         (rx1_head_valid),
    .rx1_entry         (rx1_head),
    .rx1_ready         (rx1_read_ready),
    .rx1_pop           (rx1_pop),
    .stall             (arrival_stall),
    .arrival_valid     (arrival_valid),
    .arrival_bank      (arrival_bank),
    .arrival_row       (arrival_row),
    .arrival_request   (arrival_request),
    .arrival_grant     (arrival_grant),
    .arrival_saturated (arrival_saturated),
    .ev_rx_cell        (ev_rx_cell),
    .ev_crc_error      (ev_crc_error),
    .rx0_drop_add      (rx0_drop_add),
    .rx1_drop_add      (rx1_drop_add),
    .ev_malformed      (ev_malformed),
    .ev_range          (ev_range)
  );

  // PACER
  wire                   arrival_issue;
  wire                   pick_valid;
  wire [BANK_BITS-1:0]   pick_bank;
  wire [6:0]             pick_row;
  wire                   pick_fused;
  wire [NUM_BANKS-1:0]   read_enable;
  wire [NUM_BANKS*7-1:0] read_row;
  wire [NUM_BANKS-1:0]   arrival_select;
  wire [NUM_BANKS-1:0]   pacing_select;
  wire [4:0]             flight_valid;
  wire [5*BANK_BITS-1:0] flight_bank;
  wire [34:0]            flight_row;
  wire                   slot_port;
  wire                   slot_reserved;
  wire [3:0]             queue_space;
  wire                   emit_hold;
  wire [3:0]             queue_reserve;
  wire                   arrival_flag_set;
  wire                   arrival_write;
  wire [BANK_BITS-1:0]   arrival_write_bank;
  wire [6:0]             arrival_write_row;
  wire [19:0]            arrival_write_counts;
  wire                   pacing_flag_set;
  wire                   pacing_write;
  wire [BANK_BITS-1:0]   pacing_write_bank;
  wire [6:0]             pacing_write_row;
  wire [63:0]            pacing_write_entry;

  cdu_pacer #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_pacer (
    .clk              (core_clock),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .rx0_level        (rx0_level),
    .rx1_level        (rx1_level),
    .arrival_valid    (arrival_valid),
    .arrival_bank     (arrival_bank),
    .arrival_row      (arrival_row),
    .arrival_stall    (arrival_stall),
    .arrival_issue    (arrival_issue),
    .pick_valid       (pick_valid),
    .pick_bank        (pick_bank),
    .pick_row         (pick_row),
    .pick_fused       (pick_fused),
    .read_enable      (read_enable),
    .read_row         (read_row),
    .arrival_select   (arrival_select),
    .pacing_select    (pacing_select),
    .flight_valid     (flight_valid),
    .flight_bank      (flight_bank),
    .flight_row       (flight_row),
    .slot_port        (slot_port),
    .queue_space      (queue_space),
    .emit_hold        (emit_hold),
    .slot_reserved    (slot_reserved),
    .queue_reserve    (queue_reserve),
    .arrival_set      (arrival_flag_set),
    .arrival_set_bank (arrival_write_bank),
    .arrival_set_row  (arrival_write_row),
    .pacing_set       (pacing_flag_set),
    .pacing_set_bank  (pacing_write_bank),
    .pacing_set_row   (pacing_write_row)
  );

  // TOKEN BANKS
  wire [19:0] arrival_read_counts;
  wire [63:0] pacing_read_entry;

  cdu_bank_array #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_banks (
    .clk                  (core_clock),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .read_enable          (read_enable),
    .read_row             (read_row),
    .arrival_select       (arrival_select),
    .pacing_select        (pacing_select),
    .arrival_counts       (arrival_read_counts),
    .pacing_entry         (pacing_read_entry),
    .arrival_write        (arrival_write),
    .arrival_write_bank   (arrival_write_bank),
    .arrival_write_row    (arrival_write_row),
    .arrival_write_counts (arrival_write_counts),
    .pacing_write         (pacing_write),
    .pacing_write_bank    (pacing_write_bank),
    .pacing_write_row     (pacing_write_row),
    .pacing_write_entry   (pacing_write_entry)
  );

  // LANES AND FORWARDING
  wire                 arrival_s3_valid;
  wire [BANK_BITS-1:0] arrival_s3_bank;
  wire [6:0]           arrival_s3_row;
  wire                 arrival_s4_valid;
  wire [BANK_BITS-1:0] arrival_s4_bank;
  wire [6:0]           arrival_s4_row;
  wire                 arrival_forward_hit;
  wire [19:0]          arrival_forward_counts;
  wire                 arrival_saturated_event;
  wire                 pacing_s3_valid;
  wire [BANK_BITS-1:0] pacing_s3_bank;
  wire [6:0]           pacing_s3_row;
  wire                 pacing_s4_valid;
  wire [BANK_BITS-1:0] pacing_s4_bank;
  wire [6:0]           pacing_s4_row;
  wire                 pacing_forward_hit;
  wire [19:0]          pacing_forward_counts;
  wire                 pacing_saturated_event;
  wire [11:0]          source_id;
  wire [511:0]         profile_rate;
  wire [255:0]         profile_ceiling;
  wire [3:0]           queue_push;
  wire [55:0]          queue_body;
  wire [3:0]           queue_cancel;
  wire                 ev_emitted;

  cdu_arrival_lane #(
    .BANK_BITS (BANK_BITS)
  ) u_arrival_lane (
    .clk                 (core_clock),
    .reset               (core_reset),
    .issue               (arrival_issue),
    .bank                (arrival_bank),
    .row                 (arrival_row),
    .request_increment   (arrival_request),
    .grant_increment     (arrival_grant),
    .increment_saturated (arrival_saturated),
    .read_counts         (arrival_read_counts),
    .s3_valid            (arrival_s3_valid),
    .s3_bank             (arrival_s3_bank),
    .s3_row              (arrival_s3_row),
    .s4_valid            (arrival_s4_valid),
    .s4_bank             (arrival_s4_bank),
    .s4_row              (arrival_s4_row),
    .forward_hit         (arrival_forward_hit),
    .forward_counts      (arrival_forward_counts),
    .write_valid         (arrival_write),
    .write_bank          (arrival_write_bank),
    .write_row           (arrival_write_row),
    .write_counts        (arrival_write_counts),
    .flag_set            (arrival_flag_set),
    .saturated           (arrival_saturated_event)
  );

  cdu_pacing_lane #(
    .NUM_BANKS (NUM_BANKS),
    .BANK_BITS (BANK_BITS)
  ) u_pacing_lane (
    .clk                 (core_clock),
    .reset               (core_reset),
    .pick_valid          (pick_valid),
    .pick_bank           (pick_bank),
    .pick_row            (pick_row),
    .pick_fused          (pick_fused),
    .request_increment   (arrival_request),
    .grant_increment     (arrival_grant),
    .increment_saturated (arrival_saturated),
    .read_entry          (pacing_read_entry),
    .slot_port           (slot_port),
    .slot_reserved       (slot_reserved),
    .flight_valid        (flight_valid),
    .flight_bank         (flight_bank),
    .flight_row          (flight_row),
    .profile_rate        (profile_rate),
    .profile_ceiling     (profile_ceiling),
    .source_id           (source_id),
    .s3_valid            (pacing_s3_valid),
    .s3_bank             (pacing_s3_bank),
    .s3_row              (pacing_s3_row),
    .s4_valid            (pacing_s4_valid),
    .s4_bank             (pacing_s4_bank),
    .s4_row              (pacing_s4_row),
    .forward_hit         (pacing_forward_hit),
    .forward_counts      (pacing_forward_counts),
    .write_valid         (pacing_write),
    .write_bank          (pacing_write_bank),
    .write_row           (pacing_write_row),
    .write_entry         (pacing_write_entry),
    .flag_set            (pacing_flag_set),
    .queue_push          (queue_push),
    .queue_body          (queue_body),
    .queue_cancel        (queue_cancel),
    .emitted             (ev_emitted),
    .saturated           (pacing_saturated_event)
  );

  cdu_forward #(
    .BANK_BITS (BANK_BITS)
  ) u_forward (
    .clk               (core_clock),
    .reset             (core_reset),
    .arrival_s3_valid  (arrival_s3_valid),
    .arrival_s3_bank   (arrival_s3_bank),
    .arrival_s3_row    (arrival_s3_row),
    .arrival_s4_valid  (arrival_s4_valid),
    .arrival_s4_bank   (arrival_s4_bank),
    .arrival_s4_row    (arrival_s4_row),
    .arrival_s5_valid  (arrival_write),
    .arrival_s5_bank   (arrival_write_bank),
    .arrival_s5_row    (arrival_write_row),
    .arrival_s5_counts (arrival_write_counts),
    .arrival_hit       (arrival_forward_hit),
    .arrival_counts    (arrival_forward_counts),
    .pacing_s3_valid   (pacing_s3_valid),
    .pacing_s3_bank    (pacing_s3_bank),
    .pacing_s3_row     (pacing_s3_row),
    .pacing_s4_valid   (pacing_s4_valid),
    .pacing_s4_bank    (pacing_s4_bank),
    .pacing_s4_row     (pacing_s4_row),
    .pacing_s5_valid   (pacing_write),
    .pacing_s5_bank    (pacing_write_bank),
    .pacing_s5_row     (pacing_write_row),
    .pacing_s5_counts  (pacing_write_entry[63:44]),
    .pacing_hit        (pacing_forward_hit),
    .pacing_counts     (pacing_forward_counts)
  );

  // OUTPUT QUEUES, INDEX {PORT, KIND}
  wire [3:0]   queue_valid;
  wire [223:0] queue_head;
  wire [3:0]   queue_pop;

  genvar queue;
  generate
    for (queue = 0; queue < 4; queue = queue + 1) begin : queues
      cdu_out_queue u_queue (
        .clk        (core_clock),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .reserve    (queue_reserve[queue]),
        .cancel     (queue_cancel[queue]),
        .has_space  (queue_space[queue]),
        .push       (queue_push[queue]),
        .push_body  (queue_body),
        .head_valid (queue_valid[queue]),
        .head_body  (queue_head[queue*56 +: 56]),
        .pop        (queue_pop[queue])
      );
    end
  endgenerate

  // TX PORTS
  wire [1:0] ev_tx_cell;

  cdu_tx_port u_tx0 (
    .clk         (core_clock),
    .reset       (core_reset),
    .req_valid   (queue_valid[0]),
    .req_body    (queue_head[55:0]),
    .req_pop     (queue_pop[0]),
    .grant_valid (queue_valid[1]),
    .grant_body  (queue_head[111:56]),
    .grant_pop   (queue_pop[1]),
    .cell_sent   (ev_tx_cell[0]),
    .tx_clk      (tx0_clk),
    .tx_data     (tx0_data),
    .tx_frame    (tx0_frame)
  );

  cdu_tx_port u_tx1 (
    .clk         (core_clock),
    .reset       (core_reset),
    .req_valid   (queue_valid[2]),
    .req_body    (queue_head[167:112]),
    .req_pop     (queue_pop[2]),
    .grant_valid (queue_valid[3]),
    .grant_body  (queue_head[223:168]),
    .grant_pop   (queue_pop[3]),
    .cell_sent   (ev_tx_cell[1]),
    .tx_clk      (tx1_clk),
    .tx_data     (tx1_data),
    .tx_frame    (tx1_frame)
  );

  // REGISTERS
  // The two lanes never add an arrival's credits in the same cycle, so one pulse suffices.
  wire ev_saturated = arrival_saturated_event | pacing_saturated_event;

  cdu_axi_regs #(
    .NUM_BANKS (NUM_BANKS)
  ) u_regs (
    .cfg_clk         (cfg_clock),
    .cfg_reset       (cfg_reset),
    .cfg_in_reset    (cfg_in_reset),
    .core_clk        (core_clock),
    .core_reset      (core_reset),
    .awaddr          (s_axi_awaddr),
    .awvalid         (s_axi_awvalid),
    .awready         (s_axi_awready),
    .wdata           (s_axi_wdata),
    .wstrb           (s_axi_wstrb),
    .wvalid          (s_axi_wvalid),
    .wready          (s_axi_wready),
    .bresp           (s_axi_bresp),
    .bvalid          (s_axi_bvalid),
    .bready          (s_axi_bready),
    .araddr          (s_axi_araddr),
    .arvalid         (s_axi_arvalid),
    .arready         (s_axi_arready),
    .rdata           (s_axi_rdata),
    .rresp           (s_axi_rresp),
    .rvalid          (s_axi_rvalid),
    .rready          (s_axi_rready),
    .irq             (irq),
    .src_id          (source_id),
    .emit_hold       (emit_hold),
    .profile_rate    (profile_rate),
    .profile_ceiling (profile_ceiling),
    .core_ready      (core_ready),
    .ev_rx_cell      (ev_rx_cell),
    .ev_crc_error    (ev_crc_error),
    .rx0_drop_add    (rx0_drop_add),
    .rx1_drop_add    (rx1_drop_add),
    .ev_malformed    (ev_malformed),
    .ev_range        (ev_range),
    .ev_saturated    (ev_saturated),
    .ev_emitted      (ev_emitted),
    .ev_tx_cell      (ev_tx_cell)
  );

  // SCAN
  // Chains are stitched between scan_in and these gates after placement.
  assign scan_out = scan_in & {32{test_mode}};

endmodule
