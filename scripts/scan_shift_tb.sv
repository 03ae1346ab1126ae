// ---------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int HCLK_CHAIN = 15;
  localparam int PATTERN    = 96;
  localparam int MAX_LENGTH = 4096;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          cap_ready;
  wire          vd_ready;
  wire          vd_valid;
  wire  [8:0]   vd_addr;
  wire  [7:0]   vd_class;
  wire          vd_last;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  barbel_rfc dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .hclk          (hclk),
    .cap_valid     (1'b0),
    .cap_ready     (cap_ready),
    .cap_addr      (9'd0),
    .cap_fail      (544'd0),
    .vd_start      (1'b0),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // hclk runs slower than clk_core here, so that a flop on the wrong clock
  // breaks the sequence of its chain
  always #20.0 clk_core = ~clk_core;
  always #28.0 hclk = ~hclk;

  // ===========================================================================
  // Chain lengths and patterns
  // ===========================================================================

  logic [15:0] length [CHAINS];
  int          errors [CHAINS];
  int          arrival [CHAINS];
  bit          stimulus [CHAINS][MAX_LENGTH * 2 + PATTERN];
  int          shifts [2];

  // Each chain is flushed with zeros, then gets a 1 as marker followed by a
  // pseudo-random sequence of its own, then zeros again. The sequence never
  // repeats within the pattern, so a chain that is longer or shorter by any
  // number of flops fails.
  function automatic void make_patterns(int first, int last, int longest);
    for (int c = first; c <= last; c++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(c * 16'h1357);
      shifts[c == HCLK_CHAIN] = 2 * longest + PATTERN + 8;
      for (int n = 0; n < $size(stimulus, 2); n++)
        stimulus[c][n] = 1'b0;
      stimulus[c][longest + 4] = 1'b1;
      for (int n = 1; n < PATTERN; n++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stimulus[c][longest + 4 + n] = lfsr[0];
      end
    end
  endfunction

  // ===========================================================================
  // Shift
  // ===========================================================================

  task automatic shift_domain(bit on_hclk, int first, int last);
    int count = shifts[on_hclk];
    for (int n = 0; n < count; n++) begin
      if (on_hclk)
        @(negedge hclk);
      else
        @(negedge clk_core);

      // after n edges a chain of length L shows the bit driven before edge n - L
      for (int c = first; c <= last; c++) begin
        int source = n - int'(length[c]);
        if (source < 0)
          continue;
        if (arrival[c] < 0 && scan_out[c] === 1'b1)
          arrival[c] = n;
        if (scan_out[c] !== stimulus[c][source]) begin
          errors[c]++;
          if (errors[c] <= 4)
            $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", c, n, scan_out[c],
                     stimulus[c][source]);
        end
      end

      for (int c = first; c <= last; c++)
        scan_in[c] = stimulus[c][n];
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    automatic string lengths_file;
    automatic int core_longest = 0;
    automatic int failed = 0;

    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "scan: no +lengths=FILE given");
    for (int c = 0; c < CHAINS; c++)
      length[c] = 'x;
    $readmemh(lengths_file, length);
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(length[c]) || length[c] == 0 || length[c] >= MAX_LENGTH)
        $fatal(1, "scan: no usable length for chain %0d in %s", c, lengths_file);
      if (c != HCLK_CHAIN && length[c] > core_longest)
        core_longest = length[c];
      errors[c] = 0;
      arrival[c] = -1;
    end
    make_patterns(0, HCLK_CHAIN - 1, core_longest);
    make_patterns(HCLK_CHAIN, HCLK_CHAIN, length[HCLK_CHAIN]);

    fork
      shift_domain(1'b0, 0, HCLK_CHAIN - 1);
      shift_domain(1'b1, HCLK_CHAIN, HCLK_CHAIN);
    join

    // the marker leaves a chain of length L exactly L shifts after it entered
    for (int c = 0; c < CHAINS; c++) begin
      automatic int entered = (c == HCLK_CHAIN ? int'(length[c]) : core_longest) + 4;
      automatic int measured = arrival[c] < 0 ? -1 : arrival[c] - entered;
      if (measured != int'(length[c]))
        errors[c]++;
      $display("scan: chain %2d on %s length %4d, marker after %s shifts, %0d errors", c,
               c == HCLK_CHAIN ? "hclk    " : "clk_core", length[c],
               measured < 0 ? "  no" : $sformatf("%4d", measured), errors[c]);
      if (errors[c] != 0)
        failed++;
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d of %0d chains)", failed, CHAINS);
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(1ms);
    $error("scan: watchdog expired");
    $finish;
  end

endmodule
