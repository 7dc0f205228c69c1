// ============================================================================
// howlite_consistency.sv  Round-trip check and disparity range
// ============================================================================

module howlite_consistency (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [7:0]       in_group,
  input  logic             in_bank,
  input  logic [3:0]       match_found,
  input  logic [3:0][15:0] match_column,
  input  logic [3:0][15:0] shadow_low,
  input  logic [3:0][15:0] shadow_high,

  input  logic [15:0]      threshold,
  input  logic [9:0]       disp_min,
  input  logic [9:0]       disp_max,

  output logic             out_valid,
  output logic [7:0]       out_group,
  output logic             out_bank,
  output logic [63:0]      disparity_word
);

  logic [3:0]             found;
  logic [3:0]             reverse_missing;
  logic [3:0][16:0]       round_trip;
  logic [3:0][16:0]       disparity;
  logic [3:0][16:0]       round_trip_size;
  logic [3:0]             reject;
  logic [16:0]            limit_low;
  logic [16:0]            limit_high;

  // round to the nearest right column and pick its pass 1 match
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_group <= in_group;
    out_bank  <= in_bank;
    for (int lane = 0; lane < 4; lane++) begin
      found[lane] <= match_found[lane];
      if (match_column[lane][4]) begin
        reverse_missing[lane] <= (shadow_high[lane] == 16'hFFFF);
        round_trip[lane]      <= {1'b0, shadow_high[lane]} - {2'b00, in_group, 2'(lane), 5'd0};
      end else begin
        reverse_missing[lane] <= (shadow_low[lane] == 16'hFFFF);
        round_trip[lane]      <= {1'b0, shadow_low[lane]} - {2'b00, in_group, 2'(lane), 5'd0};
      end
      disparity[lane] <= {2'b00, in_group, 2'(lane), 5'd0} - {1'b0, match_column[lane]};
    end
  end

  // rejection
  assign limit_low  = {2'b00, disp_min, 5'd0};
  assign limit_high = {2'b00, disp_max, 5'd0};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (round_trip[lane][16]) begin
        round_trip_size[lane] = -round_trip[lane];
      end else begin
        round_trip_size[lane] = round_trip[lane];
      end
      reject[lane] = ~found[lane]
                   | reverse_missing[lane]
                   | (round_trip_size[lane] > {1'b0, threshold})
                   | disparity[lane][16]
                   | (disparity[lane] == '0)
                   | (disparity[lane] < limit_low)
                   | (disparity[lane] > limit_high);
      disparity_word[16 * lane +: 16] = reject[lane] ? 16'hFFFF : disparity[lane][15:0];
    end
  end

endmodule
