// ---------------------------------------------------------------------------
// latency_tb.sv : FIFO read to output register latency
// ---------------------------------------------------------------------------

// Internal probe
// The read strobe of the input FIFO, high for one core cycle per word read.
`define LATENCY_FIFO_READ dut.fifo_read

module latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmo_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real STREAM_PERIOD_NS = 13.468;
  localparam int  LATENCY_LIMIT    = 26;

  // A lower limit by plusarg shows the check failing.
  int latency_limit = LATENCY_LIMIT;
  localparam int  WIDTH            = 64;
  localparam int  HEIGHT           = 16;
  localparam int  SPACED_GAP       = 40;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        s_axis_aclk;
  logic        s_axis_aresetn;
  logic [71:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [7:0]  scan_out;

  seabreeze_tmo dut (
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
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

  real core_period_ns = 9.434;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 9.434;
    #(1.3);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    s_axis_aclk = 1'b0;
    #(4.1);
    forever begin
      #(STREAM_PERIOD_NS / 2.0);
      s_axis_aclk = ~s_axis_aclk;
    end
  end

  // ===========================================================================
  // Measurement
  // ===========================================================================

  // Latency counts core edges from the one that samples the read strobe to
  // the one that samples the beat on the output port, so the output port
  // register loaded 24 edges after the read gives 25.
  longint core_cycle = 0;
  longint read_cycles[$];
  bit     measuring  = 1'b0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     reads     = 0;
  int     outputs   = 0;
  int     failures  = 0;

  always @(posedge core_clk) begin
    int latency;
    core_cycle++;
    if (measuring && `LATENCY_FIFO_READ === 1'b1) begin
      read_cycles.push_back(core_cycle);
      reads++;
    end
    if (measuring && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      outputs++;
      if (read_cycles.size() == 0) begin
        failures++;
        $display("LATENCY FAIL output beat %0d without a FIFO read", outputs);
      end else begin
        latency = int'(core_cycle - read_cycles.pop_front());
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic send(logic [71:0] data, logic [1:0] user, logic last);
    s_axis_tdata  <= data;
    s_axis_tuser  <= user;
    s_axis_tlast  <= last;
    s_axis_tvalid <= 1'b1;
    do
      @(posedge s_axis_aclk);
    while (s_axis_tready !== 1'b1);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_frame(int gap);
    logic [71:0] data;
    for (int line = 0; line < HEIGHT; line++)
      for (int beat = 0; beat < WIDTH / 2; beat++) begin
        data = {36'(line * 977 + beat * 131 + 5), 36'(line * 613 + beat * 59 + 17)};
        send(data, {1'b0, line == 0 && beat == 0}, beat == WIDTH / 2 - 1);
        repeat (gap)
          @(posedge s_axis_aclk);
      end
  endtask

  tmo_config_t settings;

  initial begin
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b1;
    core_rst_n     = 1'b0;
    s_axis_aresetn = 1'b0;
    #(20 * STREAM_PERIOD_NS + 2.0);
    s_axis_aresetn = 1'b1;
    core_rst_n     = 1'b1;

    // frame size
    settings        = tmo_reset_config();
    settings.width  = WIDTH;
    settings.height = HEIGHT;
    @(posedge s_axis_aclk);
    send(tmo_packet_beat(settings, 0), 2'b10, 1'b0);
    send(tmo_packet_beat(settings, 1), 2'b10, 1'b1);
    repeat (300)
      @(posedge core_clk);

    // full rate, then one beat at a time through an idle pipeline
    measuring = 1'b1;
    send_frame(0);
    send_frame(SPACED_GAP);
    repeat (400)
      @(posedge core_clk);

    if (reads != 2 * WIDTH / 2 * HEIGHT || outputs != reads)
      failures++;
    void'($value$plusargs("latency_limit=%d", latency_limit));
    if (latency_max > latency_limit)
      failures++;
    $display("latency min %0d max %0d core cycles over %0d beats, %0d FIFO reads", latency_min, latency_max,
             outputs, reads);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL limit %0d core cycles, %0d beats expected", latency_limit, 2 * WIDTH / 2 * HEIGHT);
      $error("latency test failed");
    end
    $finish;
  end

endmodule
