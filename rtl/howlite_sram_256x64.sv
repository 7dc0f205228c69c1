// ============================================================================
// howlite_sram_256x64.sv  Single-port 256x64 SRAM with read register
// ============================================================================

module howlite_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rd_data
);

  logic [63:0] macro_dout;
  logic        read_done;
  logic        capture_clk;

  // macro, whole-word writes, BIST idle
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // read flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= en & ~we;
    end
  end

  // read register at the macro pins
  howlite_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

endmodule
