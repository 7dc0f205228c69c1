// ============================================================================
// howlite_match_lane.sv  One target against the search window
// ============================================================================

module howlite_match_lane #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          load,
  input  logic [15:0]                   load_target,
  input  logic                          load_active,
  input  logic                          result_taken,
  input  logic                          exhausted,

  input  logic [WINDOW_DEPTH-1:0][15:0] entry_phase,
  input  logic [WINDOW_DEPTH-1:0][15:0] entry_shadow,
  input  logic [WINDOW_DEPTH/4-1:0][7:0] slot_word,
  input  logic [WINDOW_DEPTH/4-1:0]     head_slot,
  input  logic [WINDOW_DEPTH-1:0]       entry_live,
  input  logic [WINDOW_DEPTH-1:0]       entry_head,
  input  logic [WINDOW_DEPTH-1:0]       ring_start,

  output logic                          active,
  output logic                          crossing,
  output logic                          hold,
  output logic                          row_end,
  output logic [WINDOW_DEPTH-1:0]       stop_thermometer,

  output logic                          result_match,
  output logic [15:0]                   result_target,
  output logic [15:0]                   result_phase_low,
  output logic [15:0]                   result_phase_high,
  output logic [15:0]                   result_shadow_low,
  output logic [15:0]                   result_shadow_high,
  output logic [9:0]                    result_column
);

  localparam int SLOTS = WINDOW_DEPTH / 4;

  logic [15:0]             target;
  logic [WINDOW_DEPTH-1:0] candidate;
  logic [WINDOW_DEPTH-1:0] local_prefix;
  logic [WINDOW_DEPTH-1:0] thermometer;
  logic [SLOTS-1:0]        slot_any;
  logic [SLOTS-1:0]        slot_earlier;
  logic [SLOTS-1:0]        slot_first;
  logic                    below;
  logic                    match;

  // compares
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      candidate[entry] = entry_live[entry] & (entry_phase[entry] > target);
    end
  end

  // prefix within each slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_prefix
    howlite_prefix_or #(
      .WIDTH (4)
    ) u_prefix (
      .value  (candidate[4 * slot +: 4]),
      .prefix (local_prefix[4 * slot +: 4])
    );
  end

  // Crossing in an earlier slot of the ring, as a sum of products over the
  // one-hot head slot. This keeps a full prefix over the entries off the
  // window loop.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_any[slot] = |candidate[4 * slot +: 4];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic seen;
      slot_earlier[slot] = 1'b0;
      seen               = 1'b0;
      for (int distance = 1; distance < SLOTS; distance++) begin
        seen               = seen | slot_any[(slot - distance + SLOTS) % SLOTS];
        slot_earlier[slot] = slot_earlier[slot]
                           | (head_slot[(slot - distance + SLOTS) % SLOTS] & seen);
      end
      // without a head, ring order starts at slot 0
      for (int earlier = 0; earlier < slot; earlier++) begin
        slot_earlier[slot] = slot_earlier[slot] | (~|head_slot & slot_any[earlier]);
      end
    end
  end

  // first crossing in ring order from the head slot
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      thermometer[entry] = local_prefix[entry] | slot_earlier[entry / 4];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_first[slot] = slot_any[slot] & ~slot_earlier[slot];
    end
  end

  assign crossing = |slot_any;

  // Read ports in two levels. Each slot finds its own first candidate from
  // the compares alone, and the slot select picks the slot.
  logic [SLOTS-1:0][3:0]  local_first;
  logic [SLOTS-1:0][31:0] local_high;
  logic [SLOTS-1:0][31:0] local_low;
  logic [SLOTS-1:0][9:0]  local_column;
  logic [SLOTS-1:0]       local_low_live;
  logic [31:0]            read_high;
  logic [31:0]            read_low;
  logic [9:0]             read_column;
  logic                   low_live;

  // the entry before a slot's first entry is the last entry of the previous slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      local_high[slot]     = '0;
      local_low[slot]      = '0;
      local_column[slot]   = '0;
      local_low_live[slot] = 1'b0;
      for (int position = 0; position < 4; position++) begin
        local_first[slot][position] = candidate[4 * slot + position];
        for (int earlier = 0; earlier < position; earlier++) begin
          local_first[slot][position] = local_first[slot][position]
                                      & ~candidate[4 * slot + earlier];
        end
      end
      for (int position = 0; position < 4; position++) begin
        if (local_first[slot][position]) begin
          local_high[slot] = local_high[slot]
                           | {entry_shadow[4 * slot + position], entry_phase[4 * slot + position]};
        end
      end
      for (int position = 1; position < 4; position++) begin
        if (local_first[slot][position]) begin
          local_low[slot]      = local_low[slot]
                               | {entry_shadow[4 * slot + position - 1],
                                  entry_phase[4 * slot + position - 1]};
          local_column[slot]   = local_column[slot] | {slot_word[slot], 2'(position - 1)};
          local_low_live[slot] = local_low_live[slot] | entry_live[4 * slot + position - 1];
        end
      end
      if (local_first[slot][0] && !head_slot[slot]) begin
        local_low[slot]      = {entry_shadow[4 * ((slot - 1 + SLOTS) % SLOTS) + 3],
                                entry_phase[4 * ((slot - 1 + SLOTS) % SLOTS) + 3]};
        local_column[slot]   = {slot_word[(slot - 1 + SLOTS) % SLOTS], 2'd3};
        local_low_live[slot] = entry_live[4 * ((slot - 1 + SLOTS) % SLOTS) + 3];
      end
    end
  end

  always_comb begin
    read_high   = '0;
    read_low    = '0;
    read_column = '0;
    low_live    = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_first[slot]) begin
        read_high   = read_high   | local_high[slot];
        read_low    = read_low    | local_low[slot];
        read_column = read_column | local_column[slot];
        low_live    = low_live    | local_low_live[slot];
      end
    end
  end

  // outcome
  assign below = |(candidate & entry_head);
  assign hold  = active & ~crossing & ~exhausted;
  assign match = crossing & ~below & low_live;

  assign row_end = active & ~crossing & exhausted;

  // at or after the stop, which is the crossing or the valid entry before it
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      stop_thermometer[entry] = thermometer[entry]
                              | (entry_live[entry]
                                 & candidate[(entry + 1) % WINDOW_DEPTH]
                                 & ~ring_start[(entry + 1) % WINDOW_DEPTH]);
    end
  end

  // target and state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      active <= 1'b0;
    end else if (load) begin
      target <= load_target;
      active <= load_active;
    end else if (crossing || exhausted) begin
      active <= 1'b0;
    end
  end

  // result capture while searching
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_match <= 1'b0;
    end else if (active) begin
      result_match <= match;
    end else if (result_taken) begin
      result_match <= 1'b0;
    end
  end

  // capture registers clocked only while the lane searches
  logic capture_clk;

  howlite_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (active),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    result_target      <= target;
    result_phase_low   <= read_low[15:0];
    result_phase_high  <= read_high[15:0];
    result_shadow_low  <= read_low[31:16];
    result_shadow_high <= read_high[31:16];
    result_column      <= read_column;
  end

endmodule
