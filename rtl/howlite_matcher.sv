// ============================================================================
// howlite_matcher.sv  Two-pass row pair matcher
// ============================================================================

module howlite_matcher #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pair_valid,
  input  logic        pair_bank,
  input  logic [15:0] pair_left_max,
  input  logic [15:0] pair_right_max,
  input  logic [31:0] pair_left_blocks,
  input  logic [31:0] pair_right_blocks,
  input  logic [15:0] pair_row,
  input  logic        pair_first,
  input  logic [23:0] pair_fb,
  input  logic [15:0] pair_threshold,
  input  logic [9:0]  pair_disp_min,
  input  logic [9:0]  pair_disp_max,
  output logic        pair_done,

  output logic        left_rd_en,
  output logic [7:0]  left_rd_addr,
  input  logic [63:0] left_rd_data,
  output logic        right_rd_en,
  output logic [7:0]  right_rd_addr,
  input  logic [63:0] right_rd_data,

  output logic        cons0_en,
  output logic        cons0_we,
  output logic [7:0]  cons0_addr,
  output logic [63:0] cons0_wdata,
  input  logic [63:0] cons0_rd_data,
  output logic        cons1_en,
  output logic        cons1_we,
  output logic [7:0]  cons1_addr,
  output logic [63:0] cons1_wdata,
  input  logic [63:0] cons1_rd_data,

  output logic        disp_wr_en,
  output logic        disp_wr_bank,
  output logic [7:0]  disp_wr_addr,
  output logic [63:0] disp_wr_data,
  input  logic [1:0]  disp_full,
  output logic        disp_done,
  output logic [15:0] disp_row,
  output logic        disp_first,
  output logic [23:0] disp_fb
);

  localparam int SEARCH_FIFO_DEPTH  = 5;
  localparam int TARGET_FIFO_DEPTH  = 5;
  localparam int TARGET_INDEX_WIDTH = $clog2(TARGET_FIFO_DEPTH);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MATCH,
    STATE_DRAIN
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t      state;
  logic        pass_two;
  logic        pass_ended;
  logic        bank;
  logic        next_bank;
  logic        released;
  logic        pass_two_reading;
  logic        cons_final;
  logic [15:0] search_max;
  logic [31:0] search_blocks;
  logic [1:0]  start_offset;
  logic [15:0] threshold;
  logic [9:0]  disp_min;
  logic [9:0]  disp_max;

  logic        start_one;
  logic        start_two;
  logic        pass_start;
  logic        matching;

  logic        search_more;
  logic [7:0]  search_word;
  logic [8:0]  search_next;
  logic        search_request;
  logic        search_pending;
  logic        search_landing;
  logic [7:0]  land_word;
  logic [7:0]  land_next;
  logic        first_landing;
  logic        seeking;
  logic        last_invalid;
  logic        search_go;
  logic [1:0]  search_flight;
  logic        exhausted;

  logic [63:0] landed_phase;
  logic [63:0] landed_shadow;
  logic [3:0]  landed_valid;
  logic [3:0]  start_mask;
  logic [3:0]  seek_valid;
  logic [3:0]  seek_start;
  logic        landed_accept;
  logic        push;

  logic [2:0]  fifo_count;

  logic        target_more;
  logic [7:0]  target_word;
  logic        target_request;
  logic        target_pending;
  logic        target_landing;
  logic        target_go;
  logic [1:0]  target_flight;
  logic [TARGET_FIFO_DEPTH-1:0][63:0] target_fifo;
  logic [TARGET_FIFO_DEPTH-1:0][3:0]  target_fifo_active;
  logic [TARGET_INDEX_WIDTH-1:0]      target_read;
  logic [TARGET_INDEX_WIDTH-1:0]      target_write;
  logic [2:0]  target_count;
  logic [63:0] target_landed;
  logic [3:0]  target_landed_active;
  logic        target_push;
  logic        target_pop;
  logic [TARGET_INDEX_WIDTH-1:0]      target_read_step;
  logic [63:0] target_stay;
  logic [63:0] target_step;
  logic [63:0] target_first;
  logic [3:0]  target_stay_active;
  logic [3:0]  target_step_active;
  logic [3:0]  target_first_active;
  logic [63:0] target_head;
  logic [3:0]  target_head_active;

  logic        group_valid;
  logic [7:0]  group_index;
  logic        complete;
  logic        pass_end_now;
  logic        ended;
  logic        need_group;
  logic        group_load;
  logic        loop_done;
  logic        capture_valid;

  logic [3:0]                        lane_active;
  logic [3:0]                        lane_crossing;
  logic [3:0]                        lane_hold;
  logic [3:0]                        lane_row_end;
  logic [3:0][WINDOW_DEPTH-1:0]      lane_thermometer;
  logic [3:0]                        result_match;
  logic [3:0][15:0]                  result_target;
  logic [3:0][15:0]                  result_phase_low;
  logic [3:0][15:0]                  result_phase_high;
  logic [3:0][15:0]                  result_shadow_low;
  logic [3:0][15:0]                  result_shadow_high;
  logic [3:0][9:0]                   result_column;

  logic [WINDOW_DEPTH-1:0][15:0]     entry_phase;
  logic [WINDOW_DEPTH-1:0][15:0]     entry_shadow;
  logic [WINDOW_DEPTH/4-1:0][7:0]    entry_word;
  logic [WINDOW_DEPTH/4-1:0]         head_slot;
  logic [WINDOW_DEPTH-1:0]           entry_live;
  logic [WINDOW_DEPTH-1:0]           entry_head;
  logic [WINDOW_DEPTH-1:0]           ring_start;
  logic [WINDOW_DEPTH/4-1:0]         slot_write;
  logic [WINDOW_DEPTH/4-1:0][63:0]   slot_phase;
  logic [WINDOW_DEPTH/4-1:0][63:0]   slot_shadow;
  logic [WINDOW_DEPTH/4-1:0][7:0]    slot_word;

  logic [3:0]                        interp_valid;
  logic [3:0][15:0]                  interp_column;
  logic [3:0][32:0]                  interp_side;
  logic                              out_valid;
  logic [7:0]                        out_group;
  logic                              out_pass_two;
  logic                              out_bank;
  logic [3:0]                        out_found;
  logic [3:0][15:0]                  out_shadow_low;
  logic [3:0][15:0]                  out_shadow_high;
  logic [63:0]                       cons_word;
  logic                              cons_write;
  logic                              check_valid;
  logic [7:0]                        check_group;
  logic                              check_bank;
  logic [63:0]                       check_word;
  logic                              disp_last;

  // ==========================================================================
  // Row pair and pass sequencing
  // ==========================================================================

  // pair_done is checked low so that the released pair is never taken again
  assign start_one  = (state == STATE_IDLE) & released & ~pair_done & pair_valid
                    & (search_flight == '0) & (target_flight == '0);
  assign start_two  = (state == STATE_DRAIN) & cons_final & ~disp_full[bank]
                    & (search_flight == '0) & (target_flight == '0);
  assign pass_start = start_one | start_two;
  assign matching   = (state == STATE_MATCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      pass_two      <= 1'b0;
      bank          <= 1'b0;
      next_bank     <= 1'b0;
      search_max    <= '0;
      search_blocks <= '0;
      start_offset  <= '0;
    end else if (start_one) begin
      state         <= STATE_MATCH;
      pass_two      <= 1'b0;
      bank          <= next_bank;
      next_bank     <= ~next_bank;
      search_max    <= pair_left_max;
      search_blocks <= pair_left_blocks;
      start_offset  <= pair_disp_min[1:0];
    end else if (start_two) begin
      state         <= STATE_MATCH;
      pass_two      <= 1'b1;
      search_max    <= pair_right_max;
      search_blocks <= pair_right_blocks;
      start_offset  <= '0;
    end else if (loop_done) begin
      state         <= pass_two ? STATE_IDLE : STATE_DRAIN;
    end
  end

  // pass 2 configuration, held until the next pass 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold  <= '0;
      disp_min   <= '0;
      disp_max   <= '0;
      disp_row   <= '0;
      disp_first <= 1'b0;
      disp_fb    <= '0;
    end else if (start_two) begin
      threshold  <= pair_threshold;
      disp_min   <= pair_disp_min;
      disp_max   <= pair_disp_max;
      disp_row   <= pair_row;
      disp_first <= pair_first;
      disp_fb    <= pair_fb;
    end
  end

  // row-buffer release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released         <= 1'b1;
      pass_two_reading <= 1'b0;
      pair_done        <= 1'b0;
    end else begin
      pair_done <= 1'b0;
      if (start_one) begin
        released <= 1'b0;
      end
      if (start_two) begin
        pass_two_reading <= 1'b1;
      end else if (pass_two_reading
                   && (!search_more || pass_ended || !matching) && (search_flight == '0)
                   && (!target_more || pass_ended || !matching) && (target_flight == '0)) begin
        pass_two_reading <= 1'b0;
        released         <= 1'b1;
        pair_done        <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Searched-row fetch
  // ==========================================================================

  assign search_flight = 2'(search_request) + 2'(search_pending) + 2'(search_landing);

  // The credit leaves out this cycle's FIFO pop, so the request depends on
  // registered state only and stays off the window loop. The pop returns its
  // credit a clock later, and the extra FIFO entry covers that clock.
  assign search_go = matching & search_more & ~pass_ended
                   & ((4'(search_flight) + 4'(fifo_count)) < 4'(SEARCH_FIFO_DEPTH));

  assign exhausted = ~search_more & (search_flight == '0) & (fifo_count == '0);

  // A word in a block without a valid phase is read alone, as the separator
  // or to be dropped, and the fetch moves on to the next block. This also
  // covers a pass that starts inside such a block.
  assign search_next = search_blocks[search_word[7:3]] ? 9'(search_word) + 9'd1
                                                       : {1'b0, search_word[7:3], 3'd0} + 9'd8;
  assign land_next   = search_blocks[land_word[7:3]] ? land_word + 8'd1
                                                     : {land_word[7:3] + 5'd1, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_more    <= 1'b0;
      search_word    <= '0;
      search_request <= 1'b0;
      search_pending <= 1'b0;
      search_landing <= 1'b0;
    end else begin
      search_request <= search_go;
      search_pending <= search_request;
      search_landing <= search_pending;
      if (pass_start) begin
        search_more <= 1'b1;
        search_word <= start_two ? 8'd0 : pair_disp_min[9:2];
      end else if (search_go) begin
        search_more <= ~search_next[8];
        search_word <= search_next[7:0];
      end
    end
  end

  // landed word: validity, start of pass, separator runs
  assign landed_phase  = pass_two ? right_rd_data : left_rd_data;
  assign landed_shadow = bank ? cons1_rd_data : cons0_rd_data;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      landed_valid[position] = (landed_phase[16 * position +: 16] != 16'hFFFF);
    end
    start_mask = first_landing ? (4'b1111 << start_offset) : 4'b1111;
    seek_valid = landed_valid & start_mask;
    seek_start = seek_valid & (~seek_valid + 4'd1);
    if (seeking) begin
      landed_accept = |seek_valid;
    end else begin
      landed_accept = |landed_valid | ~last_invalid;
    end
  end

  assign push = search_landing & matching & ~pass_ended & landed_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_word     <= '0;
      first_landing <= 1'b0;
      seeking       <= 1'b0;
      last_invalid  <= 1'b0;
    end else if (pass_start) begin
      land_word     <= start_two ? 8'd0 : pair_disp_min[9:2];
      first_landing <= 1'b1;
      seeking       <= 1'b1;
      last_invalid  <= 1'b0;
    end else begin
      if (search_landing) begin
        land_word     <= land_next;
        first_landing <= 1'b0;
      end
      if (push) begin
        seeking      <= 1'b0;
        last_invalid <= ~|landed_valid;
      end
    end
  end

  // ==========================================================================
  // Target-row fetch
  // ==========================================================================

  assign target_flight = 2'(target_request) + 2'(target_pending) + 2'(target_landing);

  // credit without this cycle's group load, as for the searched row
  assign target_go = matching & target_more & ~pass_ended
                   & ((4'(target_flight) + 4'(target_count)) < 4'(TARGET_FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_more    <= 1'b0;
      target_word    <= '0;
      target_request <= 1'b0;
      target_pending <= 1'b0;
      target_landing <= 1'b0;
    end else begin
      target_request <= target_go;
      target_pending <= target_request;
      target_landing <= target_pending;
      if (pass_start) begin
        target_more <= 1'b1;
        target_word <= '0;
      end else if (target_go) begin
        target_more <= (target_word != 8'd255);
        target_word <= target_word + 8'd1;
      end
    end
  end

  // rules 2 and 3 are settled when the target word lands
  assign target_landed = pass_two ? left_rd_data : right_rd_data;

  always_comb begin
    for (int position = 0; position < 4; position++) begin
      target_landed_active[position] = (target_landed[16 * position +: 16] != 16'hFFFF)
                                     & (target_landed[16 * position +: 16] < search_max);
    end
  end

  assign target_push = target_landing & matching & ~pass_ended;

  always_ff @(posedge clk) begin
    if (target_push) begin
      target_fifo[target_write]        <= target_landed;
      target_fifo_active[target_write] <= target_landed_active;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_read  <= '0;
      target_write <= '0;
      target_count <= '0;
    end else if (pass_start) begin
      target_read  <= '0;
      target_write <= '0;
      target_count <= '0;
    end else begin
      if (target_push) begin
        target_write <= (target_write == TARGET_INDEX_WIDTH'(TARGET_FIFO_DEPTH - 1))
                      ? '0 : target_write + 1'b1;
      end
      if (target_pop) begin
        target_read <= (target_read == TARGET_INDEX_WIDTH'(TARGET_FIFO_DEPTH - 1))
                     ? '0 : target_read + 1'b1;
      end
      target_count <= target_count + 3'(target_push) - 3'(target_pop);
    end
  end

  // FIFO head
  // The lanes load from registers that hold the entry at the read pointer.
  // Their three candidates come from the registered pointers, so the late
  // pop and pass start only drive the select in front of the registers. A
  // word pushed into a candidate's entry bypasses the FIFO.
  assign target_read_step = (target_read == TARGET_INDEX_WIDTH'(TARGET_FIFO_DEPTH - 1))
                          ? '0 : target_read + 1'b1;

  always_comb begin
    target_stay         = target_fifo[target_read];
    target_stay_active  = target_fifo_active[target_read];
    target_step         = target_fifo[target_read_step];
    target_step_active  = target_fifo_active[target_read_step];
    target_first        = target_fifo[0];
    target_first_active = target_fifo_active[0];
    if (target_push && target_write == target_read) begin
      target_stay        = target_landed;
      target_stay_active = target_landed_active;
    end
    if (target_push && target_write == target_read_step) begin
      target_step        = target_landed;
      target_step_active = target_landed_active;
    end
    if (target_push && target_write == '0) begin
      target_first        = target_landed;
      target_first_active = target_landed_active;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      target_head        <= target_first;
      target_head_active <= target_first_active;
    end else if (target_pop) begin
      target_head        <= target_step;
      target_head_active <= target_step_active;
    end else begin
      target_head        <= target_stay;
      target_head_active <= target_stay_active;
    end
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  assign complete     = group_valid & (&(~lane_active | lane_crossing | {4{exhausted}}));
  assign pass_end_now = |lane_row_end;
  assign ended        = pass_ended | pass_end_now;
  assign need_group   = matching & (~group_valid | (complete & (group_index != 8'd255)));
  assign group_load   = need_group & (ended | (target_count != '0));
  assign target_pop   = group_load & ~ended;
  assign loop_done    = complete & (group_index == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid   <= 1'b0;
      group_index   <= '0;
      pass_ended    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= complete;
      if (pass_start) begin
        group_valid <= 1'b0;
        group_index <= '0;
        pass_ended  <= 1'b0;
      end else begin
        if (complete || !group_valid) begin
          group_valid <= group_load;
        end
        if (complete) begin
          group_index <= group_index + 8'd1;
        end
        if (matching && pass_end_now) begin
          pass_ended <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Search window and lanes
  // ==========================================================================

  howlite_window_ctrl #(
    .WINDOW_DEPTH (WINDOW_DEPTH),
    .FIFO_DEPTH   (SEARCH_FIFO_DEPTH)
  ) u_window_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .clear            (pass_start),
    .landing          (search_landing),
    .push             (push),
    .push_phase       (landed_phase),
    .push_shadow      (landed_shadow),
    .push_valid       (landed_valid),
    .push_start       (seeking ? seek_start : 4'b0000),
    .push_word        (land_word),
    .fifo_count       (fifo_count),
    .lane_active      (lane_active),
    .lane_hold        (lane_hold),
    .lane_thermometer (lane_thermometer),
    .entry_live       (entry_live),
    .entry_head       (entry_head),
    .ring_start       (ring_start),
    .head_slot        (head_slot),
    .slot_write       (slot_write),
    .slot_phase       (slot_phase),
    .slot_shadow      (slot_shadow),
    .slot_word        (slot_word)
  );

  howlite_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk          (clk),
    .test_mode    (test_mode),
    .slot_write   (slot_write),
    .slot_phase   (slot_phase),
    .slot_shadow  (slot_shadow),
    .slot_word    (slot_word),
    .entry_phase  (entry_phase),
    .entry_shadow (entry_shadow),
    .entry_word   (entry_word)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    howlite_match_lane #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .load               (group_load),
      .load_target        (target_head[16 * lane +: 16]),
      .load_active        (~ended & target_head_active[lane]),
      .result_taken       (capture_valid),
      .exhausted          (exhausted),
      .entry_phase        (entry_phase),
      .entry_shadow       (entry_shadow),
      .slot_word          (entry_word),
      .head_slot          (head_slot),
      .entry_live         (entry_live),
      .entry_head         (entry_head),
      .ring_start         (ring_start),
      .active             (lane_active[lane]),
      .crossing           (lane_crossing[lane]),
      .hold               (lane_hold[lane]),
      .row_end            (lane_row_end[lane]),
      .stop_thermometer   (lane_thermometer[lane]),
      .result_match       (result_match[lane]),
      .result_target      (result_target[lane]),
      .result_phase_low   (result_phase_low[lane]),
      .result_phase_high  (result_phase_high[lane]),
      .result_shadow_low  (result_shadow_low[lane]),
      .result_shadow_high (result_shadow_high[lane]),
      .result_column      (result_column[lane])
    );

    howlite_interp #(
      .SIDE_WIDTH (33)
    ) u_interp (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (capture_valid),
      .target       (result_target[lane]),
      .phase_low    (result_phase_low[lane]),
      .phase_high   (result_phase_high[lane]),
      .column       (result_column[lane]),
      .side_in      ({result_match[lane], result_shadow_high[lane], result_shadow_low[lane]}),
      .out_valid    (interp_valid[lane]),
      .match_column (interp_column[lane]),
      .side_out     (interp_side[lane])
    );

    assign out_found[lane]       = interp_side[lane][32];
    assign out_shadow_high[lane] = interp_side[lane][31:16];
    assign out_shadow_low[lane]  = interp_side[lane][15:0];
    assign cons_word[16 * lane +: 16] = out_found[lane] ? interp_column[lane] : 16'hFFFF;

  end

  // ==========================================================================
  // Post-loop results
  // ==========================================================================

  // groups leave in order: 256 of pass 1, then 256 of pass 2, per row pair
  assign out_valid = interp_valid[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_group    <= '0;
      out_pass_two <= 1'b0;
      out_bank     <= 1'b0;
    end else if (out_valid) begin
      out_group <= out_group + 8'd1;
      if (out_group == 8'd255) begin
        out_pass_two <= ~out_pass_two;
        if (out_pass_two) begin
          out_bank <= ~out_bank;
        end
      end
    end
  end

  assign cons_write = out_valid & ~out_pass_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cons_final <= 1'b0;
    end else if (start_two) begin
      cons_final <= 1'b0;
    end else if (cons_write && (out_group == 8'd255)) begin
      cons_final <= 1'b1;
    end
  end

  howlite_consistency u_consistency (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (out_valid & out_pass_two),
    .in_group       (out_group),
    .in_bank        (out_bank),
    .match_found    (out_found),
    .match_column   (interp_column),
    .shadow_low     (out_shadow_low),
    .shadow_high    (out_shadow_high),
    .threshold      (threshold),
    .disp_min       (disp_min),
    .disp_max       (disp_max),
    .out_valid      (check_valid),
    .out_group      (check_group),
    .out_bank       (check_bank),
    .disparity_word (check_word)
  );

  // ==========================================================================
  // SRAM port registers
  // ==========================================================================

  // row buffers, address loaded every cycle to keep the request off the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_rd_en    <= 1'b0;
      left_rd_addr  <= '0;
      right_rd_en   <= 1'b0;
      right_rd_addr <= '0;
    end else begin
      left_rd_en    <= pass_two ? target_go : search_go;
      right_rd_en   <= pass_two ? search_go : target_go;
      left_rd_addr  <= pass_two ? target_word : search_word;
      right_rd_addr <= pass_two ? search_word : target_word;
    end
  end

  // Consistency banks. A pass 1 write and a pass 2 read never meet on one
  // bank, since pass 2 starts after the last write of its own bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cons0_en   <= 1'b0;
      cons0_we   <= 1'b0;
      cons0_addr <= '0;
      cons1_en   <= 1'b0;
      cons1_we   <= 1'b0;
      cons1_addr <= '0;
    end else begin
      cons0_en <= 1'b0;
      cons0_we <= 1'b0;
      cons1_en <= 1'b0;
      cons1_we <= 1'b0;
      cons0_addr <= cons_write && !out_bank ? out_group : search_word;
      cons1_addr <= cons_write && out_bank ? out_group : search_word;
      if (cons_write && !out_bank) begin
        cons0_en <= 1'b1;
        cons0_we <= 1'b1;
      end else if (search_go && pass_two && !bank) begin
        cons0_en <= 1'b1;
      end
      if (cons_write && out_bank) begin
        cons1_en <= 1'b1;
        cons1_we <= 1'b1;
      end else if (search_go && pass_two && bank) begin
        cons1_en <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cons_write && !out_bank) begin
      cons0_wdata <= cons_word;
    end
    if (cons_write && out_bank) begin
      cons1_wdata <= cons_word;
    end
  end

  // disparity banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_wr_en   <= 1'b0;
      disp_wr_bank <= 1'b0;
      disp_wr_addr <= '0;
      disp_last    <= 1'b0;
      disp_done    <= 1'b0;
    end else begin
      disp_wr_en <= check_valid;
      disp_last  <= check_valid & (check_group == 8'd255);
      disp_done  <= disp_last;
      if (check_valid) begin
        disp_wr_bank <= check_bank;
        disp_wr_addr <= check_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      disp_wr_data <= check_word;
    end
  end

endmodule
