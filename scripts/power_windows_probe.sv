// ---------------------------------------------------------------------------
// power_windows_probe.sv    Times of the full-rate power windows
// ---------------------------------------------------------------------------

// Bound into the bench on the RTL. The capture window runs from the edge
// that takes the first capture word to one period after the edge that
// takes the last verdict of that region. A March window is one program,
// while the March controller is active, with its count of operations.
module power_windows_probe;

  realtime capture_from;
  realtime last_edge;
  realtime march_from;
  int      operations;
  int      words;
  bit      capture_started;
  bit      capture_done;
  bit      march_started;
  int      program_count;

  always @(posedge barbel_rfc_tb.clk_core) begin
    if (barbel_rfc_tb.cap_valid === 1'b1 && barbel_rfc_tb.cap_ready === 1'b1 && !capture_done) begin
      if (!capture_started)
        capture_from = $realtime;
      capture_started = 1;
      words++;
    end
    if (last_edge > 0.0 && barbel_rfc_tb.vd_valid === 1'b1 && barbel_rfc_tb.vd_last === 1'b1
        && capture_started && !capture_done) begin
      capture_done = 1;
      $display("WINDOW capture %0.3f %0.3f %0d", capture_from, 2.0 * $realtime - last_edge, words);
    end
    last_edge = $realtime;
  end

  always @(posedge barbel_rfc_tb.dut.u_mbist.active_q) begin
    march_started = 1;
    march_from = $realtime;
    operations = 0;
  end

  always @(posedge barbel_rfc_tb.clk_core) begin
    if (march_started && barbel_rfc_tb.dut.u_mbist.op_valid_q === 1'b1)
      operations++;
  end

  always @(negedge barbel_rfc_tb.dut.u_mbist.active_q) begin
    if (march_started) begin
      program_count++;
      $display("WINDOW march_%0d %0.3f %0.3f %0d", program_count, march_from, $realtime, operations);
      march_started = 0;
    end
  end

endmodule

bind barbel_rfc_tb power_windows_probe u_power_windows_probe ();
