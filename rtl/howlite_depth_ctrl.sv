// ============================================================================
// howlite_depth_ctrl.sv  Disparity bank reader and depth lanes
// ============================================================================

module howlite_depth_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        disp_done,
  input  logic        disp_wr_bank,
  input  logic [15:0] disp_row,
  input  logic        disp_first,
  input  logic [23:0] disp_fb,
  output logic [1:0]  disp_full,

  output logic [1:0]  rd_en,
  output logic [7:0]  rd_addr,
  output logic        rd_data_bank,
  input  logic [63:0] rd_data,

  input  logic        advance,
  output logic        beat_valid,
  output logic [95:0] beat_data,
  output logic        beat_last,
  output logic        beat_user
);

  // ==========================================================================
  // Row pair meta per bank
  // ==========================================================================

  logic [1:0]  meta_clk;
  logic [15:0] meta_row [2];
  logic        meta_first [2];
  logic [23:0] meta_fb [2];

  for (genvar index = 0; index < 2; index++) begin : g_meta
    logic [15:0] row_value;
    logic        first_value;
    logic [23:0] fb_value;

    howlite_clock_gate u_meta_gate (
      .clk       (clk),
      .enable    (disp_done && disp_wr_bank == index[0]),
      .test_mode (test_mode),
      .gated_clk (meta_clk[index])
    );

    always_ff @(posedge meta_clk[index]) begin
      row_value   <= disp_row;
      first_value <= disp_first;
      fb_value    <= disp_fb;
    end

    assign meta_row[index]   = row_value;
    assign meta_first[index] = first_value;
    assign meta_fb[index]    = fb_value;
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // Everything below moves only in cycles with advance high, and a read is
  // presented only in such a cycle. Its data reaches rd_data no later than
  // two advancing cycles on, and the next read cannot replace it before its
  // low half is taken. The high half is kept in high_word for the stall case.
  logic       read_bank;
  logic [7:0] word_addr;
  logic [1:0] request;
  logic       requested;
  logic       requested_bank;
  logic       low_step;
  logic       low_bank;
  logic       high_step;
  logic       high_bank;
  logic       release_now;
  logic       release_bank;

  assign rd_en        = request & {2{advance}};
  assign rd_addr      = word_addr;
  assign rd_data_bank = low_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank      <= 1'b0;
      word_addr      <= 8'd0;
      request        <= 2'b00;
      requested      <= 1'b0;
      requested_bank <= 1'b0;
      low_step       <= 1'b0;
      low_bank       <= 1'b0;
      high_step      <= 1'b0;
      high_bank      <= 1'b0;
    end else if (advance) begin
      if (request != 2'b00) begin
        request   <= 2'b00;
        word_addr <= word_addr + 8'd1;
        if (word_addr == 8'hFF) begin
          read_bank <= !read_bank;
        end
      end else if (disp_full[read_bank]) begin
        request <= {read_bank, !read_bank};
      end

      requested      <= (request != 2'b00);
      requested_bank <= request[1];
      low_step       <= requested;
      low_bank       <= requested_bank;
      high_step      <= low_step;
      high_bank      <= low_bank;
    end
  end

  // ==========================================================================
  // Lane feed
  // ==========================================================================

  logic [31:0] high_word;
  logic [31:0] lane_word;
  logic        lane_valid;
  logic [23:0] lane_fb;

  always_ff @(posedge clk) begin
    if (advance && low_step) begin
      high_word <= rd_data[63:32];
    end
  end

  assign lane_valid = low_step || high_step;
  assign lane_word  = low_step ? rd_data[31:0] : high_word;
  assign lane_fb    = meta_fb[low_step ? low_bank : high_bank];

  // ==========================================================================
  // Depth lanes
  // ==========================================================================

  // Lane 0 valid stands for both lanes
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0]  depth_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] depth [2];

  for (genvar index = 0; index < 2; index++) begin : g_lane
    howlite_depth_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .advance      (advance),
      .in_valid     (lane_valid),
      .in_disparity (lane_word[16*index +: 16]),
      .in_fb        (lane_fb),
      .out_valid    (depth_valid[index]),
      .out_depth    (depth[index])
    );
  end

  // ==========================================================================
  // Output beats
  // ==========================================================================

  logic [8:0]  beat_count;
  logic        output_bank;
  logic [15:0] column_even;
  logic [15:0] column_odd;
  logic [15:0] row_number;

  assign column_even = {6'd0, beat_count, 1'b0};
  assign column_odd  = {6'd0, beat_count, 1'b1};
  assign row_number  = meta_row[output_bank];

  assign beat_valid = advance && depth_valid[0];
  assign beat_data  = {depth[1], row_number, column_odd, depth[0], row_number, column_even};
  assign beat_last  = (beat_count == 9'h1FF);
  assign beat_user  = meta_first[output_bank] && (beat_count == 9'd0);

  assign release_now  = beat_valid && beat_last;
  assign release_bank = output_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count  <= 9'd0;
      output_bank <= 1'b0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 9'd1;
      if (beat_last) begin
        output_bank <= !output_bank;
      end
    end
  end

  // ==========================================================================
  // Bank state
  // ==========================================================================

  // A bank is released when its last beat leaves the lanes, because its meta
  // is read until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_full <= 2'b00;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (release_now && release_bank == index[0]) begin
          disp_full[index] <= 1'b0;
        end else if (disp_done && disp_wr_bank == index[0]) begin
          disp_full[index] <= 1'b1;
        end
      end
    end
  end

endmodule
