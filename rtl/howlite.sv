// ============================================================================
// howlite.sv  Howlite-PME phase matching engine top level
// ============================================================================

module howlite #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] s_left_tdata,
  input  logic        s_left_tvalid,
  output logic        s_left_tready,
  input  logic        s_left_tlast,
  input  logic        s_left_tuser,

  input  logic [31:0] s_right_tdata,
  input  logic        s_right_tvalid,
  output logic        s_right_tready,
  input  logic        s_right_tlast,
  input  logic        s_right_tuser,

  output logic [95:0] m_point_tdata,
  output logic        m_point_tvalid,
  input  logic        m_point_tready,
  output logic        m_point_tlast,
  output logic        m_point_tuser,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic apb_rst_n;

  howlite_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  howlite_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ==========================================================================
  // Registers and configuration transfer
  // ==========================================================================

  logic        send;
  logic [23:0] apb_fb;
  logic [15:0] apb_threshold;
  logic [9:0]  apb_disp_min;
  logic [9:0]  apb_disp_max;
  logic        send_pending;
  logic        core_ready;
  logic [15:0] row_count;
  logic        capture_hold;
  logic [23:0] core_fb;
  logic [15:0] core_threshold;
  logic [9:0]  core_disp_min;
  logic [9:0]  core_disp_max;
  logic        has_set;
  logic [15:0] row_count_gray;

  howlite_apb_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_apb_regs (
    .pclk         (pclk),
    .prst_n       (apb_rst_n),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .pstrb        (pstrb),
    .pready       (pready),
    .prdata       (prdata),
    .pslverr      (pslverr),
    .send         (send),
    .fb           (apb_fb),
    .threshold    (apb_threshold),
    .disp_min     (apb_disp_min),
    .disp_max     (apb_disp_max),
    .send_pending (send_pending),
    .core_ready   (core_ready),
    .row_count    (row_count)
  );

  howlite_config_cdc u_config_cdc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .test_mode      (test_mode),
    .send           (send),
    .apb_fb         (apb_fb),
    .apb_threshold  (apb_threshold),
    .apb_disp_min   (apb_disp_min),
    .apb_disp_max   (apb_disp_max),
    .send_pending   (send_pending),
    .core_ready     (core_ready),
    .row_count      (row_count),
    .capture_hold   (capture_hold),
    .core_fb        (core_fb),
    .core_threshold (core_threshold),
    .core_disp_min  (core_disp_min),
    .core_disp_max  (core_disp_max),
    .has_set        (has_set),
    .row_count_gray (row_count_gray)
  );

  // ==========================================================================
  // Input stage
  // ==========================================================================

  logic [1:0]  left_wr_en;
  logic [7:0]  left_wr_addr;
  logic [63:0] left_wr_data;
  logic        left_row_start;
  logic        left_start_bank;
  logic        left_row_done;
  logic        left_done_bank;
  logic [15:0] left_row_max;
  logic [31:0] left_row_blocks;
  logic        left_row_first;
  logic        left_first_pending;
  logic [1:0]  left_bank_full;

  logic [1:0]  right_wr_en;
  logic [7:0]  right_wr_addr;
  logic [63:0] right_wr_data;
  logic        right_row_start;
  logic        right_start_bank;
  logic        right_row_done;
  logic        right_done_bank;
  logic [15:0] right_row_max;
  logic [31:0] right_row_blocks;
  logic        right_row_first;
  logic        right_first_pending;
  logic [1:0]  right_bank_full;

  howlite_row_writer u_row_writer_left (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tdata       (s_left_tdata),
    .s_tvalid      (s_left_tvalid),
    .s_tready      (s_left_tready),
    .s_tlast       (s_left_tlast),
    .s_tuser       (s_left_tuser),
    .core_ready    (has_set),
    .bank_full     (left_bank_full),
    .wr_en         (left_wr_en),
    .wr_addr       (left_wr_addr),
    .wr_data       (left_wr_data),
    .row_start     (left_row_start),
    .start_bank    (left_start_bank),
    .row_done      (left_row_done),
    .done_bank     (left_done_bank),
    .row_max       (left_row_max),
    .row_blocks    (left_row_blocks),
    .row_first     (left_row_first),
    .first_pending (left_first_pending)
  );

  howlite_row_writer u_row_writer_right (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_tdata       (s_right_tdata),
    .s_tvalid      (s_right_tvalid),
    .s_tready      (s_right_tready),
    .s_tlast       (s_right_tlast),
    .s_tuser       (s_right_tuser),
    .core_ready    (has_set),
    .bank_full     (right_bank_full),
    .wr_en         (right_wr_en),
    .wr_addr       (right_wr_addr),
    .wr_data       (right_wr_data),
    .row_start     (right_row_start),
    .start_bank    (right_start_bank),
    .row_done      (right_row_done),
    .done_bank     (right_done_bank),
    .row_max       (right_row_max),
    .row_blocks    (right_row_blocks),
    .row_first     (right_row_first),
    .first_pending (right_first_pending)
  );

  assign capture_hold = left_first_pending || right_first_pending;

  // ==========================================================================
  // Row pair hand-off
  // ==========================================================================

  logic        pair_valid;
  logic        pair_bank;
  logic [15:0] pair_left_max;
  logic [15:0] pair_right_max;
  logic [31:0] pair_left_blocks;
  logic [31:0] pair_right_blocks;
  logic [15:0] pair_row;
  logic        pair_first;
  logic [23:0] pair_fb;
  logic [15:0] pair_threshold;
  logic [9:0]  pair_disp_min;
  logic [9:0]  pair_disp_max;
  logic        pair_done;

  howlite_row_pair_ctrl u_row_pair_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .left_row_start    (left_row_start),
    .left_start_bank   (left_start_bank),
    .left_row_done     (left_row_done),
    .left_done_bank    (left_done_bank),
    .left_row_max      (left_row_max),
    .left_row_blocks   (left_row_blocks),
    .left_row_first    (left_row_first),
    .left_bank_full    (left_bank_full),
    .right_row_start   (right_row_start),
    .right_start_bank  (right_start_bank),
    .right_row_done    (right_row_done),
    .right_done_bank   (right_done_bank),
    .right_row_max     (right_row_max),
    .right_row_blocks  (right_row_blocks),
    .right_row_first   (right_row_first),
    .right_bank_full   (right_bank_full),
    .set_fb            (core_fb),
    .set_threshold     (core_threshold),
    .set_disp_min      (core_disp_min),
    .set_disp_max      (core_disp_max),
    .pair_valid        (pair_valid),
    .pair_bank         (pair_bank),
    .pair_left_max     (pair_left_max),
    .pair_right_max    (pair_right_max),
    .pair_left_blocks  (pair_left_blocks),
    .pair_right_blocks (pair_right_blocks),
    .pair_row          (pair_row),
    .pair_first        (pair_first),
    .pair_fb           (pair_fb),
    .pair_threshold    (pair_threshold),
    .pair_disp_min     (pair_disp_min),
    .pair_disp_max     (pair_disp_max),
    .pair_done         (pair_done)
  );

  // ==========================================================================
  // Matcher
  // ==========================================================================

  logic        left_rd_en;
  logic [7:0]  left_rd_addr;
  logic [63:0] left_rd_data;
  logic        right_rd_en;
  logic [7:0]  right_rd_addr;
  logic [63:0] right_rd_data;

  logic        cons0_en;
  logic        cons0_we;
  logic [7:0]  cons0_addr;
  logic [63:0] cons0_wdata;
  logic [63:0] cons0_rd_data;
  logic        cons1_en;
  logic        cons1_we;
  logic [7:0]  cons1_addr;
  logic [63:0] cons1_wdata;
  logic [63:0] cons1_rd_data;

  logic        disp_wr_en;
  logic        disp_wr_bank;
  logic [7:0]  disp_wr_addr;
  logic [63:0] disp_wr_data;
  logic [1:0]  disp_full;
  logic        disp_done;
  logic [15:0] disp_row;
  logic        disp_first;
  logic [23:0] disp_fb;

  howlite_matcher #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_matcher (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pair_valid        (pair_valid),
    .pair_bank         (pair_bank),
    .pair_left_max     (pair_left_max),
    .pair_right_max    (pair_right_max),
    .pair_left_blocks  (pair_left_blocks),
    .pair_right_blocks (pair_right_blocks),
    .pair_row          (pair_row),
    .pair_first        (pair_first),
    .pair_fb           (pair_fb),
    .pair_threshold    (pair_threshold),
    .pair_disp_min     (pair_disp_min),
    .pair_disp_max     (pair_disp_max),
    .pair_done         (pair_done),
    .left_rd_en        (left_rd_en),
    .left_rd_addr      (left_rd_addr),
    .left_rd_data      (left_rd_data),
    .right_rd_en       (right_rd_en),
    .right_rd_addr     (right_rd_addr),
    .right_rd_data     (right_rd_data),
    .cons0_en          (cons0_en),
    .cons0_we          (cons0_we),
    .cons0_addr        (cons0_addr),
    .cons0_wdata       (cons0_wdata),
    .cons0_rd_data     (cons0_rd_data),
    .cons1_en          (cons1_en),
    .cons1_we          (cons1_we),
    .cons1_addr        (cons1_addr),
    .cons1_wdata       (cons1_wdata),
    .cons1_rd_data     (cons1_rd_data),
    .disp_wr_en        (disp_wr_en),
    .disp_wr_bank      (disp_wr_bank),
    .disp_wr_addr      (disp_wr_addr),
    .disp_wr_data      (disp_wr_data),
    .disp_full         (disp_full),
    .disp_done         (disp_done),
    .disp_row          (disp_row),
    .disp_first        (disp_first),
    .disp_fb           (disp_fb)
  );

  // ==========================================================================
  // Depth and point output
  // ==========================================================================

  logic [1:0]  depth_rd_en;
  logic [7:0]  depth_rd_addr;
  logic        depth_rd_bank;
  logic [63:0] depth_rd_data;
  logic        advance;
  logic        beat_valid;
  logic [95:0] beat_data;
  logic        beat_last;
  logic        beat_user;

  howlite_depth_ctrl u_depth_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .disp_done    (disp_done),
    .disp_wr_bank (disp_wr_bank),
    .disp_row     (disp_row),
    .disp_first   (disp_first),
    .disp_fb      (disp_fb),
    .disp_full    (disp_full),
    .rd_en        (depth_rd_en),
    .rd_addr      (depth_rd_addr),
    .rd_data_bank (depth_rd_bank),
    .rd_data      (depth_rd_data),
    .advance      (advance),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_user    (beat_user)
  );

  howlite_point_out u_point_out (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_user      (beat_user),
    .advance        (advance),
    .m_point_tvalid (m_point_tvalid),
    .m_point_tdata  (m_point_tdata),
    .m_point_tlast  (m_point_tlast),
    .m_point_tuser  (m_point_tuser),
    .m_point_tready (m_point_tready),
    .row_count_gray (row_count_gray)
  );

  // ==========================================================================
  // Row buffer ports
  // ==========================================================================

  // The writer fills one bank while the matcher reads bank pair_bank. The
  // pair control never hands over a bank that is still being written.
  logic [1:0]  left_bank_en;
  logic [7:0]  left_bank_addr [2];
  logic [63:0] left_bank_rd_data [2];
  logic [1:0]  right_bank_en;
  logic [7:0]  right_bank_addr [2];
  logic [63:0] right_bank_rd_data [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      left_bank_en[index]    = left_wr_en[index] || (left_rd_en && pair_bank == index[0]);
      left_bank_addr[index]  = left_wr_en[index] ? left_wr_addr : left_rd_addr;
      right_bank_en[index]   = right_wr_en[index] || (right_rd_en && pair_bank == index[0]);
      right_bank_addr[index] = right_wr_en[index] ? right_wr_addr : right_rd_addr;
    end
  end

  assign left_rd_data  = left_bank_rd_data[pair_bank];
  assign right_rd_data = right_bank_rd_data[pair_bank];

  howlite_sram_256x64 u_rowbuf_left0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (left_bank_en[0]),
    .we        (left_wr_en[0]),
    .addr      (left_bank_addr[0]),
    .wdata     (left_wr_data),
    .rd_data   (left_bank_rd_data[0])
  );

  howlite_sram_256x64 u_rowbuf_left1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (left_bank_en[1]),
    .we        (left_wr_en[1]),
    .addr      (left_bank_addr[1]),
    .wdata     (left_wr_data),
    .rd_data   (left_bank_rd_data[1])
  );

  howlite_sram_256x64 u_rowbuf_right0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (right_bank_en[0]),
    .we        (right_wr_en[0]),
    .addr      (right_bank_addr[0]),
    .wdata     (right_wr_data),
    .rd_data   (right_bank_rd_data[0])
  );

  howlite_sram_256x64 u_rowbuf_right1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (right_bank_en[1]),
    .we        (right_wr_en[1]),
    .addr      (right_bank_addr[1]),
    .wdata     (right_wr_data),
    .rd_data   (right_bank_rd_data[1])
  );

  // ==========================================================================
  // Consistency banks
  // ==========================================================================

  howlite_sram_256x64 u_cons0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (cons0_en),
    .we        (cons0_we),
    .addr      (cons0_addr),
    .wdata     (cons0_wdata),
    .rd_data   (cons0_rd_data)
  );

  howlite_sram_256x64 u_cons1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (cons1_en),
    .we        (cons1_we),
    .addr      (cons1_addr),
    .wdata     (cons1_wdata),
    .rd_data   (cons1_rd_data)
  );

  // ==========================================================================
  // Disparity banks
  // ==========================================================================

  // The matcher writes a bank only while disp_full is low for it, and the
  // depth control reads only full banks.
  logic [1:0]  disp_bank_we;
  logic [1:0]  disp_bank_en;
  logic [7:0]  disp_bank_addr [2];
  logic [63:0] disp_bank_rd_data [2];

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      disp_bank_we[index]   = disp_wr_en && disp_wr_bank == index[0];
      disp_bank_en[index]   = disp_bank_we[index] || depth_rd_en[index];
      disp_bank_addr[index] = disp_bank_we[index] ? disp_wr_addr : depth_rd_addr;
    end
  end

  assign depth_rd_data = disp_bank_rd_data[depth_rd_bank];

  howlite_sram_256x64 u_disp0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (disp_bank_en[0]),
    .we        (disp_bank_we[0]),
    .addr      (disp_bank_addr[0]),
    .wdata     (disp_wr_data),
    .rd_data   (disp_bank_rd_data[0])
  );

  howlite_sram_256x64 u_disp1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .en        (disp_bank_en[1]),
    .we        (disp_bank_we[1]),
    .addr      (disp_bank_addr[1]),
    .wdata     (disp_wr_data),
    .rd_data   (disp_bank_rd_data[1])
  );

endmodule
