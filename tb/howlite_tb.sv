// ============================================================================
// howlite_tb.sv  Self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module howlite_tb;

  // ==========================================================================
  // Sizes and register map
  // ==========================================================================

  localparam int MAX_BEATS  = 16384;
  localparam int MAX_POINTS = 16384;
  localparam int MAX_FRAMES = 16;
  localparam int MAX_ROWS   = 64;
  localparam int ROW_BEATS  = 512;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_FB           = 12'h00C;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h010;
  localparam logic [11:0] ADDR_DISP_RANGE   = 12'h014;
  localparam logic [11:0] ADDR_ROW_COUNT    = 12'h018;
  localparam int          ROW_PAIR_CYCLES   = 600;
  localparam logic [11:0] ADDR_WINDOW_DEPTH = 12'h01C;

  localparam logic [31:0] ID_VALUE          = 32'h484C_5031;
  localparam logic [31:0] FB_RESET          = 32'h0010_0000;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h0000_0020;
  localparam logic [31:0] DISP_RANGE_RESET  = 32'h00FF_0001;
  localparam logic [31:0] FB_FIELDS         = 32'h00FF_FFFF;
  localparam logic [31:0] THRESHOLD_FIELDS  = 32'h0000_FFFF;
  localparam logic [31:0] DISP_RANGE_FIELDS = 32'h03FF_03FF;

  // Minimum reset pulse, three pclk periods (longer than three clk periods)
  localparam real RESET_MIN_NS = 60.0;

  localparam real PCLK_PERIOD  = 20.0;
  localparam real PCLK_START   = 3.3;
  localparam real CLK_START    = 1.1;

  localparam int  APB_TIMEOUT  = 2000;
  localparam int  SEND_POLLS   = 200;
  localparam int  STALL_LIMIT  = 20000;
  localparam real WATCHDOG_NS  = 2.0e6;

  // Row pairs behind the cycle figures of the invalid and disparity cases
  localparam int INVALID_REGION_FIRST = 3;
  localparam int INVALID_REGION_LAST  = 4;
  localparam int PLATE_FIRST          = 9;
  localparam int PLATE_LAST           = 10;

  // ==========================================================================
  // Ports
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

  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period;

  initial begin
    clk_period = 7.407;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    #(CLK_START);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // Case data
  // ==========================================================================

  string       test_name;
  string       case_folder;

  logic [35:0] left_mem   [MAX_BEATS];
  logic [35:0] right_mem  [MAX_BEATS];
  logic [99:0] point_mem  [MAX_POINTS];
  logic [31:0] frame_mem  [4 * MAX_FRAMES];
  logic [31:0] count_mem  [4];

  int          beat_count      [2];
  int          frame_count;
  int          point_count;

  logic [31:0] frame_fb        [MAX_FRAMES];
  logic [31:0] frame_threshold [MAX_FRAMES];
  logic [31:0] frame_range     [MAX_FRAMES];
  int          frame_rows      [MAX_FRAMES];
  int          frame_first_row [MAX_FRAMES + 1];

  int          row_start       [2][MAX_ROWS];
  int          row_total       [2];
  int          beat_row        [2][MAX_BEATS];
  int          gate_frame      [2][MAX_BEATS];

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          error_count;
  bit          checks_on;
  longint      cycle_count;

  int          core_release_edges;
  int          apb_release_edges;
  logic        core_in_reset;
  logic        apb_in_reset;

  bit          frame_released  [MAX_FRAMES];
  bit          side_released   [2][MAX_FRAMES];

  logic        stream_ready    [2];
  logic        source_valid    [2];
  logic [35:0] source_word     [2];
  logic        next_valid      [2];
  logic [35:0] next_word       [2];
  int          source_index    [2];
  int          source_row      [2];
  int          gap_percent     [2];
  bit          jump_request    [2];
  int          jump_index      [2];
  int          accepted_beats  [2];

  int          sink_ready_percent;
  bit          sink_stall;
  logic        next_ready;
  bit          compare_on;
  int          expect_index;
  int          points_ignored;
  int          points_compared;
  int          point_errors;
  bit          point_held;
  logic [97:0] held_word;
  longint      tlast_cycle     [MAX_ROWS];

  logic [31:0] apb_data;
  logic        apb_error;
  realtime     apb_done_at;

  assign core_in_reset   = !rst_n || core_release_edges < 2;
  assign apb_in_reset    = !presetn || apb_release_edges < 2;

  assign stream_ready[0] = s_left_tready;
  assign stream_ready[1] = s_right_tready;

  assign s_left_tvalid   = source_valid[0];
  assign s_left_tdata    = source_word[0][31:0];
  assign s_left_tlast    = source_word[0][32];
  assign s_left_tuser    = source_word[0][33];
  assign s_right_tvalid  = source_valid[1];
  assign s_right_tdata   = source_word[1][31:0];
  assign s_right_tlast   = source_word[1][32];
  assign s_right_tuser   = source_word[1][33];

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  bit finished;

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
`ifdef HOWLITE_WINDOW_CHECK
    report_window_check();
`endif
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Reset windows
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      core_release_edges <= 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_release_edges <= 0;
    end else if (apb_release_edges < 1000) begin
      apb_release_edges <= apb_release_edges + 1;
    end
  end

  // pready must be low in reset and high from the fifth edge after release
  always @(posedge pclk) begin
    if (checks_on) begin
      if (apb_in_reset && pready) begin
        fail("pready high while the APB side is in reset");
      end
      if (presetn && apb_release_edges >= 4 && !pready) begin
        fail("pready low outside reset");
      end
    end
  end

  // ==========================================================================
  // Phase sources
  // ==========================================================================

  function automatic logic [35:0] beat_word(input int side, input int index);
    if (index < 0 || index >= beat_count[side]) begin
      return '0;
    end
    return side == 0 ? left_mem[index] : right_mem[index];
  endfunction

  function automatic bit beat_gated(input int side, input int index);
    int frame;
    frame = gate_frame[side][index];
    return frame >= 0 && !frame_released[frame] && !side_released[side][frame];
  endfunction

  for (genvar side = 0; side < 2; side++) begin : g_source

    always @(posedge clk) begin
      bit accepted;
      bit held;
      int index;

      accepted = source_valid[side] && stream_ready[side];
      if (accepted && checks_on && core_in_reset) begin
        fail($sformatf("stream %0d beat accepted during core reset", side));
      end
      if (accepted) begin
        source_index[side]   = source_index[side] + 1;
        accepted_beats[side] = accepted_beats[side] + 1;
      end

      // restart after a core reset
      held = source_valid[side] && !accepted;
      if (jump_request[side]) begin
        source_index[side] = jump_index[side];
        jump_request[side] = 1'b0;
        held               = 1'b0;
      end

      index = source_index[side];
      if (held) begin
        next_valid[side] = 1'b1;
      end else if (index < beat_count[side] && !beat_gated(side, index) &&
                   $urandom_range(99) >= gap_percent[side]) begin
        next_valid[side] = 1'b1;
      end else begin
        next_valid[side] = 1'b0;
      end
      next_word[side]  = beat_word(side, index);
      source_row[side] = index < beat_count[side] ? beat_row[side][index] : MAX_ROWS;
    end

    always @(negedge clk) begin
      source_valid[side] <= next_valid[side];
      source_word[side]  <= next_word[side];
    end

  end

  // ==========================================================================
  // Point sink and checker
  // ==========================================================================

  task automatic take_point(input logic [97:0] got);
    logic [97:0] expected;
    int          pair;

    if (!compare_on) begin
      points_ignored++;
      return;
    end
    if (expect_index >= point_count) begin
      fail($sformatf("point beat %0d beyond the %0d expected: %025h", expect_index, point_count, got));
      expect_index++;
      return;
    end

    expected = point_mem[expect_index][97:0];
    pair     = expect_index / ROW_BEATS;
    points_compared++;
    if (got !== expected) begin
      point_errors++;
      fail($sformatf("point beat %0d (row pair %0d, beat %0d): expected %025h, got %025h",
                     expect_index, pair, expect_index % ROW_BEATS, expected, got));
    end
    if (got[96] && pair < MAX_ROWS) begin
      tlast_cycle[pair] = cycle_count;
    end
    expect_index++;
  endtask

  always @(posedge clk) begin
    bit accepted;

    cycle_count = cycle_count + 1;
    accepted    = m_point_tvalid && m_point_tready;

    if (checks_on) begin
      if (core_in_reset) begin
        if (m_point_tvalid) begin
          fail("m_point_tvalid high during core reset");
        end
        if (s_left_tready || s_right_tready) begin
          fail("stream tready high during core reset");
        end
        point_held = 1'b0;
      end else begin
        if (point_held && (!m_point_tvalid ||
                           {m_point_tuser, m_point_tlast, m_point_tdata} != held_word)) begin
          fail("point beat changed or withdrawn before it was accepted");
        end
        if (accepted) begin
          take_point({m_point_tuser, m_point_tlast, m_point_tdata});
        end
        point_held = m_point_tvalid && !accepted;
        held_word  = {m_point_tuser, m_point_tlast, m_point_tdata};
      end
    end

    next_ready = !sink_stall && $urandom_range(99) < sink_ready_percent;
  end

  always @(negedge clk) begin
    m_point_tready <= next_ready;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, input logic [3:0] strobe);
    int waits;

    waits = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    pstrb   = write ? strobe : 4'h0;

    @(negedge pclk);
    penable = 1'b1;

    forever begin
      @(posedge pclk);
      if (pready) begin
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    apb_data    = prdata;
    apb_error   = pslverr;
    apb_done_at = $realtime;

    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    apb_transfer(1'b1, address, data, strobe);
    if (apb_error) begin
      fail($sformatf("pslverr on a write to %03h", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    data = apb_data;
    if (apb_error) begin
      fail($sformatf("pslverr on a read of %03h", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    end
  endtask

  task automatic expect_reset_values();
    apb_expect(ADDR_ID,         ID_VALUE,         "ID");
    apb_expect(ADDR_CTRL,       32'h0,            "CTRL");
    apb_expect(ADDR_FB,         FB_RESET,         "FB");
    apb_expect(ADDR_THRESHOLD,  THRESHOLD_RESET,  "THRESHOLD");
    apb_expect(ADDR_DISP_RANGE, DISP_RANGE_RESET, "DISP_RANGE");
  endtask

  task automatic check_window_depth();
    logic [31:0] data;
    apb_read(ADDR_WINDOW_DEPTH, data);
    $display("WINDOW_DEPTH %0d", data);
    if (data < 12 || data > 24) begin
      fail($sformatf("WINDOW_DEPTH %0d outside 12 to 24", data));
    end
  endtask

  task automatic expect_frame_set(input int frame);
    apb_expect(ADDR_FB,         frame_fb[frame],        "FB");
    apb_expect(ADDR_THRESHOLD,  frame_threshold[frame], "THRESHOLD");
    apb_expect(ADDR_DISP_RANGE, frame_range[frame],     "DISP_RANGE");
  endtask

  // ==========================================================================
  // Configuration sets
  // ==========================================================================

  task automatic wait_send_done();
    logic [31:0] status;
    repeat (SEND_POLLS) begin
      apb_read(ADDR_STATUS, status);
      if (!status[0]) begin
        return;
      end
    end
    fail("STATUS.SEND_PENDING never fell");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    repeat (SEND_POLLS) begin
      apb_read(ADDR_STATUS, status);
      if (status[1]) begin
        return;
      end
    end
    fail("STATUS.CORE_READY never rose");
  endtask

  task automatic write_frame_set(input int frame);
    apb_write(ADDR_FB,         frame_fb[frame]);
    apb_write(ADDR_THRESHOLD,  frame_threshold[frame]);
    apb_write(ADDR_DISP_RANGE, frame_range[frame]);
  endtask

  task automatic configure(input int frame);
    write_frame_set(frame);
    apb_write(ADDR_CTRL, 32'h1);
    wait_send_done();
  endtask

  function automatic bit same_set(input int first, input int second);
    return frame_fb[first] == frame_fb[second] &&
           frame_threshold[first] == frame_threshold[second] &&
           frame_range[first] == frame_range[second];
  endfunction

  // both first beats of the frame accepted, so it holds its set
  task automatic wait_frame_taken(input int frame);
    int row;
    row = frame_first_row[frame];
    wait (source_index[0] > row_start[0][row] && source_index[1] > row_start[1][row]);
  endtask

  task automatic run_frames(input int first);
    for (int frame = first; frame < frame_count; frame++) begin
      if (frame == first || !same_set(frame, frame - 1)) begin
        if (frame > first) begin
          wait_frame_taken(frame - 1);
        end
        configure(frame);
      end
      frame_released[frame] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_points(input int target);
    int last;
    int idle;
    last = expect_index;
    idle = 0;
    while (expect_index < target) begin
      @(posedge clk);
      if (expect_index != last) begin
        last = expect_index;
        idle = 0;
      end else begin
        idle++;
        if (idle > STALL_LIMIT) begin
          fail($sformatf("output stalled at point beat %0d of %0d", expect_index, target));
          return;
        end
      end
    end
  endtask

  task automatic complete_run();
    wait_points(point_count);
    repeat (400) @(posedge clk);
    if (source_index[0] != beat_count[0] || source_index[1] != beat_count[1]) begin
      fail($sformatf("sources stopped at beats %0d and %0d of %0d and %0d",
                     source_index[0], source_index[1], beat_count[0], beat_count[1]));
    end
    $display("point beats compared %0d, mismatches %0d, ignored %0d",
             points_compared, point_errors, points_ignored);
  endtask

  task automatic wait_source_at(input int side, input int row, input int beat);
    wait (source_index[side] >= row_start[side][row] + beat);
  endtask

  function automatic longint longest_interval(input int first, input int last);
    longint longest;
    longest = 0;
    for (int pair = first; pair <= last; pair++) begin
      if (tlast_cycle[pair] - tlast_cycle[pair - 1] > longest) begin
        longest = tlast_cycle[pair] - tlast_cycle[pair - 1];
      end
    end
    return longest;
  endfunction

  task automatic show_intervals();
    string text;
    text = "";
    for (int pair = 1; pair < row_total[0] && pair < MAX_ROWS; pair++) begin
      text = {text, $sformatf(" %0d", tlast_cycle[pair] - tlast_cycle[pair - 1])};
    end
    $display("cycles between row pairs:%s", text);
  endtask

  // These scenes meet the scene condition, so the row-pair rate must hold
  task automatic check_row_rate(input string scene, input int cycles);
    if (cycles > ROW_PAIR_CYCLES) begin
      fail($sformatf("%s: %0d cycles between row pairs, above %0d", scene, cycles, ROW_PAIR_CYCLES));
    end
  endtask

  task automatic pulse_core_reset(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input real width);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void map_rows(input int side);
    int          state;
    int          in_row;
    int          row;
    logic [35:0] word;

    // state 0 waits for tuser, 1 is inside rows, 2 discards after a late tlast
    state  = 0;
    in_row = 0;
    row    = 0;
    for (int index = 0; index < beat_count[side]; index++) begin
      word                    = beat_word(side, index);
      beat_row[side][index]   = row;
      gate_frame[side][index] = -1;

      if (state == 0 && !word[33]) begin
        continue;
      end
      if (state == 2) begin
        if (word[32]) begin
          state = 1;
        end
        beat_row[side][index] = row - 1;
        continue;
      end
      state = 1;

      if (in_row == 0 && row < MAX_ROWS) begin
        row_start[side][row] = index;
      end
      in_row++;
      if (word[32] || in_row == ROW_BEATS) begin
        state  = word[32] ? 1 : 2;
        in_row = 0;
        row++;
      end
    end
    row_total[side] = row;
  endfunction

  task automatic load_case();
    string names [5];
    names = '{"left.hex", "right.hex", "frames.hex", "points.hex", "counts.hex"};
    case_folder = {"tests/cases/", test_name, "/"};
    foreach (names[index]) begin
      if (!file_present({case_folder, names[index]})) begin
        fail({"missing case file ", case_folder, names[index]});
      end
    end
    if (error_count != 0) begin
      return;
    end

    $readmemh({case_folder, "counts.hex"}, count_mem);
    beat_count[0] = count_mem[0];
    beat_count[1] = count_mem[1];
    frame_count   = count_mem[2];
    point_count   = count_mem[3];
    if (beat_count[0] > MAX_BEATS || beat_count[1] > MAX_BEATS || frame_count > MAX_FRAMES ||
        point_count > MAX_POINTS || frame_count == 0 || point_count == 0) begin
      fail($sformatf("case %s exceeds the bench sizes", test_name));
      return;
    end

    $readmemh({case_folder, "left.hex"},   left_mem,  0, beat_count[0] - 1);
    $readmemh({case_folder, "right.hex"},  right_mem, 0, beat_count[1] - 1);
    $readmemh({case_folder, "points.hex"}, point_mem, 0, point_count - 1);
    $readmemh({case_folder, "frames.hex"}, frame_mem, 0, 4 * frame_count - 1);

    frame_first_row[0] = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_fb[frame]            = frame_mem[4 * frame];
      frame_threshold[frame]     = frame_mem[4 * frame + 1];
      frame_range[frame]         = frame_mem[4 * frame + 2];
      frame_rows[frame]          = frame_mem[4 * frame + 3];
      frame_first_row[frame + 1] = frame_first_row[frame] + frame_rows[frame];
    end

    map_rows(0);
    map_rows(1);
    if (row_total[0] != frame_first_row[frame_count] || row_total[1] != frame_first_row[frame_count] ||
        row_total[0] > MAX_ROWS || point_count != ROW_BEATS * row_total[0]) begin
      fail($sformatf("case %s: %0d and %0d rows, frames list %0d row pairs, %0d point beats",
                     test_name, row_total[0], row_total[1], frame_first_row[frame_count], point_count));
      return;
    end

    for (int frame = 0; frame < frame_count; frame++) begin
      gate_frame[0][row_start[0][frame_first_row[frame]]] = frame;
      gate_frame[1][row_start[1][frame_first_row[frame]]] = frame;
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    check_window_depth();
    run_frames(0);
    complete_run();
    $display("FIGURE row_cycles %0d", longest_interval(3, row_total[0] - 1));
    check_row_rate("workload", longest_interval(3, row_total[0] - 1));
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    gap_percent[0]     = 35;
    gap_percent[1]     = 20;
    sink_ready_percent = 55;
    fork
      run_frames(0);
      begin
        // long output stalls fill every stage
        wait (expect_index >= 300);
        sink_stall = 1'b1;
        repeat (3000) @(posedge clk);
        sink_stall = 1'b0;
        wait (expect_index >= 5 * ROW_BEATS + 100);
        sink_stall = 1'b1;
        repeat (1500) @(posedge clk);
        sink_stall = 1'b0;
      end
    join
    complete_run();
  endtask

  // ==========================================================================
  // Run: invalid
  // ==========================================================================

  task automatic run_invalid();
    run_frames(0);
    complete_run();
    show_intervals();
    $display("FIGURE invalid_row_cycles %0d",
             longest_interval(INVALID_REGION_FIRST, INVALID_REGION_LAST));
    check_row_rate("invalid region", longest_interval(INVALID_REGION_FIRST, INVALID_REGION_LAST));
  endtask

  // ==========================================================================
  // Run: disparity
  // ==========================================================================

  task automatic run_disparity();
    run_frames(0);
    complete_run();
    show_intervals();
    $display("FIGURE plate_row_cycles %0d", longest_interval(PLATE_FIRST, PLATE_LAST));
    check_row_rate("flat plate", longest_interval(PLATE_FIRST, PLATE_LAST));
  endtask

  // ==========================================================================
  // Run: depth
  // ==========================================================================

  task automatic run_depth();
    gap_percent[0] = 5;
    gap_percent[1] = 5;
    run_frames(0);
    complete_run();
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  // Each register is written once in each of the last three row slots.
  task automatic write_set_register(input int register, input int frame);
    case (register)
      0:       apb_write(ADDR_FB,         frame_fb[frame]);
      1:       apb_write(ADDR_THRESHOLD,  frame_threshold[frame]);
      default: apb_write(ADDR_DISP_RANGE, frame_range[frame]);
    endcase
  endtask

  task automatic run_config();
    int next_first;

    configure(0);
    frame_released[0] = 1'b1;

    for (int frame = 0; frame + 1 < frame_count; frame++) begin
      next_first = frame_first_row[frame + 1];
      if (frame_rows[frame] < 4) begin
        fail("config frames need at least four row pairs");
      end
      for (int slot = 0; slot < 3; slot++) begin
        wait_source_at(0, next_first - 3 + slot, 64);
        if (source_row[0] != next_first - 3 + slot) begin
          fail($sformatf("row slot %0d missed, source at row %0d", next_first - 3 + slot, source_row[0]));
        end
        write_set_register((frame + slot) % 3, frame + 1);
        apb_write(ADDR_CTRL, 32'h1);
      end
      wait_send_done();
      release_sides_apart(frame + 1);
    end
    complete_run();
  endtask

  // A frame's first row pair takes the set held when the first of its two
  // first beats is accepted. Its first beats therefore come one stream at a
  // time: the left one (the right one in odd frames) alone, then a set that
  // differs from the frame's in every register is sent until
  // STATUS.SEND_PENDING falls, and only then the other stream's first beat.
  // No frame of the case has that set, so a design that takes it at the
  // second first beat gives wrong points for the whole frame. The slot
  // writes before the next frame overwrite all three registers again.
  task automatic release_sides_apart(input int frame);
    int first_side;
    int other_side;
    int decoy;
    int row;

    first_side = frame % 2;
    other_side = 1 - first_side;
    decoy      = (frame + 1) % frame_count;
    row        = frame_first_row[frame];
    if (frame_fb[decoy] == frame_fb[frame] || frame_threshold[decoy] == frame_threshold[frame] ||
        frame_range[decoy] == frame_range[frame]) begin
      fail($sformatf("config: the set of frame %0d does not differ from frame %0d's in every register",
                     decoy, frame));
    end

    side_released[first_side][frame] = 1'b1;
    wait (source_index[first_side] > row_start[first_side][row]);
    write_frame_set(decoy);
    apb_write(ADDR_CTRL, 32'h1);
    wait_send_done();
    if (source_index[other_side] > row_start[other_side][row]) begin
      fail($sformatf("config: stream %0d took the first beat of frame %0d before the second set was sent",
                     other_side, frame));
    end
    $display("config: frame %0d first beat on stream %0d alone, set of frame %0d sent before stream %0d",
             frame, first_side, decoy, other_side);
    frame_released[frame] = 1'b1;
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  task automatic run_reset_core();
    logic [31:0] data;
    longint      release_cycle;
    longint      ready_cycle;
    realtime     core_ready_seen;
    realtime     ready_rise;
    int          restart_row;

    configure(0);
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_released[frame] = 1'b1;
    end

    // mid-traffic, halfway through the first row pair out
    restart_row = frame_first_row[1] - 1;
    wait (expect_index >= ROW_BEATS / 2);
    if (source_row[0] >= restart_row || source_row[1] >= restart_row) begin
      fail($sformatf("core reset too late, sources at rows %0d and %0d", source_row[0], source_row[1]));
    end
    @(posedge clk);
    #(1.3);
    $display("core reset at point beat %0d, left beat %0d, right beat %0d",
             expect_index, source_index[0], source_index[1]);
    rst_n = 1'b0;
    expect_index = ROW_BEATS * frame_first_row[1];
    #(RESET_MIN_NS);

    // sources restart mid-row, two beats apart
    jump_index[0]   = row_start[0][restart_row] + 150;
    jump_index[1]   = row_start[1][restart_row] + 148;
    jump_request[0] = 1'b1;
    jump_request[1] = 1'b1;
    rst_n           = 1'b1;
    release_cycle   = cycle_count;

    fork
      begin
        // APB access in the first pclk cycle after the core leaves reset
        repeat (3) @(posedge clk);
        apb_read(ADDR_STATUS, data);
        core_ready_seen = 0;
        repeat (SEND_POLLS) begin
          apb_read(ADDR_STATUS, data);
          if (data[1]) begin
            core_ready_seen = apb_done_at;
            break;
          end
        end
        if (core_ready_seen == 0) begin
          fail("STATUS.CORE_READY never rose after the core reset");
        end
        repeat (8) @(posedge pclk);
        apb_expect(ADDR_ROW_COUNT, 32'h0, "ROW_COUNT after core reset");
      end
      begin
        wait (s_left_tready || s_right_tready);
        ready_rise  = $realtime;
        ready_cycle = cycle_count;
      end
    join

    $display("stream ready %0d clk cycles after the core reset pin rose", ready_cycle - release_cycle);
    if (ready_rise < core_ready_seen - 8 * PCLK_PERIOD) begin
      fail($sformatf("stream ready at %0.1f ns, long before the set was seen at %0.1f ns",
                     ready_rise, core_ready_seen));
    end
    if (expect_index != ROW_BEATS * frame_first_row[1]) begin
      fail("point beats were sent before the restart frame");
    end

    complete_run();
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_ROW_COUNT, frame_first_row[frame_count] - frame_first_row[1], "ROW_COUNT");
`ifdef HOWLITE_CROSSING_CHECK
    check_row_count_crossing(frame_first_row[frame_count] - frame_first_row[1]);
`endif
  endtask

  // ==========================================================================
  // Run: reset_apb
  // ==========================================================================

  task automatic run_reset_apb();
    logic [31:0] data;
    realtime     release_time;

    configure(0);
    frame_released[0] = 1'b1;

    // APB reset alone, in the middle of the first row pair out
    wait (expect_index >= ROW_BEATS / 2 - 50);
    @(posedge pclk);
    #(4.1);
    fork
      begin
        presetn = 1'b0;
        #(RESET_MIN_NS);
        presetn      = 1'b1;
        release_time = $realtime;
      end
      begin
        // a read offered during the reset completes only after it
        #(RESET_MIN_NS / 2.0);
        apb_read(ADDR_ID, data);
        if (apb_done_at < release_time + PCLK_PERIOD) begin
          fail("APB read completed during the APB reset");
        end
        if (data !== ID_VALUE) begin
          fail($sformatf("ID read across the APB reset gives %08h", data));
        end
      end
    join

    // access in the first pclk cycle after release
    wait (presetn);
    apb_read(ADDR_FB, data);
    if (data !== FB_RESET) begin
      fail($sformatf("FB reads %08h after the APB reset", data));
    end
    expect_reset_values();
    check_window_depth();

    // the reset-value set reaches the core for frame 1
    wait_send_done();
    frame_released[1] = 1'b1;
    wait_frame_taken(1);
    configure(2);
    frame_released[2] = 1'b1;
    complete_run();
  endtask

  // ==========================================================================
  // Run: reset_both
  // ==========================================================================

  bit random_apb_stop;

  task automatic random_apb_activity();
    logic [31:0] data;
    int          choice;
    while (!random_apb_stop) begin
      choice = $urandom_range(9);
      case (choice)
        0, 1:    apb_write(ADDR_FB,         $urandom());
        2:       apb_write(ADDR_THRESHOLD,  $urandom(), 4'($urandom_range(15)));
        3:       apb_write(ADDR_DISP_RANGE, $urandom());
        4, 5:    apb_write(ADDR_CTRL, 32'h1);
        6:       apb_read(ADDR_STATUS, data);
        7:       apb_read(ADDR_ROW_COUNT, data);
        default: repeat ($urandom_range(40)) @(posedge pclk);
      endcase
    end
    if ($urandom_range(1) == 1) begin
      apb_write(ADDR_CTRL, 32'h1);
    end
  endtask

  // one configuration transfer with a reset stepped across it
  task automatic reset_in_transfer(input bit core, input int offset);
    apb_write(ADDR_CTRL, 32'h1);
    if (core) begin
      repeat (offset) @(posedge clk);
      #(0.9);
      pulse_core_reset(RESET_MIN_NS);
    end else begin
      repeat (offset) @(posedge pclk);
      #(2.3);
      pulse_apb_reset(RESET_MIN_NS);
    end

    wait (!core_in_reset && !apb_in_reset);
    wait_send_done();
    wait_core_ready();
    if (!core) begin
      expect_reset_values();
    end
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    realtime     sent_at;
    realtime     transfer_ns;
    int          clk_steps;
    int          pclk_steps;

    // random start state: traffic with gaps and random register activity
    gap_percent[0]     = 20;
    gap_percent[1]     = 25;
    sink_ready_percent = 70;
    compare_on         = 1'b0;
    configure(0);
    frame_released[0] = 1'b1;
    random_apb_stop   = 1'b0;
    fork
      random_apb_activity();
      begin
        repeat (1500 + $urandom_range(3000)) @(posedge clk);
        random_apb_stop = 1'b1;
      end
    join
    #(0.1 + $urandom_range(9000) / 1000.0);

    // both resets together at minimum length
    rst_n        = 1'b0;
    presetn      = 1'b0;
    expect_index = ROW_BEATS * frame_first_row[1];
    compare_on   = 1'b1;
    #(RESET_MIN_NS);
    jump_index[0]   = row_start[0][frame_first_row[1]];
    jump_index[1]   = row_start[1][frame_first_row[1]];
    jump_request[0] = 1'b1;
    jump_request[1] = 1'b1;
    rst_n           = 1'b1;
    presetn         = 1'b1;
    $display("both resets after %0d random point beats", points_ignored);

    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      fail($sformatf("ID reads %08h in the first cycle after both resets", data));
    end
    expect_reset_values();
    wait_send_done();
    wait_core_ready();

    // length of one transfer, from the SEND write to SEND_PENDING low
    apb_write(ADDR_CTRL, 32'h1);
    sent_at = apb_done_at;
    wait_send_done();
    transfer_ns = apb_done_at - sent_at;
    pclk_steps  = int'(transfer_ns / PCLK_PERIOD) + 6;
    clk_steps   = int'(transfer_ns / clk_period) + 14;
    $display("configuration transfer %0.1f ns, stepping %0d pclk and %0d clk offsets",
             transfer_ns, pclk_steps, clk_steps);

    for (int offset = 0; offset <= pclk_steps; offset++) begin
      reset_in_transfer(1'b0, offset);
    end
    for (int offset = 0; offset <= clk_steps; offset++) begin
      reset_in_transfer(1'b1, offset);
    end

    // full frame after the stepped resets
    gap_percent[0]     = 10;
    gap_percent[1]     = 10;
    sink_ready_percent = 90;
    configure(1);
    frame_released[1] = 1'b1;
    wait_points(ROW_BEATS * frame_first_row[2]);

    // core released first while the APB reset holds back every set
    rst_n   = 1'b0;
    presetn = 1'b0;
    frame_released[2] = 1'b1;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    repeat (300) begin
      @(posedge clk);
      if (s_left_tready || s_right_tready) begin
        fail("stream ready while the core holds no set");
        break;
      end
    end
    presetn = 1'b1;
    wait_points(ROW_BEATS * frame_first_row[3]);

    // APB released first, registers written while the core is in reset
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    presetn = 1'b1;
    write_frame_set(3);
    apb_read(ADDR_STATUS, data);
    if (!data[0]) begin
      fail("SEND_PENDING low while the core is in reset");
    end
    rst_n = 1'b1;
    wait_send_done();
    frame_released[3] = 1'b1;
    complete_run();
  endtask

  // ==========================================================================
  // Run: apb
  // ==========================================================================

  task automatic check_strobes(input logic [11:0] address, input logic [31:0] fields,
                               input string name);
    logic [31:0] model;
    logic [31:0] data;
    logic [31:0] lanes;

    apb_write(address, 32'h0);
    model = 32'h0;
    apb_write(address, 32'hFFFF_FFFF);
    model = fields;
    apb_expect(address, model, {name, " all ones"});

    for (int strobe = 0; strobe < 16; strobe++) begin
      data = $urandom();
      apb_write(address, data, 4'(strobe));
      lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      model = ((model & ~lanes) | (data & lanes)) & fields;
      apb_expect(address, model, $sformatf("%s after strobe %04b", name, 4'(strobe)));
    end
  endtask

  task automatic check_unmapped(input logic [11:0] address);
    apb_transfer(1'b0, address, 32'h0, 4'h0);
    if (!apb_error || apb_data !== 32'h0) begin
      fail($sformatf("read of unmapped %03h: pslverr %0b, data %08h", address, apb_error, apb_data));
    end
    apb_transfer(1'b1, address, 32'hFFFF_FFFF, 4'hF);
    if (!apb_error) begin
      fail($sformatf("write to unmapped %03h without pslverr", address));
    end
  endtask

  task automatic check_read_only(input logic [11:0] address, input string name);
    logic [31:0] original;
    apb_read(address, original);
    apb_write(address, ~original);
    apb_write(address, 32'h0);
    apb_expect(address, original, {name, " after writes"});
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [8];

    // reset values and the reset-value set
    expect_reset_values();
    apb_expect(ADDR_ROW_COUNT, 32'h0, "ROW_COUNT");
    check_window_depth();
    wait_send_done();
    wait_core_ready();
    apb_expect(ADDR_STATUS, 32'h2, "STATUS with the reset-value set");

    // read-only registers and CTRL
    check_read_only(ADDR_ID,           "ID");
    check_read_only(ADDR_STATUS,       "STATUS");
    check_read_only(ADDR_ROW_COUNT,    "ROW_COUNT");
    check_read_only(ADDR_WINDOW_DEPTH, "WINDOW_DEPTH");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL,   32'h0, "CTRL");
    apb_expect(ADDR_STATUS, 32'h2, "STATUS after CTRL without SEND");

    // byte strobes and unlisted fields
    check_strobes(ADDR_FB,         FB_FIELDS,         "FB");
    check_strobes(ADDR_THRESHOLD,  THRESHOLD_FIELDS,  "THRESHOLD");
    check_strobes(ADDR_DISP_RANGE, DISP_RANGE_FIELDS, "DISP_RANGE");

    // unmapped addresses leave the map untouched
    write_frame_set(0);
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h100, 12'h80C, 12'hFFC, 12'h02F};
    foreach (unmapped[index]) begin
      check_unmapped(unmapped[index]);
    end
    expect_frame_set(0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");

    // paddr[1:0] are ignored
    apb_write(ADDR_FB | 12'h003, 32'h00AB_CDEF);
    apb_expect(ADDR_FB | 12'h001, 32'h00AB_CDEF, "FB through an unaligned address");
    apb_expect(ADDR_ID | 12'h002, ID_VALUE, "ID through an unaligned address");

    // frame 0, then ROW_COUNT
    configure(0);
    expect_frame_set(0);
    frame_released[0] = 1'b1;
    wait_points(ROW_BEATS * frame_first_row[1]);
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_ROW_COUNT, frame_first_row[1], "ROW_COUNT after frame 0");

    // a SEND during a transfer brings a second transfer with the later values
    apb_write(ADDR_FB, 32'h000F_0F0F);
    apb_write(ADDR_CTRL, 32'h1);
    write_frame_set(1);
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_STATUS, data);
    if (!data[0]) begin
      fail("SEND_PENDING low straight after SEND");
    end
    wait_send_done();
    frame_released[1] = 1'b1;

    // register writes without SEND never reach the core
    wait_frame_taken(1);
    apb_write(ADDR_FB,         32'h0000_0001);
    apb_write(ADDR_THRESHOLD,  32'h0000_0000);
    apb_write(ADDR_DISP_RANGE, 32'h0000_0000);
    frame_released[2] = 1'b1;

    complete_run();
    repeat (8) @(posedge pclk);
    apb_expect(ADDR_ROW_COUNT, frame_first_row[frame_count], "ROW_COUNT at the end");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL at the end");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  task automatic run_framing();
    gap_percent[0]     = 10;
    gap_percent[1]     = 15;
    sink_ready_percent = 85;
    run_frames(0);
    complete_run();
  endtask

  // ==========================================================================
  // Window head check
  // ==========================================================================

  // The window must never take a word while it holds words without a head
  // slot, and the first word of a pass must set the head. The check reads
  // the window controller inside the design, which the sign-off bench and
  // its netlist runs may not do, so only RTL builds that define
  // HOWLITE_WINDOW_CHECK compile it. A word taken at a pass start is dropped
  // by the clear of that edge and is not judged.
`ifdef HOWLITE_WINDOW_CHECK
`define HOWLITE_WINDOW dut.u_matcher.u_window_ctrl

  int window_captures;
  int window_first_words;

  initial begin
    window_captures    = 0;
    window_first_words = 0;
  end

  always @(posedge clk) begin
    if (rst_n && !`HOWLITE_WINDOW.clear && |`HOWLITE_WINDOW.slot_write) begin
      window_captures++;
      if (!(|`HOWLITE_WINDOW.head_slot)) begin
        if (|`HOWLITE_WINDOW.slot_used) begin
          fail($sformatf("window captures slots %b with no head slot, slots %b in use",
                         `HOWLITE_WINDOW.slot_write, `HOWLITE_WINDOW.slot_used));
        end else if (!(|`HOWLITE_WINDOW.next_head_slot)) begin
          fail($sformatf("first word of a pass in slots %b sets no head slot",
                         `HOWLITE_WINDOW.slot_write));
        end else begin
          window_first_words++;
        end
      end
    end
  end

  // A check that never saw a capture has judged nothing
  function automatic void report_window_check();
    $display("window captures %0d, first words of a pass %0d", window_captures, window_first_words);
    if (window_captures == 0 || window_first_words == 0) begin
      fail("window head check saw no capture or no first word of a pass");
    end
  endfunction

`undef HOWLITE_WINDOW
`endif

  // ==========================================================================
  // Row count crossing check
  // ==========================================================================

  // A core reset clears the Gray row count in one instant here, while in
  // silicon the first pclk edge after rst_n falls can take some of its bits
  // still set. Each trial loads a count into the core counter, resets the
  // core and forces stage1 of the row count synchronizer, for that one edge,
  // to the old Gray word with only its late bits kept, so those bits clear
  // one edge after the others. Half the trials also hold the core alive flag
  // in the status synchronizer over that edge, since it can lag alike.
  // Back-to-back ROW_COUNT reads from either pclk phase sample every edge
  // around the reset, and each must return the old count or 0. The forces
  // reach inside the design, so only RTL builds that define
  // HOWLITE_CROSSING_CHECK compile the check.
`ifdef HOWLITE_CROSSING_CHECK
`define HOWLITE_COUNTER     dut.u_point_out
`define HOWLITE_COUNT_SYNC  dut.u_config_cdc.u_row_count_sync
`define HOWLITE_STATUS_SYNC dut.u_config_cdc.u_status_sync

  localparam int CROSSING_READS = 10;
  localparam int LATE_PATTERNS  = 40;

  int          crossing_samples;
  int          crossing_alive_late;
  int          crossing_reads;
  int          crossing_wrong;
  logic [15:0] crossing_word;

  initial begin
    crossing_samples    = 0;
    crossing_alive_late = 0;
    crossing_reads      = 0;
    crossing_wrong      = 0;
    crossing_word       = '0;
  end

  // each bit late alone, each bit early alone, then stripes
  function automatic logic [15:0] late_pattern(input int index);
    if (index < 16) begin
      return 16'd1 << index;
    end
    if (index < 32) begin
      return ~(16'd1 << (index - 16));
    end
    case (index - 32)
      0:       return 16'h00FF;
      1:       return 16'hFF00;
      2:       return 16'h5555;
      3:       return 16'hAAAA;
      4:       return 16'h0F0F;
      5:       return 16'hF0F0;
      6:       return 16'h3333;
      default: return 16'hCCCC;
    endcase
  endfunction

  // The force starts just after the edge, so the second stage takes the
  // mixed word one edge later, as it would from a flop that sampled it.
  task automatic skew_first_edge(input logic [15:0] word, input bit alive_late);
    @(posedge pclk);
    #(0.1);
    crossing_word = word;
    force `HOWLITE_COUNT_SYNC.stage1 = crossing_word;
    if (alive_late) begin
      force `HOWLITE_STATUS_SYNC.stage1[1] = 1'b1;
    end
    @(negedge pclk);
    release `HOWLITE_COUNT_SYNC.stage1;
    if (alive_late) begin
      release `HOWLITE_STATUS_SYNC.stage1[1];
    end
  endtask

  task automatic crossing_trial(input logic [15:0] count, input logic [15:0] late_bits,
                                input bit alive_late, input int phase, input real lead);
    logic [15:0] gray;
    logic [15:0] sampled;
    logic [31:0] data;
    bit          old_seen;
    bit          zero_seen;

    gray    = count ^ (count >> 1);
    sampled = gray & late_bits;

    // count loaded once the core is out of reset
    wait (!core_in_reset);
    repeat (4) @(posedge clk);
    @(negedge clk);
    `HOWLITE_COUNTER.row_count      = count;
    `HOWLITE_COUNTER.row_count_gray = gray;
    repeat (8) @(posedge pclk);
    apb_read(ADDR_ROW_COUNT, data);
    if (data !== {16'd0, count}) begin
      fail($sformatf("ROW_COUNT reads %0d before a core reset, %0d loaded", data, count));
      return;
    end

    old_seen  = 1'b0;
    zero_seen = 1'b0;
    @(posedge pclk);
    fork
      begin
        // back-to-back reads
        repeat (phase) @(negedge pclk);
        for (int read = 0; read < CROSSING_READS; read++) begin
          @(negedge pclk);
          psel    = 1'b1;
          penable = 1'b0;
          pwrite  = 1'b0;
          paddr   = ADDR_ROW_COUNT;
          pwdata  = 32'h0;
          pstrb   = 4'h0;
          @(negedge pclk);
          penable = 1'b1;
          @(posedge pclk);
          data = prdata;
          crossing_reads++;
          if (!pready) begin
            fail("pready low in a ROW_COUNT read across a core reset");
          end
          if (data === {16'd0, count}) begin
            old_seen = 1'b1;
          end else if (data === 32'h0) begin
            zero_seen = 1'b1;
          end else begin
            crossing_wrong++;
            fail($sformatf("ROW_COUNT reads %0d across a core reset from %0d (Gray %04h sampled as %04h)",
                           data, count, gray, sampled));
          end
        end
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
      end
      begin
        // rst_n falls lead ns before the fifth edge
        repeat (4) @(posedge pclk);
        #(PCLK_PERIOD - lead);
        fork
          pulse_core_reset(RESET_MIN_NS);
          skew_first_edge(sampled, alive_late);
        join
      end
    join

    crossing_samples++;
    if (alive_late) begin
      crossing_alive_late++;
    end
    if (!old_seen || !zero_seen) begin
      fail($sformatf("ROW_COUNT reads around a core reset from %0d never gave both %0d and 0",
                     count, count));
    end
  endtask

  // The count the traffic left, then loaded counts with many Gray bits set
  // (170 is Gray 00FF, AAAA is Gray FFFF).
  task automatic check_row_count_crossing(input logic [15:0] traffic_count);
    logic [15:0] counts [4];
    real         leads  [5];
    logic [15:0] gray;
    logic [15:0] sampled;
    bit          tried  [logic [15:0]];
    int          trial;

    counts = '{traffic_count, 16'd170, 16'h6DB6, 16'hAAAA};
    leads  = '{0.3, 4.9, 10.2, 15.1, 19.7};
    trial  = 0;
    foreach (counts[index]) begin
      gray = counts[index] ^ (counts[index] >> 1);
      tried.delete();
      for (int pattern = 0; pattern < LATE_PATTERNS; pattern++) begin
        sampled = gray & late_pattern(pattern);
        if (sampled == 16'd0 || sampled == gray || tried.exists(sampled)) begin
          continue;
        end
        tried[sampled] = 1'b1;
        for (int alive_late = 0; alive_late < 2; alive_late++) begin
          for (int phase = 0; phase < 2; phase++) begin
            crossing_trial(counts[index], late_pattern(pattern), alive_late[0], phase,
                           leads[trial % 5]);
            trial++;
          end
        end
      end
    end

    $display("row count crossing forced samples %0d, alive flag late in %0d, ROW_COUNT reads %0d, wrong reads %0d",
             crossing_samples, crossing_alive_late, crossing_reads, crossing_wrong);
    if (crossing_samples == 0) begin
      fail("row count crossing check forced no sample");
    end
  endtask

`undef HOWLITE_COUNTER
`undef HOWLITE_COUNT_SYNC
`undef HOWLITE_STATUS_SYNC
`endif

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    error_count        = 0;
    finished           = 1'b0;
    checks_on          = 1'b0;
    cycle_count        = 0;
    core_release_edges = 0;
    apb_release_edges  = 0;
    sink_ready_percent = 100;
    sink_stall         = 1'b0;
    next_ready         = 1'b0;
    compare_on         = 1'b1;
    expect_index       = 0;
    points_ignored     = 0;
    points_compared    = 0;
    point_errors       = 0;
    point_held         = 1'b0;
    held_word          = '0;
    apb_data           = '0;
    apb_error          = 1'b0;
    apb_done_at        = 0;
    random_apb_stop    = 1'b0;
    beat_count[0]      = 0;
    beat_count[1]      = 0;
    frame_count        = 0;
    point_count        = 0;
    for (int side = 0; side < 2; side++) begin
      source_valid[side]   = 1'b0;
      source_word[side]    = '0;
      next_valid[side]     = 1'b0;
      next_word[side]      = '0;
      source_index[side]   = 0;
      source_row[side]     = 0;
      gap_percent[side]    = 0;
      jump_request[side]   = 1'b0;
      jump_index[side]     = 0;
      accepted_beats[side] = 0;
      row_total[side]      = 0;
    end
    foreach (frame_released[index]) begin
      frame_released[index]    = 1'b0;
      side_released[0][index] = 1'b0;
      side_released[1][index] = 1'b0;
    end
    foreach (tlast_cycle[index]) begin
      tlast_cycle[index] = 0;
    end

    // inputs idle, scan off
    rst_n          = 1'b1;
    presetn        = 1'b1;
    m_point_tready = 1'b0;
    paddr          = '0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    pwdata         = '0;
    pstrb          = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end else begin
      load_case();
    end
    if (error_count != 0) begin
      finish_bench();
    end else begin
      run_test();
    end
  end

  task automatic run_test();
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog after %0.0f ns, point beat %0d of %0d",
                       WATCHDOG_NS, expect_index, point_count));
        finish_bench();
      end
    join_none

    // both resets from the first instant; outputs are judged once they act
    #(0.5);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(50.0);
    checks_on = 1'b1;
    #(150.0);
    presetn = 1'b1;
    #(23.7);
    rst_n = 1'b1;

    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "invalid") begin
      run_invalid();
    end else if (test_name == "disparity") begin
      run_disparity();
    end else if (test_name == "depth") begin
      run_depth();
    end else if (test_name == "config") begin
      run_config();
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_apb") begin
      run_reset_apb();
    end else if (test_name == "reset_both") begin
      run_reset_both();
    end else if (test_name == "apb") begin
      run_apb();
    end else if (test_name == "framing") begin
      run_framing();
    end else begin
      fail({"unknown test ", test_name});
    end

    finish_bench();
  endtask

endmodule
