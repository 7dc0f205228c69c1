// ============================================================================
// window_head_bad.sv  Window head slot cleared for 40 cycles mid-pass
// ============================================================================

module window_head_fault;

  initial begin
    wait (howlite_tb.expect_index >= 64);
    @(negedge howlite_tb.clk);
    force howlite_tb.dut.u_matcher.u_window_ctrl.head_slot = '0;
    $display("FAULT head slot held at 0 from %0.3f ns", $realtime);
    repeat (40) @(negedge howlite_tb.clk);
    release howlite_tb.dut.u_matcher.u_window_ctrl.head_slot;
  end

endmodule

bind howlite_tb window_head_fault u_window_head_fault ();
