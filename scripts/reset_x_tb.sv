// ---------------------------------------------------------------------------
// reset_x_tb.sv    Control outputs known after reset
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef RESET_X_ADDR_BITS
`define RESET_X_ADDR_BITS 9
`endif

module reset_x_tb;

  localparam int  ADDR_BITS  = `RESET_X_ADDR_BITS;
  localparam int  LOCATIONS  = 1 << ADDR_BITS;
  localparam real CORE_HALF  = 4.35;
  localparam real HCLK_HALF  = 10.0;
  localparam real HCLK_PHASE = 3.217;

  // ===========================================================================
  // Design with every input at a known value
  // ===========================================================================

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic         vd_start = 1'b0;
  wire          cap_ready;
  wire          vd_ready;
  wire          vd_valid;
  wire  [ADDR_BITS-1:0] vd_addr;
  wire  [7:0]   vd_class;
  wire          vd_last;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [15:0]  scan_out;

  barbel_rfc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .cap_valid     (1'b0),
    .cap_ready     (cap_ready),
    .cap_addr      ({ADDR_BITS{1'b0}}),
    .cap_fail      (544'd0),
    .vd_start      (vd_start),
    .vd_ready      (vd_ready),
    .vd_valid      (vd_valid),
    .vd_addr       (vd_addr),
    .vd_class      (vd_class),
    .vd_last       (vd_last),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  bit core_armed = 0;
  bit ahb_armed = 0;
  int unknowns = 0;
  int core_samples = 0;
  int ahb_samples = 0;
  int verdicts = 0;
  int lasts = 0;

  function automatic void unknown(string name, string value);
    unknowns++;
    if (unknowns <= 10)
      $display("reset-x: %s is %s at %0.1f ns", name, value, $realtime);
  endfunction

  // registered outputs are read half a period after their edge
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(cap_ready))
        unknown("cap_ready", $sformatf("%b", cap_ready));
      if ($isunknown(vd_ready))
        unknown("vd_ready", $sformatf("%b", vd_ready));
      if ($isunknown(vd_valid))
        unknown("vd_valid", $sformatf("%b", vd_valid));
      if ($isunknown(vd_last))
        unknown("vd_last", $sformatf("%b", vd_last));
      if (vd_valid === 1'b1) begin
        verdicts++;
        if ($isunknown(vd_class))
          unknown("vd_class", $sformatf("%b", vd_class));
        if ($isunknown(vd_addr))
          unknown("vd_addr", $sformatf("%b", vd_addr));
      end
      if (vd_last === 1'b1)
        lasts++;
    end
  end

  always @(negedge hclk) begin
    if (ahb_armed) begin
      ahb_samples++;
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_ready(int cycles, string after);
    for (int n = 0; n < cycles && vd_ready !== 1'b1; n++)
      @(negedge clk_core);
    if (vd_ready !== 1'b1) begin
      unknowns++;
      $display("reset-x: vd_ready not high %0d cycles after %s", cycles, after);
    end
  endtask

  initial begin
    // both resets fall at 1 ns, so that the flops see an edge
    #1;
    rst_core_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (4)
      @(posedge clk_core);
    core_armed = 1;
    repeat (2)
      @(posedge hclk);
    ahb_armed = 1;

    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;

    // the clear after reset, then one classification of the cleared bitmap
    wait_ready(LOCATIONS + 188, "both resets");
    @(negedge clk_core);
    vd_start = 1'b1;
    @(negedge clk_core);
    vd_start = 1'b0;
    repeat (LOCATIONS + 28)
      @(negedge clk_core);

    // each reset alone
    @(posedge hclk);
    #1;
    ahb_hresetn = 1'b0;
    repeat (2)
      @(posedge hclk);
    #1;
    ahb_hresetn = 1'b1;
    repeat (20)
      @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4)
      @(negedge clk_core);
    rst_core_n = 1'b1;
    wait_ready(LOCATIONS + 188, "the core reset alone");
    repeat (20)
      @(negedge clk_core);

    $display("reset-x: %0d clk_core and %0d hclk samples, %0d verdicts, %0d last", core_samples,
             ahb_samples, verdicts, lasts);
    if (verdicts != LOCATIONS || lasts != 1) begin
      unknowns++;
      $display("reset-x: expected %0d verdicts and one last, so vd_class and vd_addr are not checked", LOCATIONS);
    end
    if (unknowns == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d findings)", unknowns);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100us);
    $error("reset-x: watchdog expired");
    $finish;
  end

endmodule
