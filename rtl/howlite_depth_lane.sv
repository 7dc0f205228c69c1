// ============================================================================
// howlite_depth_lane.sv  Pipelined depth from disparity and FB
// ============================================================================

module howlite_depth_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [15:0] in_disparity,
  input  logic [23:0] in_fb,
  output logic        out_valid,
  output logic [15:0] out_depth
);

  localparam logic [15:0] NO_DEPTH    = 16'hFFFF;
  localparam logic [15:0] DEPTH_LIMIT = 16'hFFFE;

  // Reciprocal seed table
  logic [15:0] seed_rom [128];

  for (genvar index = 0; index < 128; index++) begin : g_seed
    assign seed_rom[index] = 16'((64'd1 << 30) / (64'd16384 + 64'd128 * index + 64'd64));
  end

  // ==========================================================================
  // Stage valid chain
  // ==========================================================================

  logic [7:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 8'd0;
    end else if (advance) begin
      valid <= {valid[6:0], in_valid};
    end
  end

  assign out_valid = valid[7];

  // ==========================================================================
  // Stage 0  Input
  // ==========================================================================

  logic [15:0] disparity0;
  logic [23:0] fb0;

  always_ff @(posedge clk) begin
    if (advance) begin
      disparity0 <= in_disparity;
      fb0        <= in_fb;
    end
  end

  // ==========================================================================
  // Stage 1  Normalize and seed
  // ==========================================================================

  logic [3:0]  shift_next;
  logic [14:0] normalized_next;
  logic [3:0]  shift1;
  logic [14:0] normalized1;
  logic [15:0] seed1;
  logic        invalid1;
  logic [23:0] fb1;

  always_comb begin
    shift_next = 4'd0;
    for (int position = 0; position < 15; position++) begin
      if (disparity0[position]) begin
        shift_next = 4'(14 - position);
      end
    end
  end

  assign normalized_next = disparity0[14:0] << shift_next;

  always_ff @(posedge clk) begin
    if (advance) begin
      shift1      <= shift_next;
      normalized1 <= normalized_next;
      seed1       <= seed_rom[normalized_next[13:7]];
      invalid1    <= (disparity0 == NO_DEPTH);
      fb1         <= fb0;
    end
  end

  // ==========================================================================
  // Stage 2  Reciprocal product
  // ==========================================================================

  logic [3:0]  shift2;
  logic [15:0] seed2;
  logic [24:0] product2;
  logic        invalid2;
  logic [23:0] fb2;

  always_ff @(posedge clk) begin
    if (advance) begin
      shift2   <= shift1;
      seed2    <= seed1;
      product2 <= 25'(normalized1 * seed1);
      invalid2 <= invalid1;
      fb2      <= fb1;
    end
  end

  // ==========================================================================
  // Stage 3  Newton step partial products
  // ==========================================================================

  // The error 2^30 - P is taken from the low 25 bits of P, where 2^30 drops
  // out. The inverted product equals the error minus one, so Y0 is added
  // back in the next stage instead of negating P here.
  logic [24:0]        error_less_one;
  logic [28:0]        error_low_product;
  logic signed [28:0] error_high_product;
  logic [3:0]         shift3;
  logic [15:0]        seed3;
  logic [28:0]        error_low3;
  logic signed [28:0] error_high3;
  logic               invalid3;
  logic [23:0]        fb3;

  assign error_less_one     = ~product2;
  assign error_low_product  = 29'(seed2) * 29'(error_less_one[12:0]);
  assign error_high_product = signed'({1'b0, seed2}) * signed'(error_less_one[24:13]);

  always_ff @(posedge clk) begin
    if (advance) begin
      shift3      <= shift2;
      seed3       <= seed2;
      error_low3  <= error_low_product;
      error_high3 <= error_high_product;
      invalid3    <= invalid2;
      fb3         <= fb2;
    end
  end

  // ==========================================================================
  // Stage 4  Refined reciprocal
  // ==========================================================================

  // Y1 stays within 32,768 to 65,535 for every normalized N. It is kept in
  // 16 bits and the quotient multiplier is 24 x 16.
  logic signed [11:0] correction;
  logic [15:0]        refined_next;
  logic [3:0]         shift4;
  logic [15:0]        refined4;
  logic               invalid4;
  logic [23:0]        fb4;

  assign correction   = 12'(((42'(error_high3) <<< 13) + signed'(42'(error_low3)) + signed'(42'(seed3))) >>> 30);
  assign refined_next = seed3 + 16'(correction);

  always_ff @(posedge clk) begin
    if (advance) begin
      shift4   <= shift3;
      refined4 <= refined_next;
      invalid4 <= invalid3;
      fb4      <= fb3;
    end
  end

  // ==========================================================================
  // Stage 5  Quotient partial products
  // ==========================================================================

  logic [3:0]  shift5;
  logic [31:0] quotient_low5;
  logic [31:0] quotient_high5;
  logic        invalid5;

  always_ff @(posedge clk) begin
    if (advance) begin
      shift5         <= shift4;
      quotient_low5  <= 32'(fb4) * 32'(refined4[7:0]);
      quotient_high5 <= 32'(fb4) * 32'(refined4[15:8]);
      invalid5       <= invalid4;
    end
  end

  // ==========================================================================
  // Stage 6  Quotient and rounding constant
  // ==========================================================================

  logic [3:0]  shift6;
  logic [40:0] quotient6;
  logic        invalid6;

  always_ff @(posedge clk) begin
    if (advance) begin
      shift6    <= shift5;
      quotient6 <= (41'(quotient_high5) << 8) + 41'(quotient_low5) + (41'd1 << (5'd29 - 5'(shift5)));
      invalid6  <= invalid5;
    end
  end

  // ==========================================================================
  // Stage 7  Scale and saturate
  // ==========================================================================

  logic [25:0] rounded;
  logic [15:0] depth_next;

  assign rounded = 26'((quotient6 >> 16) >> (4'd14 - shift6));

  always_comb begin
    if (invalid6) begin
      depth_next = NO_DEPTH;
    end else if (rounded > 26'(DEPTH_LIMIT)) begin
      depth_next = DEPTH_LIMIT;
    end else begin
      depth_next = rounded[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_depth <= depth_next;
    end
  end

endmodule
