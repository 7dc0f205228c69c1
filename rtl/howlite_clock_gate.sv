// ============================================================================
// howlite_clock_gate.sv  Integrated clock gate with test enable
// ============================================================================

module howlite_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
