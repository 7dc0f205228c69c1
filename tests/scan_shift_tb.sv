// ============================================================================
// scan_shift_tb.sv  Scan shift of every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  MAX_CYCLES = 1 << 18;
  localparam real PERIOD     = 40.0;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  wire         s_left_tready;
  wire         s_right_tready;
  wire  [95:0] m_point_tdata;
  wire         m_point_tvalid;
  wire         m_point_tlast;
  wire         m_point_tuser;
  wire         pready;
  wire  [31:0] prdata;
  wire         pslverr;

  logic [7:0]  stimulus [0:MAX_CYCLES-1];
  int          cycles;
  int          observed_file;
  string       stimulus_path;
  string       observed_path;

  // functional inputs held low
  howlite u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .s_left_tdata   (32'd0),
    .s_left_tvalid  (1'b0),
    .s_left_tready  (s_left_tready),
    .s_left_tlast   (1'b0),
    .s_left_tuser   (1'b0),
    .s_right_tdata  (32'd0),
    .s_right_tvalid (1'b0),
    .s_right_tready (s_right_tready),
    .s_right_tlast  (1'b0),
    .s_right_tuser  (1'b0),
    .m_point_tdata  (m_point_tdata),
    .m_point_tvalid (m_point_tvalid),
    .m_point_tready (1'b0),
    .m_point_tlast  (m_point_tlast),
    .m_point_tuser  (m_point_tuser),
    .paddr          (12'd0),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .pwdata         (32'd0),
    .pstrb          (4'd0),
    .pready         (pready),
    .prdata         (prdata),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SIM ERROR bad or missing +cycles");
      $finish;
    end
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("observed=%s", observed_path)) begin
      $display("SIM ERROR missing +stimulus or +observed");
      $finish;
    end
    $readmemb(stimulus_path, stimulus, 0, cycles - 1);
    observed_file = $fopen(observed_path, "w");
    if (observed_file == 0) begin
      $display("SIM ERROR cannot write %s", observed_path);
      $finish;
    end

    // shift mode, resets held inactive
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 8'd0;
    #(PERIOD);

    // Sample before the new bit is applied, so that cycle c shows the bit
    // applied in cycle c - length of each chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(observed_file, "%b", scan_out);
      #1;
      scan_in = stimulus[cycle];
      #(PERIOD / 4 - 1);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk  = 1'b0;
      pclk = 1'b0;
      #(PERIOD / 4);
    end

    $fclose(observed_file);
    $display("SIM DONE %0d cycles", cycles);
    $finish;
  end

endmodule
