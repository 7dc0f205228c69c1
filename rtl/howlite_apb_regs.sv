// ============================================================================
// howlite_apb_regs.sv  APB4 register map
// ============================================================================

module howlite_apb_regs #(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic        pclk,
  input  logic        prst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]  pstrb,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,

  output logic        send,
  output logic [23:0] fb,
  output logic [15:0] threshold,
  output logic [9:0]  disp_min,
  output logic [9:0]  disp_max,
  input  logic        send_pending,
  input  logic        core_ready,
  input  logic [15:0] row_count
);

  localparam logic [31:0] ID_VALUE = 32'h484C5031;

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_FB           = 10'h003;
  localparam logic [9:0] ADDR_THRESHOLD    = 10'h004;
  localparam logic [9:0] ADDR_DISP_RANGE   = 10'h005;
  localparam logic [9:0] ADDR_ROW_COUNT    = 10'h006;
  localparam logic [9:0] ADDR_WINDOW_DEPTH = 10'h007;

  localparam logic [23:0] FB_RESET        = 24'h100000;
  localparam logic [15:0] THRESHOLD_RESET = 16'h0020;
  localparam logic [9:0]  DISP_MIN_RESET  = 10'd1;
  localparam logic [9:0]  DISP_MAX_RESET  = 10'd255;

  logic [9:0] word_addr;
  logic       mapped;
  logic       write_access;

  assign word_addr    = paddr[11:2];
  assign mapped       = (word_addr <= ADDR_WINDOW_DEPTH);
  assign write_access = psel && penable && pwrite;

  // No wait states outside reset
  assign pready = prst_n;

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      fb        <= FB_RESET;
      threshold <= THRESHOLD_RESET;
      disp_min  <= DISP_MIN_RESET;
      disp_max  <= DISP_MAX_RESET;
    end else if (write_access) begin
      case (word_addr)
        ADDR_FB: begin
          if (pstrb[0]) fb[7:0]   <= pwdata[7:0];
          if (pstrb[1]) fb[15:8]  <= pwdata[15:8];
          if (pstrb[2]) fb[23:16] <= pwdata[23:16];
        end
        ADDR_THRESHOLD: begin
          if (pstrb[0]) threshold[7:0]  <= pwdata[7:0];
          if (pstrb[1]) threshold[15:8] <= pwdata[15:8];
        end
        ADDR_DISP_RANGE: begin
          if (pstrb[0]) disp_min[7:0] <= pwdata[7:0];
          if (pstrb[1]) disp_min[9:8] <= pwdata[9:8];
          if (pstrb[2]) disp_max[7:0] <= pwdata[23:16];
          if (pstrb[3]) disp_max[9:8] <= pwdata[25:24];
        end
        default: ;
      endcase
    end
  end

  // CTRL is write-only, so the strobes do not apply to SEND
  assign send = write_access && (word_addr == ADDR_CTRL) && pwdata[0];

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    case (word_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_STATUS:       read_value = {30'd0, core_ready, send_pending};
      ADDR_FB:           read_value = {8'd0, fb};
      ADDR_THRESHOLD:    read_value = {16'd0, threshold};
      ADDR_DISP_RANGE:   read_value = {6'd0, disp_max, 6'd0, disp_min};
      ADDR_ROW_COUNT:    read_value = {16'd0, row_count};
      ADDR_WINDOW_DEPTH: read_value = {24'd0, 8'(WINDOW_DEPTH)};
      default:           read_value = 32'd0;
    endcase
  end

  // prdata and pslverr have no reset and also load while the APB side is in
  // reset. An access phase in the first cycle after reset then returns the
  // reset values rather than a stale word.
  always_ff @(posedge pclk) begin
    if (psel) begin
      prdata <= read_value;
    end
    pslverr <= psel && !mapped;
  end

endmodule
