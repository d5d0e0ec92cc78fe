// Pending flags, candidate search and the choice of the pacing operation of each cycle.
module cdu_pacer #(
  parameter NUM_BANKS = 16,
  parameter BANK_BITS = 4
) (
  input                        clk,
  input                        reset,
  input                        scan_en,
  input                        core_ready,

  // RX FIFO LEVELS
  input  [3:0]                 rx0_level,
  input  [3:0]                 rx1_level,

  // ARRIVAL AT S0
  input                        arrival_valid,
  input  [BANK_BITS-1:0]       arrival_bank,
  input  [6:0]                 arrival_row,
  output                       arrival_stall,      // held in the merge register this cycle
  output                       arrival_issue,      // enters the arrival lane

  // PICK AT S0
  output                       pick_valid,
  output [BANK_BITS-1:0]       pick_bank,
  output [6:0]                 pick_row,
  output                       pick_fused,

  // BANK READS AT S0
  output [NUM_BANKS-1:0]       read_enable,
  output [NUM_BANKS*7-1:0]     read_row,
  output [NUM_BANKS-1:0]       arrival_select,
  output [NUM_BANKS-1:0]       pacing_select,

  // PACING OPERATIONS IN FLIGHT, S1 AT INDEX 0 TO S5 AT INDEX 4
  input  [4:0]                 flight_valid,
  input  [5*BANK_BITS-1:0]     flight_bank,
  input  [34:0]                flight_row,

  // SLOT RESERVATION AT S1
  input                        slot_port,
  input  [3:0]                 queue_space,        // index {port, kind}
  input                        emit_hold,          // CTRL.EMIT_HOLD: no slot is reserved
  output                       slot_reserved,
  output [3:0]                 queue_reserve,

  // WRITE-BACK SETS AT S5
  input                        arrival_set,
  input  [BANK_BITS-1:0]       arrival_set_bank,
  input  [6:0]                 arrival_set_row,
  input                        pacing_set,
  input  [BANK_BITS-1:0]       pacing_set_bank,
  input  [6:0]                 pacing_set_row
);

  localparam STARVE_LIMIT = 5'd31;
  localparam FIFO_ROOM = 4'd4;
  localparam LAST_BANK = NUM_BANKS - 1;

  // FIRST REQUEST AT OR AFTER THE ROUND-ROBIN MASK
  function [NUM_BANKS-1:0] first_from;
    input [NUM_BANKS-1:0] requests;
    input [NUM_BANKS-1:0] mask;
    reg   [NUM_BANKS-1:0] search;
    reg                   seen;
    integer               bank;
    begin
      search = ((requests & mask) != {NUM_BANKS{1'b0}}) ? (requests & mask) : requests;
      seen = 1'b0;
      for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
        first_from[bank] = search[bank] & ~seen;
        seen = seen | search[bank];
      end
    end
  endfunction

  // BANKS ABOVE A ONE-HOT BANK
  function [NUM_BANKS-1:0] mask_above;
    input [NUM_BANKS-1:0] onehot;
    reg                   below;
    integer               bank;
    begin
      below = 1'b0;
      for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin
        mask_above[bank] = below;
        below = below | onehot[bank];
      end
    end
  endfunction

  function [BANK_BITS-1:0] encode_bank;
    input [NUM_BANKS-1:0] onehot;
    integer               bank;
    begin
      encode_bank = {BANK_BITS{1'b0}};
      for (bank = 0; bank < NUM_BANKS; bank = bank + 1)
        encode_bank = encode_bank | (onehot[bank] ? bank[BANK_BITS-1:0] : {BANK_BITS{1'b0}});
    end
  endfunction

  // LOWEST SET BIT OF EIGHT AND OF SIXTEEN
  function [2:0] lowest_of_8;
    input [7:0] bits;
    integer     index;
    begin
      lowest_of_8 = 3'd0;
      for (index = 7; index >= 0; index = index - 1)
        if (bits[index])
          lowest_of_8 = index[2:0];
    end
  endfunction

  function [3:0] lowest_of_16;
    input [15:0] bits;
    integer      index;
    begin
      lowest_of_16 = 4'd0;
      for (index = 15; index >= 0; index = index - 1)
        if (bits[index])
          lowest_of_16 = index[3:0];
    end
  endfunction

  reg  [NUM_BANKS-1:0]   candidate_valid;     // a candidate row whose flag is set
  reg  [NUM_BANKS*7-1:0] candidate_row;
  reg  [NUM_BANKS*7-1:0] row_pointer;
  reg  [NUM_BANKS*5-1:0] starve_count;
  reg  [NUM_BANKS-1:0]   round_robin_mask;
  reg  [NUM_BANKS-1:0]   picked_s1;

  reg  [10:0]            refresh_timer;
  reg  [1:0]             refresh_count;       // refreshes due and not yet served
  reg  [BANK_BITS-1:0]   refresh_bank;
  reg  [6:0]             refresh_row;

  wire                   refresh_due = refresh_count != 2'd0;
  wire                   refresh_late = refresh_count[1];

  wire [NUM_BANKS-1:0]   arrival_onehot;
  wire [NUM_BANKS-1:0]   refresh_onehot;
  wire [NUM_BANKS-1:0]   starved;
  wire [NUM_BANKS-1:0]   arrival_row_match;
  wire [NUM_BANKS-1:0]   refresh_row_match;
  wire [NUM_BANKS-1:0]   arrival_set_onehot;
  wire [NUM_BANKS-1:0]   pacing_set_onehot;

  // FIFO CONDITION FOR TAKING THE ARRIVAL'S BANK
  wire fifo_room = (rx0_level <= FIFO_ROOM) & (rx1_level <= FIFO_ROOM);

  // IN-FLIGHT COMPARE
  // The S0 pick of the same cycle is left out. A flag that it would block is cleared again
  // by the pick's own clear at S1.
  reg arrival_in_flight;
  reg refresh_in_flight;
  reg arrival_set_in_flight;
  integer stage;

  always @(*) begin
    arrival_in_flight = 1'b0;
    refresh_in_flight = 1'b0;
    arrival_set_in_flight = 1'b0;
    for (stage = 0; stage < 5; stage = stage + 1) begin
      if (flight_valid[stage] && flight_bank[stage*BANK_BITS +: BANK_BITS] == arrival_bank
          && flight_row[stage*7 +: 7] == arrival_row)
        arrival_in_flight = 1'b1;
      if (flight_valid[stage] && flight_bank[stage*BANK_BITS +: BANK_BITS] == refresh_bank
          && flight_row[stage*7 +: 7] == refresh_row)
        refresh_in_flight = 1'b1;
      if (flight_valid[stage] && flight_bank[stage*BANK_BITS +: BANK_BITS] == arrival_set_bank
          && flight_row[stage*7 +: 7] == arrival_set_row)
        arrival_set_in_flight = 1'b1;
    end
  end

  // PER-BANK STATUS
  genvar bank;
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : status
      localparam [BANK_BITS-1:0] INDEX = bank;
      wire [6:0] row = candidate_row[bank*7 +: 7];

      assign arrival_onehot[bank] = arrival_valid && arrival_bank == INDEX;
      assign refresh_onehot[bank] = refresh_bank == INDEX;
      assign starved[bank] = starve_count[bank*5 +: 5] == STARVE_LIMIT;
      assign arrival_row_match[bank] = row == arrival_row;
      assign refresh_row_match[bank] = row == refresh_row;
      assign arrival_set_onehot[bank] = arrival_set && !arrival_set_in_flight
                                        && arrival_set_bank == INDEX;
      assign pacing_set_onehot[bank] = pacing_set && pacing_set_bank == INDEX;
    end
  endgenerate

  // URGENT PICKS
  // A starved bank whose candidate is the arrival's own destination fuses at once, since that
  // costs the merge stage no read.
  wire arrival_has_candidate = |(arrival_onehot & candidate_valid);
  wire arrival_bank_starved = |(arrival_onehot & starved);
  wire arrival_is_candidate = |(arrival_onehot & arrival_row_match);
  wire forced_fusion = arrival_has_candidate & arrival_bank_starved & arrival_is_candidate;
  wire refresh_in_arrival_bank = arrival_valid && arrival_bank == refresh_bank;
  wire refresh_forced = refresh_late | (refresh_due & (&refresh_timer));
  wire refresh_ready = refresh_forced & ~refresh_in_flight;
  wire forced_refresh = refresh_ready & ~forced_fusion & (~refresh_in_arrival_bank | fifo_room);

  // A steal excludes a forced fusion and has FIFO room, so a forced refresh
  // that is ready always goes ahead of it. Writing it so keeps the candidate
  // compare off the refresh terms.
  wire steal = arrival_has_candidate & arrival_bank_starved & ~arrival_is_candidate & fifo_room
             & ~refresh_ready;
  wire urgent = steal | forced_fusion | forced_refresh;

  // ROUND-ROBIN CHOICE
  // The arrival's bank requests whenever the arrival's destination is not in flight. Both
  // outcomes are searched, and the in-flight compare only selects between them.
  wire [NUM_BANKS-1:0] other_candidates = candidate_valid & ~arrival_onehot;
  wire [NUM_BANKS-1:0] first_candidate = first_from(other_candidates, round_robin_mask);
  wire [NUM_BANKS-1:0] first_request = first_from(other_candidates | arrival_onehot, round_robin_mask);
  wire round_robin_fusion = |(first_request & arrival_onehot) & ~arrival_in_flight;
  wire fusion = forced_fusion | (~urgent & round_robin_fusion);
  wire candidate_pick = ~urgent & ~round_robin_fusion & (|other_candidates);

  // REFRESH WITHOUT OTHER WORK
  wire arrival_request = arrival_valid & ~arrival_in_flight;
  wire idle_refresh = ~urgent & ~(|other_candidates) & ~arrival_request & refresh_due
                    & ~refresh_in_flight & ~refresh_in_arrival_bank;
  wire refresh_pick = forced_refresh | idle_refresh;

  // PICK
  wire [NUM_BANKS-1:0] candidate_onehot = steal ? arrival_onehot : first_candidate;
  wire [NUM_BANKS-1:0] pick_onehot = ((steal | fusion) ? arrival_onehot : {NUM_BANKS{1'b0}})
                                   | (refresh_pick ? refresh_onehot : {NUM_BANKS{1'b0}})
                                   | (candidate_pick ? first_candidate : {NUM_BANKS{1'b0}});
  reg  [6:0] chosen_candidate_row;
  integer    choice;

  always @(*) begin
    chosen_candidate_row = 7'd0;
    for (choice = 0; choice < NUM_BANKS; choice = choice + 1)
      chosen_candidate_row = chosen_candidate_row
                           | (candidate_onehot[choice] ? candidate_row[choice*7 +: 7] : 7'd0);
  end

  assign arrival_stall = steal | (forced_refresh & refresh_in_arrival_bank);
  assign arrival_issue = arrival_valid & ~arrival_stall & ~fusion;
  assign pick_valid = steal | fusion | refresh_pick | candidate_pick;
  assign pick_fused = fusion;
  assign pick_bank = (steal | fusion) ? arrival_bank
                   : refresh_pick ? refresh_bank
                   : encode_bank(first_candidate);
  assign pick_row = fusion ? arrival_row
                  : refresh_pick ? refresh_row
                  : chosen_candidate_row;

  // A pick of a bank's candidate row, by any rule, moves that bank's row pointer.
  wire [NUM_BANKS-1:0] candidate_taken = candidate_valid
                                       & (({NUM_BANKS{steal | candidate_pick}} & candidate_onehot)
                                          | ({NUM_BANKS{fusion}} & arrival_onehot & arrival_row_match)
                                          | ({NUM_BANKS{refresh_pick}} & refresh_onehot & refresh_row_match));

  // BANK READS
  // The arrival's bank is read in every case, by the arrival, a fusion, a steal or a refresh.
  // The first candidate's bank is read even when another pick wins, and its data is not used.
  wire [NUM_BANKS-1:0] arrival_read = arrival_onehot & {NUM_BANKS{~arrival_stall}};
  wire [NUM_BANKS-1:0] refresh_read = refresh_onehot & {NUM_BANKS{refresh_pick}};

  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : address
      assign read_row[bank*7 +: 7] = arrival_read[bank] ? arrival_row
                                   : refresh_read[bank] ? refresh_row
                                   : candidate_row[bank*7 +: 7];
    end
  endgenerate

  assign read_enable = arrival_onehot | first_candidate | refresh_read;
  assign arrival_select = arrival_read & {NUM_BANKS{~fusion}};
  assign pacing_select = pick_onehot;

  // BANK POINTER
  // It moves past the bank of a round-robin pick or fusion, and stays on a steal, a forced
  // fusion and a refresh.
  wire [NUM_BANKS-1:0] mask_after_candidate = mask_above(first_candidate);
  wire [NUM_BANKS-1:0] mask_after_request = mask_above(first_request);

  // The pacer keeps its own copy of the picked row, beside the flags that it clears, because
  // the pacing lane's copy sits in the central column, too far from the north band.
  reg [6:0] picked_row_s1;

  always @(posedge clk) begin
    picked_row_s1 <= pick_row;
  end

  always @(posedge clk) begin
    if (reset) begin
      round_robin_mask <= {NUM_BANKS{1'b0}};
      picked_s1 <= {NUM_BANKS{1'b0}};
    end else begin
      if (~urgent & (round_robin_fusion | candidate_pick))
        round_robin_mask <= arrival_in_flight ? mask_after_candidate : mask_after_request;
      picked_s1 <= pick_onehot;
    end
  end

  // STARVATION COUNTERS
  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : fairness
      wire waiting = arrival_onehot[bank] & ~arrival_stall & candidate_valid[bank]
                   & ~candidate_taken[bank] & ~starved[bank];

      always @(posedge clk) begin
        if (reset || candidate_taken[bank])
          starve_count[bank*5 +: 5] <= 5'd0;
        else if (waiting)
          starve_count[bank*5 +: 5] <= starve_count[bank*5 +: 5] + 5'd1;
      end
    end
  endgenerate

  // REFRESH WALK
  // A refresh falls due every 2,048 cycles and is forced once the next one
  // falls due. A forced refresh may wait for FIFO room, and the count keeps
  // the due that falls meanwhile, so the walk loses no slot.
  wire refresh_served = refresh_pick | (refresh_due & refresh_in_flight);
  wire refresh_tick = core_ready & (&refresh_timer);

  always @(posedge clk) begin
    if (reset) begin
      refresh_timer <= 11'd0;
      refresh_count <= 2'd0;
      refresh_bank <= {BANK_BITS{1'b0}};
      refresh_row <= 7'd0;
    end else begin
      if (core_ready)
        refresh_timer <= refresh_timer + 11'd1;
      if (refresh_tick & ~refresh_served & (refresh_count != 2'd3))
        refresh_count <= refresh_count + 2'd1;
      else if (refresh_served & ~refresh_tick)
        refresh_count <= refresh_count - 2'd1;
      if (refresh_served) begin
        if (refresh_bank == LAST_BANK[BANK_BITS-1:0]) begin
          refresh_bank <= {BANK_BITS{1'b0}};
          refresh_row <= refresh_row + 7'd1;
        end else begin
          refresh_bank <= refresh_bank + {{(BANK_BITS-1){1'b0}}, 1'b1};
        end
      end
    end
  end

  // SLOT RESERVATION AT S1
  // While CTRL.EMIT_HOLD is set, no slot is reserved, as if the port's queues were full.
  assign slot_reserved = flight_valid[0] & ~emit_hold & queue_space[{slot_port, 1'b0}] & queue_space[{slot_port, 1'b1}];
  assign queue_reserve = {{2{slot_reserved & slot_port}}, {2{slot_reserved & ~slot_port}}};

  // PENDING FLAGS
  // Each bank's flags sit behind their own clock gate, opened only by a set or clear in the bank.
  wire [127:0] arrival_row_onehot;
  wire [127:0] arrival_set_row_onehot;
  wire [127:0] pacing_set_row_onehot;
  wire [127:0] clear_row_onehot;

  genvar line;
  generate
    for (line = 0; line < 128; line = line + 1) begin : decode
      localparam [6:0] ROW = line;
      assign arrival_row_onehot[line] = arrival_row == ROW;
      assign arrival_set_row_onehot[line] = arrival_set_row == ROW;
      assign pacing_set_row_onehot[line] = pacing_set_row == ROW;
      assign clear_row_onehot[line] = picked_row_s1 == ROW;
    end
  endgenerate

  wire arrival_flag_set = arrival_valid & ~arrival_in_flight;

  generate
    for (bank = 0; bank < NUM_BANKS; bank = bank + 1) begin : pending
      reg  [127:0] flags;
      wire         flag_clock;
      wire         set_by_arrival = arrival_onehot[bank] & arrival_flag_set;
      wire [127:0] sets = ({128{set_by_arrival}} & arrival_row_onehot)
                        | ({128{arrival_set_onehot[bank]}} & arrival_set_row_onehot)
                        | ({128{pacing_set_onehot[bank]}} & pacing_set_row_onehot);
      wire [127:0] clears = {128{picked_s1[bank]}} & clear_row_onehot;
      wire         change = reset | set_by_arrival | arrival_set_onehot[bank]
                          | pacing_set_onehot[bank] | picked_s1[bank];

      cdu_clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (change),
        .test_enable (scan_en),
        .gated_clk   (flag_clock)
      );

      // No set meets the clear of its own flag, because sets skip destinations at S1 to S5.
      // A set in a pick's own cycle is undone by that pick's clear at S1.
      always @(posedge flag_clock) begin
        if (reset)
          flags <= 128'd0;
        else
          flags <= (flags & ~clears) | sets;
      end

      // GROUP SUMMARY
      wire [15:0] group_any;
      wire [47:0] group_low;
      genvar      group;

      for (group = 0; group < 16; group = group + 1) begin : summary
        assign group_any[group] = |flags[group*8 +: 8];
        assign group_low[group*3 +: 3] = lowest_of_8(flags[group*8 +: 8]);
      end

      wire       any_flag = |group_any;
      wire [3:0] first_group = lowest_of_16(group_any);
      wire [6:0] first_row = {first_group, group_low[first_group*3 +: 3]};

      // CIRCULAR SEARCH
      // A bank keeps its candidate until the candidate is picked, and then searches from the
      // row after it. A bank without a candidate searches from its pointer. The search looks
      // at the start's own group from the start's offset, then at the groups above it, then
      // wraps to the first flag of the bank.
      wire        held = candidate_valid[bank];
      wire [6:0]  pointer = row_pointer[bank*7 +: 7];
      wire [6:0]  current = candidate_row[bank*7 +: 7];
      wire [3:0]  start_group = held ? current[6:3] : pointer[6:3];
      wire [7:0]  start_mask = held ? (8'hFE << current[2:0]) : (8'hFF << pointer[2:0]);
      wire [7:0]  group_flags = flags[{start_group, 3'b000} +: 8];
      wire [7:0]  partial = group_flags & start_mask;
      wire [15:0] above = group_any & (16'hFFFE << start_group);
      wire [3:0]  above_group = lowest_of_16(above);
      wire [6:0]  partial_row = {start_group, lowest_of_8(partial)};
      wire [6:0]  above_row = {above_group, group_low[above_group*3 +: 3]};
      wire [6:0]  found_row = (partial != 8'd0) ? partial_row
                            : (above != 16'd0) ? above_row
                            : first_row;

      // Flags other than the candidate's own, for the search after the candidate
      wire        other_flag = ((group_any & ~(16'd1 << current[6:3])) != 16'd0)
                             | ((group_flags & ~(8'd1 << current[2:0])) != 8'd0);

      // NEXT CANDIDATE
      // The clear of a pick lands at S1, so the search can still find the row picked in this
      // cycle or the one before. Such a row is not offered, and the bank searches again in the
      // next cycle.
      wire fused_here = fusion & arrival_onehot[bank];
      wire refresh_here = refresh_pick & refresh_onehot[bank];
      wire blocked = (picked_s1[bank] & (found_row == picked_row_s1))
                   | (fused_here & (found_row == arrival_row))
                   | (refresh_here & (found_row == refresh_row));
      wire keep = held & ~candidate_taken[bank];

      always @(posedge clk) begin
        if (reset) begin
          candidate_valid[bank] <= 1'b0;
          row_pointer[bank*7 +: 7] <= 7'd0;
        end else begin
          candidate_valid[bank] <= keep | ((held ? other_flag : any_flag) & ~blocked);
          if (candidate_taken[bank])
            row_pointer[bank*7 +: 7] <= current + 7'd1;
        end
        if (!keep)
          candidate_row[bank*7 +: 7] <= found_row;
      end
    end
  endgenerate

endmodule
