// ============================================================================
// howlite_row_writer.sv  Phase stream framing and row buffer writes
// ============================================================================

module howlite_row_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_tdata,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic        s_tlast,
  input  logic        s_tuser,

  input  logic        core_ready,
  input  logic [1:0]  bank_full,

  output logic [1:0]  wr_en,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic        row_start,
  output logic        start_bank,
  output logic        row_done,
  output logic        done_bank,
  output logic [15:0] row_max,
  output logic [31:0] row_blocks,
  output logic        row_first,
  output logic        first_pending
);

  localparam logic [15:0] INVALID   = 16'hFFFF;
  localparam int          ROW_BEATS = 512;

  // ==========================================================================
  // Port capture
  // ==========================================================================

  logic [31:0] capture_data;
  logic        capture_last;
  logic        capture_user;
  logic        capture_valid;
  logic        capture_ready;
  logic        beat_taken;

  // Every stream input goes straight into a flop. The tready of the same
  // cycle is kept beside it and the handshake is decided one cycle later.
  always_ff @(posedge clk) begin
    capture_data <= s_tdata;
    capture_last <= s_tlast;
    capture_user <= s_tuser;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= s_tvalid;
      capture_ready <= s_tready;
    end
  end

  assign beat_taken = capture_valid & capture_ready;

  // ==========================================================================
  // Row framing
  // ==========================================================================

  logic       discard_frame;
  logic       discard_tail;
  logic [8:0] beat_count;
  logic       beat_keep;
  logic       beat_first;
  logic       beat_end;
  logic       beat_frame;

  assign beat_keep  = !discard_tail && (!discard_frame || capture_user);
  assign beat_first = (beat_count == 9'd0);
  assign beat_end   = capture_last || (beat_count == 9'(ROW_BEATS - 1));
  assign beat_frame = beat_first && capture_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_frame <= 1'b1;
      discard_tail  <= 1'b0;
      beat_count    <= 9'd0;
    end else if (beat_taken) begin
      if (discard_tail && capture_last) begin
        discard_tail <= 1'b0;
      end

      if (beat_keep) begin
        discard_frame <= 1'b0;
        if (beat_end) begin
          beat_count   <= 9'd0;
          discard_tail <= !capture_last;
        end else begin
          beat_count <= beat_count + 9'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  typedef struct packed {
    logic [31:0] data;
    logic        last;
    logic        first;
    logic        frame;
  } beat_t;

  beat_t       skid_entry [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic        skid_push;
  logic        skid_pop;
  beat_t       capture_beat;
  beat_t       skid_head;
  // verilator lint_off UNUSEDSIGNAL
  beat_t       skid_tail;
  beat_t       head;
  // verilator lint_on UNUSEDSIGNAL
  logic        head_valid;
  logic        pop;

  assign capture_beat = {capture_data, beat_end, beat_first, beat_frame};

  assign skid_head  = skid_entry[skid_read_ptr];
  assign skid_tail  = skid_entry[!skid_read_ptr];
  assign head       = (skid_count != 2'd0) ? skid_head : capture_beat;
  assign head_valid = (skid_count != 2'd0) || (beat_taken && beat_keep);

  assign skid_pop  = pop && (skid_count != 2'd0);
  assign skid_push = beat_taken && beat_keep && !(pop && (skid_count == 2'd0));

  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write_ptr] <= capture_beat;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
    end
  end

  // A beat taken while tready is high sits in the capture flops for one
  // cycle and must then move on. The count assumes no pop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= core_ready && ({1'b0, skid_count_next} + {2'b0, s_tready} <= 3'd1);
    end
  end

  // Set transfers into the core wait while a row's first beat is held here
  assign first_pending = (beat_taken && beat_keep && beat_first)
                      || (skid_count != 2'd0 && skid_head.first)
                      || (skid_count == 2'd2 && skid_tail.first);

  // ==========================================================================
  // Word packing
  // ==========================================================================

  logic        bank;
  logic [7:0]  word_addr;
  logic        high_half;
  logic        padding;
  logic [31:0] low_half;
  logic        at_row_start;
  logic        word_ready;
  logic        row_end;
  logic        write_now;
  logic [63:0] write_word;

  assign at_row_start = (word_addr == 8'd0) && !high_half && !padding;
  assign pop          = head_valid && !padding && !(at_row_start && bank_full[bank]);
  assign row_start    = pop && at_row_start;
  assign start_bank   = bank;

  assign word_ready = pop && (high_half || head.last);
  assign write_now  = word_ready || padding;
  assign row_end    = write_now && (word_addr == 8'hFF) && (padding || head.last);

  always_comb begin
    if (padding) begin
      write_word = {64{1'b1}};
    end else if (high_half) begin
      write_word = {head.data, low_half};
    end else begin
      write_word = {{2{INVALID}}, head.data};
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !high_half) begin
      low_half <= head.data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank      <= 1'b0;
      word_addr <= 8'd0;
      high_half <= 1'b0;
      padding   <= 1'b0;
    end else begin
      if (pop) begin
        high_half <= !high_half && !head.last;
      end

      if (row_end) begin
        bank      <= !bank;
        word_addr <= 8'd0;
        padding   <= 1'b0;
      end else if (write_now) begin
        word_addr <= word_addr + 8'd1;
        if (word_ready && head.last) begin
          padding <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Row buffer write port
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 2'b00;
    end else begin
      wr_en <= {write_now && bank, write_now && !bank};
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      wr_addr <= word_addr;
      wr_data <= write_word;
    end
  end

  // ==========================================================================
  // Valid blocks of eight words
  // ==========================================================================

  logic        word_has_valid;
  logic [31:0] block_valid;

  always_comb begin
    word_has_valid = 1'b0;
    for (int position = 0; position < 4; position++) begin
      word_has_valid = word_has_valid | (write_word[16 * position +: 16] != INVALID);
    end
  end

  // A block is cleared by its own first word. Every row writes all 256 words,
  // padding included, so no row-wide clear is needed.
  always_ff @(posedge clk) begin
    if (write_now) begin
      if (word_addr[2:0] == 3'd0) begin
        block_valid[word_addr[7:3]] <= word_has_valid;
      end else begin
        block_valid[word_addr[7:3]] <= block_valid[word_addr[7:3]] | word_has_valid;
      end
    end
  end

  // ==========================================================================
  // Row maximum and first flag
  // ==========================================================================

  logic [15:0] phase_even;
  logic [15:0] phase_odd;
  logic [15:0] beat_max;
  logic [15:0] beat_max_q;
  logic        beat_start_q;
  logic        beat_valid_q;
  logic [15:0] max_running;
  logic        row_first_running;
  logic        row_end_q;
  logic        row_end_bank_q;

  assign phase_even = (head.data[15:0]  == INVALID) ? 16'd0 : head.data[15:0];
  assign phase_odd  = (head.data[31:16] == INVALID) ? 16'd0 : head.data[31:16];
  assign beat_max   = (phase_odd > phase_even) ? phase_odd : phase_even;

  // The beat maximum is registered before it meets the running maximum, so
  // the row is reported one cycle after its last write.
  always_ff @(posedge clk) begin
    if (pop) begin
      beat_max_q   <= beat_max;
      beat_start_q <= at_row_start;
    end
    if (beat_valid_q && (beat_start_q || beat_max_q > max_running)) begin
      max_running <= beat_max_q;
    end
    if (row_start) begin
      row_first_running <= head.frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q   <= 1'b0;
      row_end_q      <= 1'b0;
      row_end_bank_q <= 1'b0;
      row_done       <= 1'b0;
      done_bank      <= 1'b0;
    end else begin
      beat_valid_q   <= pop;
      row_end_q      <= row_end;
      row_end_bank_q <= bank;
      row_done       <= row_end_q;
      done_bank      <= row_end_bank_q;
    end
  end

  // The next row can start in the cycle after row_end and then rewrites the
  // first flag and block 0, so both are held for row_done here.
  always_ff @(posedge clk) begin
    if (row_end_q) begin
      row_first  <= row_first_running;
      row_blocks <= block_valid;
    end
  end

  assign row_max = max_running;

endmodule
