// ============================================================================
// howlite_window.sv  Search window register file
// ============================================================================

module howlite_window #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic                                 clk,
  input  logic                                 test_mode,

  input  logic [WINDOW_DEPTH/4-1:0]            slot_write,
  input  logic [WINDOW_DEPTH/4-1:0][63:0]      slot_phase,
  input  logic [WINDOW_DEPTH/4-1:0][63:0]      slot_shadow,
  input  logic [WINDOW_DEPTH/4-1:0][7:0]       slot_word,

  output logic [WINDOW_DEPTH-1:0][15:0]        entry_phase,
  output logic [WINDOW_DEPTH-1:0][15:0]        entry_shadow,
  output logic [WINDOW_DEPTH/4-1:0][7:0]       entry_word
);

  localparam int SLOTS = WINDOW_DEPTH / 4;

  logic [SLOTS-1:0][63:0] phase_store;
  logic [SLOTS-1:0][63:0] shadow_store;
  logic [SLOTS-1:0][7:0]  word_store;

  // Slot writes through one clock gate per slot, so the window loop drives
  // one enable per slot instead of a write mux on every flop.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    logic slot_clk;

    howlite_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_write[slot]),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    logic [63:0] phase_word;
    logic [63:0] shadow_word;
    logic [7:0]  word_index;

    always_ff @(posedge slot_clk) begin
      phase_word  <= slot_phase[slot];
      shadow_word <= slot_shadow[slot];
      word_index  <= slot_word[slot];
    end

    assign phase_store[slot]  = phase_word;
    assign shadow_store[slot] = shadow_word;
    assign word_store[slot]   = word_index;

  end

  // entry taps
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      entry_phase[entry]  = phase_store[entry / 4][16 * (entry % 4) +: 16];
      entry_shadow[entry] = shadow_store[entry / 4][16 * (entry % 4) +: 16];
    end
  end

  assign entry_word = word_store;

endmodule
