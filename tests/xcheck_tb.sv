// ---------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control output after reset
// ---------------------------------------------------------------------------

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 9.434;
  localparam real STREAM_PERIOD_NS = 13.468;

  // Minimum reset lengths, 2 T_s for the stream and 5 T_s + 4 T_c for the core
  localparam real STREAM_RESET_NS = 2 * STREAM_PERIOD_NS;
  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 4 * CORE_PERIOD_NS;

  localparam real POWER_UP_NS        = 1.0;
  localparam int  WINDOW_CORE_CYCLES = 400;
  localparam int  MAX_REPORTS        = 10;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        s_axis_aclk = 1'b0;
  logic        s_axis_aresetn;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic [7:0]  scan_out;

  seabreeze_tmo dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (72'd0),
    .s_axis_tuser   (2'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The two clocks start out of phase, as they would at power-up.
  initial begin
    #(1.3);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(4.1);
    forever begin
      #(STREAM_PERIOD_NS / 2.0);
      s_axis_aclk = ~s_axis_aclk;
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  bit checking      = 1'b0;
  int core_cycles   = 0;
  int stream_cycles = 0;
  int failures      = 0;

  task automatic report(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("%t  %s", $realtime, message);
  endtask

  // Outputs are sampled mid-cycle, away from the edges that change them.
  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast}))
        report($sformatf("m_axis_tvalid %b, tuser %b, tlast %b", m_axis_tvalid, m_axis_tuser, m_axis_tlast));
      if ($isunknown(m_axis_tdata))
        report($sformatf("m_axis_tdata %h", m_axis_tdata));
      else if (m_axis_tvalid === 1'b0 && m_axis_tdata !== '0)
        report($sformatf("m_axis_tdata %h while m_axis_tvalid is low", m_axis_tdata));
    end
  end

  always @(negedge s_axis_aclk) begin
    if (checking) begin
      stream_cycles++;
      if ($isunknown(s_axis_tready))
        report($sformatf("s_axis_tready %b", s_axis_tready));
    end
  end

  // ===========================================================================
  // Power-up, reset and idle window
  // ===========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 12);
    s_axis_aresetn = 1'b1;
    core_rst_n     = 1'b1;

    // The resets assert before the first clock edge. A known output here
    // would mean that the simulator did not start the flops at X.
    #(POWER_UP_NS);
    if (!$isunknown(m_axis_tvalid)) begin
      $display("XCHECK FAIL m_axis_tvalid is %b before any reset, so the flops did not start at X", m_axis_tvalid);
      $error("x check failed");
      $finish;
    end

    // both resets at their minimum lengths
    s_axis_aresetn = 1'b0;
    core_rst_n     = 1'b0;
    #(STREAM_RESET_NS);
    s_axis_aresetn = 1'b1;
    #(CORE_RESET_NS - STREAM_RESET_NS);
    core_rst_n = 1'b1;

    checking = 1'b1;
    wait (core_cycles == WINDOW_CORE_CYCLES);
    checking = 1'b0;

    $display("checked %0d core and %0d stream cycles after the reset, s_axis_tready %b, m_axis_tvalid %b",
             core_cycles, stream_cycles, s_axis_tready, m_axis_tvalid);
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown or nonzero samples", failures);
      $error("x check failed");
    end
    $finish;
  end

endmodule
