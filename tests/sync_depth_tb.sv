// ---------------------------------------------------------------------------
// sync_depth_tb.sv : depth of every synchronizer in edges
// ---------------------------------------------------------------------------

module sync_depth_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 9.434;
  localparam real STREAM_PERIOD_NS = 13.468;
  localparam real CORE_OFFSET_NS   = 1.3;
  localparam real STREAM_OFFSET_NS = 4.1;

  // Minimum reset lengths, 2 T_s for the stream and 5 T_s + 4 T_c for the core
  localparam real STREAM_RESET_NS = 2 * STREAM_PERIOD_NS;
  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 4 * CORE_PERIOD_NS;

  localparam int DEPTH        = 2;
  localparam int MONITORS     = 14;
  localparam int RESET_TRIALS = 150;
  localparam int CHANGES      = 300;
  localparam int MIN_CHECKED  = 20;
  localparam int MAX_REPORTS  = 10;

  // Inputs are never changed closer than this to a rising edge of either
  // clock, because a change at the edge itself is a race in RTL simulation.
  localparam real EDGE_GUARD_NS = 0.05;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic core_clk    = 1'b0;
  logic s_axis_aclk = 1'b0;

  initial begin
    #(CORE_OFFSET_NS);
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(STREAM_OFFSET_NS);
    forever begin
      #(STREAM_PERIOD_NS / 2.0);
      s_axis_aclk = ~s_axis_aclk;
    end
  end

  // ===========================================================================
  // Wrappers alone
  // ===========================================================================

  logic [4:0] data_reset_d  = '0;
  logic       data_reset_rst_n;
  logic [4:0] data_reset_q;
  logic       data_plain_d  = 1'b0;
  logic       data_plain_q;
  logic       reset_arst_n;
  logic       reset_rst_n;

  tmo_sync #(
    .WIDTH     (5),
    .HAS_RESET (1'b1)
  ) u_data_reset_sync (
    .clk   (core_clk),
    .rst_n (data_reset_rst_n),
    .d     (data_reset_d),
    .q     (data_reset_q)
  );

  tmo_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_data_plain_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (data_plain_d),
    .q     (data_plain_q)
  );

  tmo_reset_sync u_reset_sync (
    .clk       (core_clk),
    .arst_n    (reset_arst_n),
    .scan_mode (1'b0),
    .rst_n     (reset_rst_n)
  );

  // ===========================================================================
  // Reset controller
  // ===========================================================================

  logic core_rst_n;
  logic s_axis_aresetn;
  logic core_reset_n;
  logic core_reset_stream_n;
  logic stream_reset_n;
  logic stream_active;
  logic ready_hold;

  // tready is held low, as it is through every reset, so the drain completes.
  tmo_reset_ctrl u_reset_ctrl (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .s_axis_aclk         (s_axis_aclk),
    .s_axis_aresetn      (s_axis_aresetn),
    .scan_mode           (1'b0),
    .stream_ready        (1'b0),
    .core_reset_n        (core_reset_n),
    .core_reset_stream_n (core_reset_stream_n),
    .stream_reset_n      (stream_reset_n),
    .stream_active       (stream_active),
    .ready_hold          (ready_hold)
  );

  // ===========================================================================
  // Monitored synchronizers
  // ===========================================================================

  logic  monitor_clk [MONITORS];
  logic  monitor_in  [MONITORS];
  logic  monitor_out [MONITORS];
  bit    assert_at_once [MONITORS];
  string monitor_name [MONITORS];
  string clock_name [MONITORS];

  for (genvar b = 0; b < 5; b++) begin : g_data_reset_bit
    assign monitor_clk[b] = core_clk;
    assign monitor_in[b]  = data_reset_d[b];
    assign monitor_out[b] = data_reset_q[b];
  end

  assign monitor_clk[5]  = s_axis_aclk;
  assign monitor_in[5]   = data_plain_d;
  assign monitor_out[5]  = data_plain_q;

  assign monitor_clk[6]  = core_clk;
  assign monitor_in[6]   = reset_arst_n;
  assign monitor_out[6]  = reset_rst_n;

  assign monitor_clk[7]  = s_axis_aclk;
  assign monitor_in[7]   = s_axis_aresetn;
  assign monitor_out[7]  = stream_reset_n;

  assign monitor_clk[8]  = s_axis_aclk;
  assign monitor_in[8]   = s_axis_aresetn;
  assign monitor_out[8]  = stream_active;

  assign monitor_clk[9]  = s_axis_aclk;
  assign monitor_in[9]   = core_rst_n;
  assign monitor_out[9]  = u_reset_ctrl.core_active_stream;

  assign monitor_clk[10] = core_clk;
  assign monitor_in[10]  = u_reset_ctrl.drain_q[1];
  assign monitor_out[10] = u_reset_ctrl.quiet_core;

  assign monitor_clk[11] = s_axis_aclk;
  assign monitor_in[11]  = u_reset_ctrl.quiet_core;
  assign monitor_out[11] = u_reset_ctrl.quiet_echo;

  assign monitor_clk[12] = core_clk;
  assign monitor_in[12]  = u_reset_ctrl.core_reset_request_n;
  assign monitor_out[12] = core_reset_n;

  assign monitor_clk[13] = s_axis_aclk;
  assign monitor_in[13]  = core_reset_n;
  assign monitor_out[13] = core_reset_stream_n;

  initial begin
    for (int b = 0; b < 5; b++) begin
      monitor_name[b] = $sformatf("tmo_sync with reset, bit %0d", b);
      clock_name[b]   = "core_clk";
    end
    monitor_name[5]  = "tmo_sync without reset";
    monitor_name[6]  = "tmo_reset_sync";
    monitor_name[7]  = "u_reset_ctrl.u_stream_reset_sync";
    monitor_name[8]  = "u_reset_ctrl.u_stream_active_sync";
    monitor_name[9]  = "u_reset_ctrl.u_core_active_sync";
    monitor_name[10] = "u_reset_ctrl.u_quiet_sync";
    monitor_name[11] = "u_reset_ctrl.u_quiet_echo_sync";
    monitor_name[12] = "u_reset_ctrl.u_core_reset_sync";
    monitor_name[13] = "u_reset_ctrl.u_core_reset_stream_sync";
    clock_name[5]  = "s_axis_aclk";
    clock_name[6]  = "core_clk";
    clock_name[7]  = "s_axis_aclk";
    clock_name[8]  = "s_axis_aclk";
    clock_name[9]  = "s_axis_aclk";
    clock_name[10] = "core_clk";
    clock_name[11] = "s_axis_aclk";
    clock_name[12] = "core_clk";
    clock_name[13] = "s_axis_aclk";
    foreach (assert_at_once[i])
      assert_at_once[i] = (i == 6 || i == 7 || i == 12 || i == 13);
  end

  // ===========================================================================
  // Depth check
  // ===========================================================================

  // Each change of a synchronizer's input must reach its output at exactly
  // the second rising edge of its own clock after the change. A reset
  // synchronizer asserts its output in the same instant as its input instead.
  bit checking = 1'b0;
  int checked  [MONITORS];
  int failures [MONITORS];
  int reports  = 0;

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void fail(int index, string message);
    failures[index]++;
    if (reports < MAX_REPORTS)
      $display("%10.3f ns  %s: %s", $realtime, monitor_name[index], message);
    reports++;
  endfunction

  for (genvar i = 0; i < MONITORS; i++) begin : g_monitor
    int      edges         = 0;
    int      change_edge   = 0;
    realtime change_time   = 0.0;
    int      previous_edge = 0;
    logic    previous_in;
    logic    held_in;

    // An output that still differs from an input held for more edges than the
    // depth has lost the change.
    always @(posedge monitor_clk[i]) begin
      edges++;
      if (checking && edges - change_edge > DEPTH && monitor_out[i] !== monitor_in[i])
        fail(i, $sformatf("output %b still differs from input %b after %0d edges of %s",
                          monitor_out[i], monitor_in[i], edges - change_edge, clock_name[i]));
    end

    always @(monitor_in[i]) begin
      if (change_time != $realtime) begin
        previous_edge = change_edge;
        previous_in   = held_in;
      end
      held_in     = monitor_in[i];
      change_edge = edges;
      change_time = $realtime;
    end

    // The input can move at the very edge where the output follows its
    // previous move (the core reset request falls as the quiet flag arrives
    // at the edge that releases the core reset). The output is then judged
    // against that previous move.
    always @(monitor_out[i]) begin
      if (checking && !$isunknown(monitor_out[i])) begin
        if (monitor_out[i] !== monitor_in[i]) begin
          if (change_time == $realtime && monitor_out[i] === previous_in && edges - previous_edge == DEPTH)
            checked[i]++;
          else
            fail(i, $sformatf("output changed to %b while the input is %b", monitor_out[i], monitor_in[i]));
        end else if (assert_at_once[i] && monitor_out[i] === 1'b0) begin
          if ($realtime != change_time)
            fail(i, $sformatf("reset asserted %0.3f ns after its input", $realtime - change_time));
          else
            checked[i]++;
        end else if (edges - change_edge != DEPTH)
          fail(i, $sformatf("output followed its input after %0d edges of %s, %0d expected",
                            edges - change_edge, clock_name[i], DEPTH));
        else
          checked[i]++;
      end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Distance to the nearest rising edge of a clock
  function automatic real edge_distance(real period, real first_edge);
    real phase;
    phase = $realtime - first_edge;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Moves on until no rising edge of either clock is within the guard.
  task automatic clear_of_edges();
    while (edge_distance(CORE_PERIOD_NS, CORE_OFFSET_NS + CORE_PERIOD_NS / 2.0) < EDGE_GUARD_NS ||
           edge_distance(STREAM_PERIOD_NS, STREAM_OFFSET_NS + STREAM_PERIOD_NS / 2.0) < EDGE_GUARD_NS)
      #(EDGE_GUARD_NS);
  endtask

  function automatic real random_ns(real limit);
    return limit * real'($urandom_range(0, 9999)) / 10000.0;
  endfunction

  // Change point at any phase of the destination clock but its edge
  task automatic after_edges(ref logic clk, input int count, input real period);
    repeat (count)
      @(posedge clk);
    #(EDGE_GUARD_NS + random_ns(period - 2.0 * EDGE_GUARD_NS));
  endtask

  task automatic drive_data_reset();
    repeat (CHANGES) begin
      after_edges(core_clk, DEPTH + 1 + $urandom_range(0, 3), CORE_PERIOD_NS);
      data_reset_d = data_reset_d ^ 5'($urandom_range(1, 31));
    end
  endtask

  task automatic drive_data_plain();
    repeat (CHANGES) begin
      after_edges(s_axis_aclk, DEPTH + 1 + $urandom_range(0, 3), STREAM_PERIOD_NS);
      data_plain_d = ~data_plain_d;
    end
  endtask

  // Reset pulses from a fraction of a cycle to several cycles long
  task automatic drive_reset();
    repeat (CHANGES) begin
      after_edges(core_clk, DEPTH + 1 + $urandom_range(0, 3), CORE_PERIOD_NS);
      reset_arst_n = 1'b0;
      if ($urandom_range(0, 1))
        #(EDGE_GUARD_NS + random_ns(CORE_PERIOD_NS - 2.0 * EDGE_GUARD_NS));
      else
        after_edges(core_clk, $urandom_range(1, 4), CORE_PERIOD_NS);
      reset_arst_n = 1'b1;
    end
  endtask

  task automatic pulse_core_reset(real extra_ns);
    clear_of_edges();
    core_rst_n = 1'b0;
    #(CORE_RESET_NS + extra_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_stream_reset(real extra_ns);
    clear_of_edges();
    s_axis_aresetn = 1'b0;
    #(STREAM_RESET_NS + extra_ns);
    clear_of_edges();
    s_axis_aresetn = 1'b1;
  endtask

  // Core reset alone, stream reset alone, or both with either released first
  task automatic drive_reset_ctrl();
    repeat (RESET_TRIALS) begin
      #(30 * STREAM_PERIOD_NS + random_ns(3 * STREAM_PERIOD_NS));
      case ($urandom_range(0, 2))
        0: pulse_core_reset(random_ns(4 * STREAM_PERIOD_NS));
        1: pulse_stream_reset(random_ns(4 * STREAM_PERIOD_NS));
        default: fork
          pulse_core_reset(random_ns(4 * STREAM_PERIOD_NS));
          begin
            #(random_ns(2 * STREAM_PERIOD_NS));
            pulse_stream_reset(random_ns(CORE_RESET_NS));
          end
        join
      endcase
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    data_reset_rst_n = 1'b0;
    reset_arst_n     = 1'b0;
    core_rst_n       = 1'b0;
    s_axis_aresetn   = 1'b0;
    #(CORE_RESET_NS + 2.0);
    data_reset_rst_n = 1'b1;
    reset_arst_n     = 1'b1;
    core_rst_n       = 1'b1;
    s_axis_aresetn   = 1'b1;
    #(30 * STREAM_PERIOD_NS);
    checking = 1'b1;

    fork
      drive_data_reset();
      drive_data_plain();
      drive_reset();
      drive_reset_ctrl();
    join
    #(30 * STREAM_PERIOD_NS);
    checking = 1'b0;

    // Summary, where a synchronizer seen too seldom fails as well
    for (int i = 0; i < MONITORS; i++) begin
      if (checked[i] < MIN_CHECKED)
        fail(i, $sformatf("only %0d changes checked, %0d needed", checked[i], MIN_CHECKED));
      $display("  %s %s %6d checked %4d failed", pad(monitor_name[i], 40), pad(clock_name[i], 12), checked[i],
               failures[i]);
    end
    if (failures.sum() == 0) begin
      $display("SYNC DEPTH PASS every output followed its input after %0d edges", DEPTH);
    end else begin
      $display("SYNC DEPTH FAIL %0d changes out of depth", failures.sum());
      $error("synchronizer depth check failed");
    end
    $finish;
  end

endmodule
