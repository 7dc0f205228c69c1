// ============================================================================
// howlite_interp.sv  Match column interpolation, 5-bit restoring divide
// ============================================================================

module howlite_interp #(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [15:0]           target,
  input  logic [15:0]           phase_low,
  input  logic [15:0]           phase_high,
  input  logic [9:0]            column,
  input  logic [SIDE_WIDTH-1:0] side_in,

  output logic                  out_valid,
  output logic [15:0]           match_column,
  output logic [SIDE_WIDTH-1:0] side_out
);

  // Two quotient bits a step. The three trial differences are formed in
  // parallel, with three times the divisor carried from the first stage.
  function automatic logic [17:0] divide_pair(input logic [15:0] remainder,
                                              input logic [15:0] divisor,
                                              input logic [17:0] divisor_triple);
    logic [18:0] shifted;
    logic [18:0] minus_one;
    logic [18:0] minus_two;
    logic [18:0] minus_three;
    shifted     = {1'b0, remainder, 2'b00};
    minus_one   = shifted - {3'b000, divisor};
    minus_two   = shifted - {2'b00, divisor, 1'b0};
    minus_three = shifted - {1'b0, divisor_triple};
    if (!minus_three[18]) begin
      return {2'd3, minus_three[15:0]};
    end else if (!minus_two[18]) begin
      return {2'd2, minus_two[15:0]};
    end else if (!minus_one[18]) begin
      return {2'd1, minus_one[15:0]};
    end else begin
      return {2'd0, shifted[15:0]};
    end
  endfunction

  logic [2:0]            valid_stage;

  logic [15:0]           numerator;
  logic [15:0]           divisor_1;
  logic [17:0]           triple_1;
  logic [9:0]            column_1;
  logic [SIDE_WIDTH-1:0] side_1;

  logic [15:0]           remainder_2;
  logic [1:0]            quotient_2;
  logic [15:0]           divisor_2;
  logic [17:0]           triple_2;
  logic [9:0]            column_2;
  logic [SIDE_WIDTH-1:0] side_2;

  logic [15:0]           remainder_3;
  logic [3:0]            quotient_3;
  logic [15:0]           divisor_3;
  logic [9:0]            column_3;
  logic [SIDE_WIDTH-1:0] side_3;

  logic [15:0]           difference;
  logic [17:0]           step_2;
  logic [17:0]           step_3;
  logic [16:0]           last_trial;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      out_valid   <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[1:0], in_valid};
      out_valid   <= valid_stage[2];
    end
  end

  // differences
  assign difference = phase_high - phase_low;

  always_ff @(posedge clk) begin
    numerator <= target - phase_low;
    divisor_1 <= difference;
    triple_1  <= {1'b0, difference, 1'b0} + {2'b00, difference};
    column_1  <= column;
    side_1    <= side_in;
  end

  // quotient bits 4 and 3
  assign step_2 = divide_pair(numerator, divisor_1, triple_1);

  always_ff @(posedge clk) begin
    remainder_2 <= step_2[15:0];
    quotient_2  <= step_2[17:16];
    divisor_2   <= divisor_1;
    triple_2    <= triple_1;
    column_2    <= column_1;
    side_2      <= side_1;
  end

  // quotient bits 2 and 1
  assign step_3 = divide_pair(remainder_2, divisor_2, triple_2);

  always_ff @(posedge clk) begin
    remainder_3 <= step_3[15:0];
    quotient_3  <= {quotient_2, step_3[17:16]};
    divisor_3   <= divisor_2;
    column_3    <= column_2;
    side_3      <= side_2;
  end

  // quotient bit 0
  assign last_trial = {remainder_3, 1'b0} - {1'b0, divisor_3};

  always_ff @(posedge clk) begin
    match_column <= {1'b0, column_3, quotient_3, ~last_trial[16]};
    side_out     <= side_3;
  end

endmodule
