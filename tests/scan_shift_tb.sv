// ---------------------------------------------------------------------------
// scan_shift_tb.sv : random shift through all eight scan chains
// ---------------------------------------------------------------------------

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real HALF_PERIOD = 20.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        core_clk    = 1'b0;
  logic        s_axis_aclk = 1'b0;
  logic        scan_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic [7:0]  scan_in     = '0;
  logic [7:0]  scan_out;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;

  seabreeze_tmo dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (1'b1),
    .s_axis_tdata   (72'd0),
    .s_axis_tuser   (2'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks in phase at the shift rate
  always #(HALF_PERIOD) core_clk = !core_clk;
  always #(HALF_PERIOD) s_axis_aclk = !s_axis_aclk;

  // ---------------------------------------------------------------------------
  // Shift and check
  // ---------------------------------------------------------------------------
  int length [CHAINS];
  int pattern_bits;
  int longest;
  int mismatches [CHAINS];
  int checked [CHAINS];
  bit sent [CHAINS][$];
  bit expected;
  int failed;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length%0d given", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 256;
    end

    // Inputs change and outputs are read on the falling edge, after the
    // rising edge of shift cycle k has moved bit k - length to scan_out.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      @(negedge core_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && checked[chain] < pattern_bits) begin
          expected = sent[chain].pop_front();
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: shift cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
    end

    // Summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
