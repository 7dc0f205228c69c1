// ============================================================================
// howlite_window_ctrl.sv  Window head, refill and prefetch FIFO
// ============================================================================

module howlite_window_ctrl #(
  parameter int WINDOW_DEPTH = 12,
  parameter int FIFO_DEPTH   = 5
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_mode,
  input  logic                                 clear,

  input  logic                                 landing,
  input  logic                                 push,
  input  logic [63:0]                          push_phase,
  input  logic [63:0]                          push_shadow,
  input  logic [3:0]                           push_valid,
  input  logic [3:0]                           push_start,
  input  logic [7:0]                           push_word,
  output logic [2:0]                           fifo_count,

  input  logic [3:0]                           lane_active,
  input  logic [3:0]                           lane_hold,
  input  logic [3:0][WINDOW_DEPTH-1:0]         lane_thermometer,
  output logic [WINDOW_DEPTH-1:0]              entry_live,
  output logic [WINDOW_DEPTH-1:0]              entry_head,
  output logic [WINDOW_DEPTH-1:0]              ring_start,
  output logic [WINDOW_DEPTH/4-1:0]            head_slot,

  output logic [WINDOW_DEPTH/4-1:0]            slot_write,
  output logic [WINDOW_DEPTH/4-1:0][63:0]      slot_phase,
  output logic [WINDOW_DEPTH/4-1:0][63:0]      slot_shadow,
  output logic [WINDOW_DEPTH/4-1:0][7:0]       slot_word
);

  localparam int SLOTS = WINDOW_DEPTH / 4;
  localparam int RANKS = (SLOTS < FIFO_DEPTH) ? SLOTS : FIFO_DEPTH;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [FIFO_DEPTH-1:0][63:0] fifo_phase;
  logic [FIFO_DEPTH-1:0][63:0] fifo_shadow;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_valid;
  logic [FIFO_DEPTH-1:0][3:0]  fifo_start;
  logic [FIFO_DEPTH-1:0][7:0]  fifo_word;
  logic [FIFO_DEPTH-1:0]       fifo_used;
  logic [FIFO_DEPTH-1:0]       read_pointer;
  logic [FIFO_DEPTH-1:0]       write_pointer;

  logic [SLOTS-1:0]            slot_used;
  logic [SLOTS-1:0]            tail_slot;
  logic [WINDOW_DEPTH-1:0]     entry_valid;
  logic [WINDOW_DEPTH-1:0]     entry_after;

  // ==========================================================================
  // Registered-state decode
  // ==========================================================================

  logic                             window_empty;
  logic [SLOTS-1:0][FIFO_DEPTH-1:0] slot_select;
  logic [SLOTS-1:0]                 slot_ready;
  logic [SLOTS-1:0][3:0]            slot_valid;
  logic [SLOTS-1:0][3:0]            slot_start;

  assign window_empty = ~|slot_used;

  // FIFO entry for each free slot, by rank after the tail
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_select[slot] = '0;
      for (int rank = 0; rank < RANKS; rank++) begin
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          if (tail_slot[(slot - rank - 1 + 2 * SLOTS) % SLOTS]
              && read_pointer[(entry - rank + FIFO_DEPTH) % FIFO_DEPTH]) begin
            slot_select[slot][entry] = 1'b1;
          end
        end
      end
    end
  end

  // slot write data
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_phase[slot]  = '0;
      slot_shadow[slot] = '0;
      slot_word[slot]   = '0;
      slot_valid[slot]  = '0;
      slot_start[slot]  = '0;
      slot_ready[slot]  = 1'b0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        if (slot_select[slot][entry]) begin
          slot_phase[slot]  = slot_phase[slot]  | fifo_phase[entry];
          slot_shadow[slot] = slot_shadow[slot] | fifo_shadow[entry];
          slot_word[slot]   = slot_word[slot]   | fifo_word[entry];
          slot_valid[slot]  = slot_valid[slot]  | fifo_valid[entry];
          slot_start[slot]  = slot_start[slot]  | fifo_start[entry];
          slot_ready[slot]  = slot_ready[slot]  | fifo_used[entry];
        end
      end
      // the first word of a pass goes in alone, because it sets the head
      if (window_empty && !tail_slot[(slot - 1 + SLOTS) % SLOTS]) begin
        slot_ready[slot] = 1'b0;
      end
    end
  end

  // first entry of the head slot
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      ring_start[entry] = (entry % 4 == 0) && head_slot[entry / 4];
    end
  end

  always_comb begin
    fifo_count = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      fifo_count = fifo_count + 3'(fifo_used[entry]);
    end
  end

  // ==========================================================================
  // Head update and refill
  // ==========================================================================

  logic                    hold_any;
  logic [WINDOW_DEPTH-1:0] furthest;
  logic [WINDOW_DEPTH-1:0] next_after;
  logic [SLOTS-1:0]        slot_keep;
  logic [SLOTS-1:0]        next_head_slot;
  logic [SLOTS-1:0]        next_tail_slot;
  logic                    fifo_pop;
  logic [FIFO_DEPTH-1:0]   fifo_taken;
  logic [SLOTS-1:0]        last_rank;
  logic [SLOTS-1:0]        last_write;
  logic [FIFO_DEPTH-1:0]   next_read_pointer;

  assign hold_any = |lane_hold;

  // Furthest stop, AND of the active lanes' thermometers. A lane below the
  // head gives all ones. A lane without a crossing either holds, which takes
  // priority, or ends the pass, after which the head is not used.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      furthest[entry] = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_active[lane]) begin
          furthest[entry] = furthest[entry] & lane_thermometer[lane][entry];
        end
      end
    end
  end

  // A holding lane lies beyond every entry, so all words but the tail word
  // are freed. The tail word keeps the entry before its crossing visible.
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      if (hold_any) begin
        next_after[entry] = entry_after[entry] & tail_slot[entry / 4];
      end else begin
        next_after[entry] = entry_after[entry] & furthest[entry];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_keep[slot]  = slot_used[slot] & next_after[4 * slot + 3];
      slot_write[slot] = ~slot_keep[slot] & slot_ready[slot];
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_head_slot[slot] = (slot_keep[slot]
                              & (head_slot[slot] | ~slot_keep[(slot - 1 + SLOTS) % SLOTS]))
                           | (slot_write[slot] & |slot_start[slot]);
      next_tail_slot[slot] = (slot_write[slot] | tail_slot[slot])
                           & ~slot_write[(slot + 1) % SLOTS];
    end
  end

  // FIFO pop
  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      fifo_taken[entry] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        fifo_taken[entry] = fifo_taken[entry] | (slot_select[slot][entry] & slot_write[slot]);
      end
    end
  end

  assign fifo_pop = |slot_write;

  // The written slots are always the first ranks after the tail, so the next
  // read pointer is the entry after the one taken by the last written slot.
  // Its select is ready before the window loop settles.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      last_rank[slot]  = tail_slot[(slot - RANKS + 2 * SLOTS) % SLOTS];
      last_write[slot] = slot_write[slot] & (~slot_write[(slot + 1) % SLOTS] | last_rank[slot]);
    end
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      next_read_pointer[entry] = ~fifo_pop & read_pointer[entry];
      for (int slot = 0; slot < SLOTS; slot++) begin
        next_read_pointer[entry] = next_read_pointer[entry]
                                 | (last_write[slot]
                                    & slot_select[slot][(entry - 1 + FIFO_DEPTH) % FIFO_DEPTH]);
      end
    end
  end

  // first entry at or after the new head, within a kept head slot
  logic [SLOTS-1:0]        keep_head;
  logic [WINDOW_DEPTH-1:0] next_head;
  logic [WINDOW_DEPTH-1:0] start_after;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      keep_head[slot] = head_slot[slot] | ~slot_keep[(slot - 1 + SLOTS) % SLOTS];
    end
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      next_head[entry] = keep_head[entry / 4] & next_after[entry];
      if (entry % 4 != 0) begin
        next_head[entry] = next_head[entry] & ~next_after[entry - 1];
      end
      start_after[entry] = ~|slot_start[entry / 4];
      for (int position = 0; position <= entry % 4; position++) begin
        start_after[entry] = start_after[entry] | slot_start[entry / 4][position];
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // FIFO data, one clock gate per entry. Every landed word is written into
  // the entry at the write pointer, which the fetch credit keeps free, and
  // push alone decides whether the entry is used. The gate's enable then
  // comes from flops and stays clear of the word checks.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo

    logic entry_clk;

    howlite_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (landing & write_pointer[entry]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [63:0] phase_word;
    logic [63:0] shadow_word;
    logic [3:0]  valid_bits;
    logic [3:0]  start_bits;
    logic [7:0]  word_index;

    always_ff @(posedge entry_clk) begin
      phase_word  <= push_phase;
      shadow_word <= push_shadow;
      valid_bits  <= push_valid;
      start_bits  <= push_start;
      word_index  <= push_word;
    end

    assign fifo_phase[entry]  = phase_word;
    assign fifo_shadow[entry] = shadow_word;
    assign fifo_valid[entry]  = valid_bits;
    assign fifo_start[entry]  = start_bits;
    assign fifo_word[entry]   = word_index;

  end

  // FIFO control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_used     <= '0;
      read_pointer  <= FIFO_DEPTH'(1);
      write_pointer <= FIFO_DEPTH'(1);
    end else if (clear) begin
      fifo_used     <= '0;
      read_pointer  <= FIFO_DEPTH'(1);
      write_pointer <= FIFO_DEPTH'(1);
    end else begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo_used[entry] <= (fifo_used[entry] & ~fifo_taken[entry])
                          | (push & write_pointer[entry]);
      end
      read_pointer <= next_read_pointer;
      if (push) begin
        write_pointer <= {write_pointer[FIFO_DEPTH-2:0], write_pointer[FIFO_DEPTH-1]};
      end
    end
  end

  // ring slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used <= '0;
      tail_slot <= SLOTS'(1) << (SLOTS - 1);
      head_slot <= '0;
    end else if (clear) begin
      slot_used <= '0;
      tail_slot <= SLOTS'(1) << (SLOTS - 1);
      head_slot <= '0;
    end else begin
      slot_used <= slot_keep | slot_write;
      tail_slot <= next_tail_slot;
      head_slot <= next_head_slot;
    end
  end

  // Entry state as sums of products rather than a priority mux, so the late
  // keep term enters one gate before the flop. Keep and write never meet on
  // one slot.
  logic [WINDOW_DEPTH-1:0] next_entry_after;
  logic [WINDOW_DEPTH-1:0] next_entry_live;
  logic [WINDOW_DEPTH-1:0] next_entry_head;

  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      next_entry_after[entry] = (slot_keep[entry / 4] & next_after[entry])
                              | (slot_write[entry / 4] & start_after[entry])
                              | ~(slot_keep[entry / 4] | slot_write[entry / 4]);
      next_entry_live[entry]  = (slot_keep[entry / 4] & next_after[entry] & entry_valid[entry])
                              | (slot_write[entry / 4] & slot_valid[entry / 4][entry % 4]
                                 & start_after[entry]);
      next_entry_head[entry]  = (slot_keep[entry / 4] & next_head[entry])
                              | (slot_write[entry / 4] & slot_start[entry / 4][entry % 4]);
    end
  end

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_after <= '1;
      entry_live  <= '0;
      entry_head  <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_after <= '1;
      entry_live  <= '0;
      entry_head  <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_write[slot]) begin
          entry_valid[4 * slot +: 4] <= slot_valid[slot];
        end
      end
      entry_after <= next_entry_after;
      entry_live  <= next_entry_live;
      entry_head  <= next_entry_head;
    end
  end

endmodule
