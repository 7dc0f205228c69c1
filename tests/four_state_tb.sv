// ============================================================================
// four_state_tb.sv  Control outputs known after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic        clk;
  logic        pclk;
  logic        rst_n;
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
  integer      errors;

  howlite dut (.*);

  // clocks
  initial begin
    clk = 1'b0;
    forever #3.7035 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #10.0 pclk = ~pclk;
  end

  // every input known, resets held, then released
  initial begin
    errors         = 0;
    rst_n          = 1'b0;
    presetn        = 1'b0;
    s_left_tdata   = 32'd0;
    s_left_tvalid  = 1'b0;
    s_left_tlast   = 1'b0;
    s_left_tuser   = 1'b0;
    s_right_tdata  = 32'd0;
    s_right_tvalid = 1'b0;
    s_right_tlast  = 1'b0;
    s_right_tuser  = 1'b0;
    m_point_tready = 1'b1;
    paddr          = 12'd0;
    psel           = 1'b0;
    penable        = 1'b0;
    pwrite         = 1'b0;
    pwdata         = 32'd0;
    pstrb          = 4'd0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = 8'd0;

    #200;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // control outputs in reset and after release
    repeat (200) begin
      @(negedge clk);
      check_known();
    end

    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d unknown control outputs", errors);
    end
    $finish;
  end

  task automatic check_known();
    if ((^{s_left_tready, s_right_tready, m_point_tvalid, pready, pslverr}) === 1'bx) begin
      errors = errors + 1;
      $display("unknown at %0t: s_left_tready=%b s_right_tready=%b m_point_tvalid=%b pready=%b pslverr=%b",
               $time, s_left_tready, s_right_tready, m_point_tvalid, pready, pslverr);
    end
    if (m_point_tvalid === 1'b1 && (^{m_point_tlast, m_point_tuser}) === 1'bx) begin
      errors = errors + 1;
      $display("unknown point flags at %0t", $time);
    end
  endtask

endmodule
