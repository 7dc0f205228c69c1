// ============================================================================
// howlite_row_pair_ctrl.sv  Row pair hand-off and configuration latch
// ============================================================================

module howlite_row_pair_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        left_row_start,
  input  logic        left_start_bank,
  input  logic        left_row_done,
  input  logic        left_done_bank,
  input  logic [15:0] left_row_max,
  input  logic [31:0] left_row_blocks,
  input  logic        left_row_first,
  output logic [1:0]  left_bank_full,

  input  logic        right_row_start,
  input  logic        right_start_bank,
  input  logic        right_row_done,
  input  logic        right_done_bank,
  input  logic [15:0] right_row_max,
  input  logic [31:0] right_row_blocks,
  input  logic        right_row_first,
  output logic [1:0]  right_bank_full,

  input  logic [23:0] set_fb,
  input  logic [15:0] set_threshold,
  input  logic [9:0]  set_disp_min,
  input  logic [9:0]  set_disp_max,

  output logic        pair_valid,
  output logic        pair_bank,
  output logic [15:0] pair_left_max,
  output logic [15:0] pair_right_max,
  output logic [31:0] pair_left_blocks,
  output logic [31:0] pair_right_blocks,
  output logic [15:0] pair_row,
  output logic        pair_first,
  output logic [23:0] pair_fb,
  output logic [15:0] pair_threshold,
  output logic [9:0]  pair_disp_min,
  output logic [9:0]  pair_disp_max,
  input  logic        pair_done
);

  typedef struct packed {
    logic [23:0] fb;
    logic [15:0] threshold;
    logic [9:0]  disp_min;
    logic [9:0]  disp_max;
  } config_t;

  config_t held_set;

  assign held_set = {set_fb, set_threshold, set_disp_min, set_disp_max};

  // ==========================================================================
  // Bank state
  // ==========================================================================

  logic [1:0]  pair_ready;
  logic [1:0]  set_taken;
  logic [1:0]  complete;
  logic [1:0]  release_bank;
  logic [1:0]  left_first;
  logic [1:0]  right_first;
  logic [1:0]  bank_first;
  logic [15:0] left_max [2];
  logic [15:0] right_max [2];
  logic [31:0] left_blocks [2];
  logic [31:0] right_blocks [2];
  logic [15:0] bank_row [2];
  logic [15:0] next_row;
  logic [1:0]  snapshot;
  logic [1:0]  set_load;
  logic        frame_load;
  logic [1:0]  set_clk;
  logic        frame_clk;
  config_t     bank_set [2];
  config_t     frame_set;
  config_t     pair_set;

  assign bank_first   = left_first | right_first;
  assign complete     = left_bank_full & right_bank_full & ~pair_ready;
  assign release_bank = {pair_done && pair_bank, pair_done && !pair_bank};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_bank_full  <= 2'b00;
      right_bank_full <= 2'b00;
      pair_ready      <= 2'b00;
      set_taken       <= 2'b00;
      pair_bank       <= 1'b0;
      next_row        <= 16'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (release_bank[index]) begin
          left_bank_full[index]  <= 1'b0;
          right_bank_full[index] <= 1'b0;
          pair_ready[index]      <= 1'b0;
          set_taken[index]       <= 1'b0;
        end else begin
          if (left_row_done && left_done_bank == index[0]) begin
            left_bank_full[index] <= 1'b1;
          end
          if (right_row_done && right_done_bank == index[0]) begin
            right_bank_full[index] <= 1'b1;
          end
          if (complete[index]) begin
            pair_ready[index] <= 1'b1;
          end
          if (snapshot[index]) begin
            set_taken[index] <= 1'b1;
          end
        end

        if (complete[index]) begin
          next_row <= bank_first[index] ? 16'd1 : next_row + 16'd1;
        end
      end

      if (pair_done) begin
        pair_bank <= !pair_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (left_row_done && left_done_bank == index[0]) begin
        left_max[index]    <= left_row_max;
        left_blocks[index] <= left_row_blocks;
        left_first[index]  <= left_row_first;
      end
      if (right_row_done && right_done_bank == index[0]) begin
        right_max[index]    <= right_row_max;
        right_blocks[index] <= right_row_blocks;
        right_first[index]  <= right_row_first;
      end
      if (complete[index]) begin
        bank_row[index] <= bank_first[index] ? 16'd0 : next_row;
      end
    end
  end

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  // Every row pair takes the held set when its first row starts, and a row
  // pair inside a frame overwrites it with the frame's set once complete.
  always_comb begin
    for (int index = 0; index < 2; index++) begin
      snapshot[index] = !set_taken[index]
                     && ((left_row_start && left_start_bank == index[0])
                     ||  (right_row_start && right_start_bank == index[0]));
      set_load[index] = snapshot[index] || (complete[index] && !bank_first[index]);
    end
  end

  assign frame_load = |(complete & bank_first);

  for (genvar index = 0; index < 2; index++) begin : g_bank_set
    howlite_clock_gate u_set_gate (
      .clk       (clk),
      .enable    (set_load[index]),
      .test_mode (test_mode),
      .gated_clk (set_clk[index])
    );

    config_t set_value;

    always_ff @(posedge set_clk[index]) begin
      set_value <= snapshot[index] ? held_set : frame_set;
    end

    assign bank_set[index] = set_value;
  end

  howlite_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .test_mode (test_mode),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_set <= complete[1] ? bank_set[1] : bank_set[0];
  end

  // ==========================================================================
  // Matcher hand-off
  // ==========================================================================

  assign pair_valid        = pair_ready[pair_bank];
  assign pair_left_max     = left_max[pair_bank];
  assign pair_right_max    = right_max[pair_bank];
  assign pair_left_blocks  = left_blocks[pair_bank];
  assign pair_right_blocks = right_blocks[pair_bank];
  assign pair_row          = bank_row[pair_bank];
  assign pair_first        = bank_first[pair_bank];
  assign pair_set          = bank_set[pair_bank];
  assign pair_fb           = pair_set.fb;
  assign pair_threshold    = pair_set.threshold;
  assign pair_disp_min     = pair_set.disp_min;
  assign pair_disp_max     = pair_set.disp_max;

endmodule
