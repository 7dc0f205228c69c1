// ============================================================================
// long_frame_tb.sv  Row numbers over one long frame
// ============================================================================

`timescale 1ns / 1ps

module long_frame_tb;

  // ==========================================================================
  // Settings and register map
  // ==========================================================================

  localparam int          ROW_BEATS         = 512;
  localparam int          DEFAULT_ROW_PAIRS = 4100;

  localparam real         CLK_PERIOD        = 7.407;
  localparam real         PCLK_PERIOD       = 20.0;
  localparam real         RESET_NS          = 103.0;

  localparam int          APB_TIMEOUT       = 50;
  localparam int          STATUS_POLLS      = 200;
  localparam int          STALL_LIMIT       = 20000;
  localparam int          ROW_PAIR_BUDGET   = 700;
  localparam int          FRAME_MARGIN      = 20000;
  localparam int          DRAIN_CYCLES      = 3000;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FB           = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h010;
  localparam logic [11:0] ADDR_DISP_RANGE   = 12'h014;
  localparam logic [11:0] ADDR_ROW_COUNT    = 12'h018;

  localparam logic [31:0] ID_VALUE          = 32'h484C_5031;
  localparam logic [31:0] FB_VALUE          = 32'h0010_0000;
  localparam logic [31:0] THRESHOLD_VALUE   = 32'h0000_0020;
  localparam logic [31:0] DISP_RANGE_VALUE  = 32'h00FF_0001;

  localparam logic [31:0] INVALID_PAIR      = 32'hFFFF_FFFF;
  localparam logic [15:0] NO_DEPTH          = 16'hFFFF;

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;

  logic [31:0] s_left_tdata;
  logic        s_left_tvalid;
  logic        s_left_tready;
  logic        s_left_tlast;
  logic        s_left_tuser;
  logic [31:0] s_right_tdata;
  logic        s_right_tvalid;
  logic        s_right_tready;
  logic        s_right_tlast;
  logic        s_right_tuser;

  logic [95:0] m_point_tdata;
  logic        m_point_tvalid;
  logic        m_point_tready;
  logic        m_point_tlast;
  logic        m_point_tuser;

  logic [11:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [3:0]  pstrb;
  logic        pready;
  logic [31:0] prdata;
  logic        pslverr;

  logic [7:0]  scan_out;

  howlite dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_left_tdata   (s_left_tdata),
    .s_left_tvalid  (s_left_tvalid),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (s_left_tlast),
    .s_left_tuser   (s_left_tuser),
    .s_right_tdata  (s_right_tdata),
    .s_right_tvalid (s_right_tvalid),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (s_right_tlast),
    .s_right_tuser  (s_right_tuser),
    .m_point_tdata  (m_point_tdata),
    .m_point_tvalid (m_point_tvalid),
    .m_point_tready (m_point_tready),
    .m_point_tlast  (m_point_tlast),
    .m_point_tuser  (m_point_tuser),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .pstrb          (pstrb),
    .pready         (pready),
    .prdata         (prdata),
    .pslverr        (pslverr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and verdict
  // ==========================================================================

  int     row_pairs;
  longint cycle;
  longint frame_start;
  longint last_point;

  initial begin
    clk = 1'b0;
    #1.1;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // $finish stops the run only at the end of the time step, so the first
  // failure is latched and every later check or verdict is suppressed.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("FAIL %s (clk cycle %0d)", reason, cycle);
    end
    $finish;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int waits;

    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? 4'hF : 4'h0;

    @(negedge pclk);
    penable = 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h never completed", address));
      end
    end while (!pready);
    read_data = prdata;
    if (pslverr) begin
      fail($sformatf("pslverr on an access to 0x%03h", address));
    end

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    end
  endtask

  // ==========================================================================
  // Phase sources
  // ==========================================================================

  // Every pixel is invalid, so every point of the frame carries no depth.
  bit streams_open;
  int left_row;
  int left_beat;
  int right_row;
  int right_beat;

  assign s_left_tvalid  = streams_open && left_row < row_pairs;
  assign s_left_tdata   = INVALID_PAIR;
  assign s_left_tlast   = left_beat == ROW_BEATS - 1;
  assign s_left_tuser   = left_row == 0 && left_beat == 0;

  assign s_right_tvalid = streams_open && right_row < row_pairs;
  assign s_right_tdata  = INVALID_PAIR;
  assign s_right_tlast  = right_beat == ROW_BEATS - 1;
  assign s_right_tuser  = right_row == 0 && right_beat == 0;

  always @(posedge clk) begin
    if (s_left_tvalid && s_left_tready) begin
      if (frame_start < 0) begin
        frame_start <= cycle;
      end
      left_beat <= s_left_tlast ? 0 : left_beat + 1;
      left_row  <= s_left_tlast ? left_row + 1 : left_row;
    end
    if (s_right_tvalid && s_right_tready) begin
      right_beat <= s_right_tlast ? 0 : right_beat + 1;
      right_row  <= s_right_tlast ? right_row + 1 : right_row;
    end
  end

  // ==========================================================================
  // Point checker
  // ==========================================================================

  int          point_row;
  int          point_beat;
  logic [15:0] row_number;
  logic [15:0] column_even;
  logic [15:0] column_odd;
  bit          first_beat;
  bit          last_beat;

  assign row_number  = 16'(point_row);
  assign column_even = 16'(2 * point_beat);
  assign column_odd  = 16'(2 * point_beat + 1);
  assign first_beat  = point_row == 0 && point_beat == 0;
  assign last_beat   = point_beat == ROW_BEATS - 1;

  always @(posedge clk) begin
    if (m_point_tvalid && m_point_tready) begin
      if (point_row >= row_pairs) begin
        fail($sformatf("extra point beat after row pair %0d", row_pairs - 1));
      end
      if (m_point_tdata[31:16] !== row_number || m_point_tdata[79:64] !== row_number) begin
        fail($sformatf("row pair %0d beat %0d: row number reads 0x%04h and 0x%04h, expected 0x%04h",
                       point_row, point_beat, m_point_tdata[31:16], m_point_tdata[79:64],
                       row_number));
      end
      if (m_point_tuser !== first_beat) begin
        fail($sformatf("row pair %0d beat %0d: tuser reads %b, expected %b",
                       point_row, point_beat, m_point_tuser, first_beat));
      end
      if (m_point_tlast !== last_beat) begin
        fail($sformatf("row pair %0d beat %0d: tlast reads %b, expected %b",
                       point_row, point_beat, m_point_tlast, last_beat));
      end
      if (m_point_tdata[15:0] !== column_even || m_point_tdata[63:48] !== column_odd) begin
        fail($sformatf("row pair %0d beat %0d: columns read %0d and %0d, expected %0d and %0d",
                       point_row, point_beat, m_point_tdata[15:0], m_point_tdata[63:48],
                       column_even, column_odd));
      end
      if (m_point_tdata[47:32] !== NO_DEPTH || m_point_tdata[95:80] !== NO_DEPTH) begin
        fail($sformatf("row pair %0d beat %0d: depths read 0x%04h and 0x%04h, expected 0x%04h",
                       point_row, point_beat, m_point_tdata[47:32], m_point_tdata[95:80],
                       NO_DEPTH));
      end
      point_beat <= last_beat ? 0 : point_beat + 1;
      point_row  <= last_beat ? point_row + 1 : point_row;
      last_point <= cycle;
    end
  end

  // ==========================================================================
  // Time-outs
  // ==========================================================================

  // The frame bound allows every row pair more than the 600 cycles of the
  // sustained rate, plus the pipeline fill.
  always @(posedge clk) begin
    if (streams_open && point_row < row_pairs) begin
      if (cycle - last_point > STALL_LIMIT) begin
        fail($sformatf("no point beat for %0d cycles at row pair %0d beat %0d",
                       STALL_LIMIT, point_row, point_beat));
      end
      if (frame_start >= 0
          && cycle - frame_start > longint'(row_pairs) * ROW_PAIR_BUDGET + FRAME_MARGIN) begin
        fail($sformatf("frame not finished after %0d cycles, at row pair %0d beat %0d",
                       cycle - frame_start, point_row, point_beat));
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_status(input int bit_index, input logic level, input string name);
    logic [31:0] status;
    repeat (STATUS_POLLS) begin
      apb_read(ADDR_STATUS, status);
      if (status[bit_index] === level) begin
        return;
      end
    end
    fail($sformatf("STATUS.%s never read %b", name, level));
  endtask

  initial begin
    logic [31:0] count;

    row_pairs = DEFAULT_ROW_PAIRS;
    void'($value$plusargs("row_pairs=%d", row_pairs));
    if (row_pairs < 1) begin
      fail($sformatf("row_pairs %0d is not a frame", row_pairs));
    end

    cycle          = 0;
    frame_start    = -1;
    last_point     = 0;
    streams_open   = 1'b0;
    left_row       = 0;
    left_beat      = 0;
    right_row      = 0;
    right_beat     = 0;
    point_row      = 0;
    point_beat     = 0;
    m_point_tready = 1'b1;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    paddr          = 12'h0;
    pwdata         = 32'h0;
    pstrb          = 4'h0;

    // Resets
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Configuration set
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_write(ADDR_FB,         FB_VALUE);
    apb_write(ADDR_THRESHOLD,  THRESHOLD_VALUE);
    apb_write(ADDR_DISP_RANGE, DISP_RANGE_VALUE);
    apb_write(ADDR_CTRL,       32'h1);
    wait_status(0, 1'b0, "SEND_PENDING");
    wait_status(1, 1'b1, "CORE_READY");

    // Frame
    @(negedge clk);
    last_point   = cycle;
    streams_open = 1'b1;
    $display("frame of %0d row pairs offered at clk cycle %0d", row_pairs, cycle);
    wait (point_row == row_pairs);
    $display("last point beat at clk cycle %0d", last_point);

    // Drain and row count
    repeat (DRAIN_CYCLES) @(posedge clk);
    apb_expect(ADDR_ROW_COUNT, 32'(row_pairs % 65536), "ROW_COUNT");

    if (!failed) begin
      $display("PASS %0d row pairs, %0d point beats, frame %0d clk cycles, %0d in all",
               row_pairs, row_pairs * ROW_BEATS, last_point - frame_start + 1, cycle);
    end
    $finish;
  end

endmodule
