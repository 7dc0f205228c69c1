// ============================================================================
// row_count_reset_bad.sv  Config crossing without the alive mask on ROW_COUNT
// ============================================================================

module howlite_config_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        test_mode,

  input  logic        send,
  input  logic [23:0] apb_fb,
  input  logic [15:0] apb_threshold,
  input  logic [9:0]  apb_disp_min,
  input  logic [9:0]  apb_disp_max,
  output logic        send_pending,
  output logic        core_ready,
  output logic [15:0] row_count,

  input  logic        capture_hold,
  output logic [23:0] core_fb,
  output logic [15:0] core_threshold,
  output logic [9:0]  core_disp_min,
  output logic [9:0]  core_disp_max,
  output logic        has_set,
  input  logic [15:0] row_count_gray
);

  logic        request;
  logic        acknowledge;
  logic        core_alive;
  logic [59:0] send_buffer;

  // ==========================================================================
  // APB side
  // ==========================================================================

  logic        request_start;
  logic        pending;
  logic        acknowledge_seen;
  logic        core_alive_seen;
  logic        send_clk;
  logic [15:0] row_count_seen;

  howlite_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({acknowledge, core_alive, has_set}),
    .q     ({acknowledge_seen, core_alive_seen, core_ready})
  );

  assign request_start = pending && !request && !acknowledge_seen && core_alive_seen;
  assign send_pending  = pending || request;

  // Pending resets to 1 to send the reset values after an APB reset
  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      if (send || !core_alive_seen) begin
        pending <= 1'b1;
      end else if (request_start) begin
        pending <= 1'b0;
      end

      if (request_start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // The send buffer has no reset. A reset during a transfer then never
  // changes the word that the core may be capturing.
  howlite_clock_gate u_send_gate (
    .clk       (pclk),
    .enable    (request_start),
    .test_mode (test_mode),
    .gated_clk (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_buffer <= {apb_fb, apb_threshold, apb_disp_min, apb_disp_max};
  end

  // Row count in Gray code
  howlite_sync #(
    .WIDTH (16)
  ) u_row_count_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (row_count_gray),
    .q     (row_count_seen)
  );

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      row_count[position] = ^(row_count_seen >> position);
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic capture;
  logic capture_clk;

  howlite_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // A capture waits while a row's first beat is held in the input stage. The
  // row pair then keeps the set that was held when the beat was taken.
  assign capture = request_seen && !acknowledge && !capture_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive  <= 1'b0;
      acknowledge <= 1'b0;
      has_set     <= 1'b0;
    end else begin
      core_alive <= 1'b1;

      if (capture) begin
        acknowledge <= 1'b1;
        has_set     <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  howlite_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    {core_fb, core_threshold, core_disp_min, core_disp_max} <= send_buffer;
  end

endmodule
