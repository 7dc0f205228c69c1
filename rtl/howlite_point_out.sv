// ============================================================================
// howlite_point_out.sv  Point stream skid buffer and output flops
// ============================================================================

module howlite_point_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [95:0] beat_data,
  input  logic        beat_last,
  input  logic        beat_user,
  output logic        advance,

  output logic        m_point_tvalid,
  output logic [95:0] m_point_tdata,
  output logic        m_point_tlast,
  output logic        m_point_tuser,
  input  logic        m_point_tready,

  output logic [15:0] row_count_gray
);

  typedef struct packed {
    logic [95:0] data;
    logic        last;
    logic        user;
  } beat_t;

  beat_t      incoming;
  beat_t      skid_entry [2];
  logic [1:0] skid_count;
  logic       skid_write_ptr;
  logic       skid_read_ptr;
  logic       skid_push;
  logic       skid_pop;
  logic       output_load;
  logic [1:0] held_beats;

  assign incoming = {beat_data, beat_last, beat_user};

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  assign output_load = !m_point_tvalid || m_point_tready;
  assign skid_pop    = output_load && (skid_count != 2'd0);
  assign skid_push   = beat_valid && !(output_load && skid_count == 2'd0);

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_entry[skid_write_ptr] <= incoming;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count     <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= !skid_read_ptr;
      end
    end
  end

  // The depth pipeline sees a registered advance and can push once more
  // after the buffer fills. The estimate leaves out the beat that may leave
  // this cycle, to keep m_point_tready off this path.
  assign held_beats = skid_count + {1'b0, m_point_tvalid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= ({1'b0, held_beats} + {2'b0, beat_valid} <= 3'd2);
    end
  end

  // ==========================================================================
  // Output flops
  // ==========================================================================

  beat_t next_beat;
  logic  next_valid;

  assign next_beat  = (skid_count != 2'd0) ? skid_entry[skid_read_ptr] : incoming;
  assign next_valid = (skid_count != 2'd0) || beat_valid;

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_point_tdata <= next_beat.data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_point_tvalid <= 1'b0;
      m_point_tlast  <= 1'b0;
      m_point_tuser  <= 1'b0;
    end else if (output_load) begin
      m_point_tvalid <= next_valid;
      m_point_tlast  <= next_valid && next_beat.last;
      m_point_tuser  <= next_valid && next_beat.user;
    end
  end

  // ==========================================================================
  // Row count
  // ==========================================================================

  logic [15:0] row_count;
  logic [15:0] row_count_next;

  assign row_count_next = row_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count      <= 16'd0;
      row_count_gray <= 16'd0;
    end else if (m_point_tvalid && m_point_tready && m_point_tlast) begin
      row_count      <= row_count_next;
      row_count_gray <= row_count_next ^ (row_count_next >> 1);
    end
  end

endmodule
