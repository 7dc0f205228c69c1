// ============================================================================
// howlite_prefix_or.sv  Brent-Kung prefix OR
// ============================================================================

module howlite_prefix_or #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  always_comb begin
    prefix = value;

    // up-sweep
    for (int level = 0; level < LEVELS; level++) begin
      for (int index = (2 << level) - 1; index < WIDTH; index += (2 << level)) begin
        prefix[index] = prefix[index] | prefix[index - (1 << level)];
      end
    end

    // down-sweep
    for (int level = LEVELS - 2; level >= 0; level--) begin
      for (int index = 3 * (1 << level) - 1; index < WIDTH; index += (2 << level)) begin
        prefix[index] = prefix[index] | prefix[index - (1 << level)];
      end
    end
  end

endmodule
