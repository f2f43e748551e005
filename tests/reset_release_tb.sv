// ---------------------------------------------------------------------------
// reset_release_tb.sv : core reset pins with the stream reset released first
// ---------------------------------------------------------------------------

module reset_release_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real CORE_PERIOD_NS   = 9.434;
  localparam real STREAM_PERIOD_NS = 13.468;
  localparam real CORE_OFFSET_NS   = 1.3;
  localparam real STREAM_OFFSET_NS = 4.1;
  localparam real CORE_FIRST_NS    = CORE_OFFSET_NS + CORE_PERIOD_NS / 2.0;
  localparam real STREAM_FIRST_NS  = STREAM_OFFSET_NS + STREAM_PERIOD_NS / 2.0;

  // Minimum reset lengths, 2 T_s for the stream and 5 T_s + 4 T_c for the core
  localparam real STREAM_RESET_NS = 2 * STREAM_PERIOD_NS;
  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 4 * CORE_PERIOD_NS;

  localparam real SWEEP_STEP_NS  = 0.5;
  localparam int  MINIMUM_ORDERS = 24;
  localparam int  BEFORE_ORDERS  = 24;
  localparam int  LEAD_ORDERS    = 32;
  localparam int  RUN_CYCLES     = 8;
  localparam int  RELEASE_EDGES  = 4;
  localparam int  MAX_NAMES      = 40;

  // Least time for which both resets are low when the stream reset leads
  localparam real OVERLAP_NS = 2.0;

  // Inputs are never changed closer than this to a rising edge of either
  // clock, because a change at the edge itself is a race in simulation.
  localparam real EDGE_GUARD_NS = 0.05;

  // Time for an asserted reset to reach every flop through the cell delays
  localparam real SETTLE_NS = 5.0;

  localparam int GROUPS = 5;
  localparam string GROUP_NAME [GROUPS] = '{
    "power-up, both held to the both-together minimum",
    "both together, stream release swept from 2 T_s",
    "both together, stream release at its 2 T_s minimum",
    "both together, stream release just before the quiet flag",
    "stream reset asserted first, released at 2 T_s"
  };

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk       = 1'b0;
  logic        s_axis_aclk    = 1'b0;
  logic        core_rst_n;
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

  // Reset controller nets and every core_clk register with a reset pin, as
  // found in the netlist
  logic quiet_core;
  logic drain_flag;
  logic stream_reset_n;
  logic core_reset_request_n;
  logic core_reset_stream_n;

  `include "reset_release_pins.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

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

  // First rising edge of a clock after a time
  function automatic real next_edge(real after, real first, real period);
    real count;
    count = $floor((after - first) / period) + 1.0;
    if (count < 0.0)
      count = 0.0;
    return first + count * period;
  endfunction

  function automatic real edge_distance(real period, real first);
    real phase;
    phase = $realtime - first;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  task automatic clear_of_edges();
    while (edge_distance(CORE_PERIOD_NS, CORE_FIRST_NS) < EDGE_GUARD_NS ||
           edge_distance(STREAM_PERIOD_NS, STREAM_FIRST_NS) < EDGE_GUARD_NS)
      #(EDGE_GUARD_NS);
  endtask

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  function automatic real random_ns(real limit);
    return limit * real'($urandom_range(0, 9999)) / 10000.0;
  endfunction

  // ===========================================================================
  // Observation
  // ===========================================================================

  // A register may be clocked out of reset inside an order, but it must be
  // back at its reset value when the core reset port is released. No memory
  // may be written in the order, because a reset does not clear it.
  bit      watching = 1'b0;
  int      inactive       [REGISTERS];
  realtime inactive_since [REGISTERS];
  int      clocked        [REGISTERS];
  int      changed        [REGISTERS];
  realtime widest         [REGISTERS];
  int      released       [REGISTERS];

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    // A posedge also catches a pulse that falls again in the same time step.
    always @(posedge register_reset[i]) begin
      if (watching) begin
        inactive[i]++;
        inactive_since[i] = $realtime;
      end
    end

    always @(negedge register_reset[i]) begin
      if (watching && inactive[i] > 0 && $realtime - inactive_since[i] > widest[i])
        widest[i] = $realtime - inactive_since[i];
    end

    always @(posedge register_clock[i]) begin
      if (watching && register_reset[i] !== 1'b0)
        clocked[i]++;
    end

    always @(register_value[i]) begin
      if (watching && register_value[i] !== reset_value[i])
        changed[i]++;
    end
  end

  // Stream registers cleared by the stream copy of the core reset, and
  // memory writes
  int memory_writes     = 0;
  int stream_copy_rises = 0;
  int copy_changes      = 0;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always @(copy_value[c]) begin
      if (watching && copy_value[c] !== copy_reset[c])
        copy_changes++;
    end
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    always @(posedge memory_clock[m]) begin
      if (watching && memory_select[m] !== 1'b0 && memory_write[m] !== 1'b0)
        memory_writes++;
    end
  end

  always @(posedge core_reset_stream_n) begin
    if (watching)
      stream_copy_rises++;
  end

  // Request pulses and the reset controller's own edges
  realtime request_rise      = 0.0;
  realtime request_widest    = 0.0;
  realtime stream_reset_rise = 0.0;
  realtime quiet_rise        = 0.0;
  realtime stream_edge       = 0.0;
  realtime output_delay      = 0.0;

  always @(posedge core_reset_request_n) begin
    if (watching)
      request_rise = $realtime;
  end

  always @(negedge core_reset_request_n) begin
    if (watching && $realtime - request_rise > request_widest)
      request_widest = $realtime - request_rise;
  end

  always @(posedge s_axis_aclk)
    stream_edge = $realtime;

  always @(posedge stream_reset_n) begin
    stream_reset_rise = $realtime;
    output_delay      = $realtime - stream_edge;
  end

  always @(posedge quiet_core)
    quiet_rise = $realtime;

  // ===========================================================================
  // Results
  // ===========================================================================

  int      orders                = 0;
  int      early_orders          = 0;
  int      failed_orders         = 0;
  realtime longest_ns            = 0.0;
  int      longest_edges         = 0;
  int      group_orders  [GROUPS];
  int      group_early   [GROUPS];
  int      group_clocked [GROUPS];
  int      group_failed  [GROUPS];
  int      group_edges   [GROUPS];
  realtime group_window  [GROUPS];
  realtime group_request [GROUPS];
  realtime group_release [GROUPS];
  int      errors                = 0;
  int      total_clocked [REGISTERS];
  int      total_changed [REGISTERS];
  int      total_kept    [REGISTERS];
  int      copy_kept     [COPIES];
  int      order_writes          = 0;
  int      observed              = 0;

  function automatic void clear_order();
    foreach (inactive[i]) begin
      inactive[i]       = 0;
      inactive_since[i] = 0.0;
      clocked[i]        = 0;
      changed[i]        = 0;
      widest[i]         = 0.0;
    end
    request_rise   = 0.0;
    request_widest = 0.0;
    order_writes   = memory_writes;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  function automatic void error(string message);
    if (errors < 10)
      $display("%10.3f ns  %s", $realtime, message);
    errors++;
  endfunction

  // Tallies one order just before the core reset port is released. A value
  // that a register took inside the order and lost again when its reset
  // asserted again passes.
  function automatic void close_order(int group, real stream_release, real assert_time);
    int      left       = 0;
    int      early      = 0;
    int      took       = 0;
    int      kept       = 0;
    int      copies     = 0;
    int      writes     = memory_writes - order_writes;
    int      edges      = 0;
    realtime pin_widest = 0.0;
    realtime window;

    foreach (inactive[i]) begin
      if (inactive[i] > 0)
        early++;
      if (register_reset[i] !== 1'b0 && inactive[i] > 0 && $realtime - inactive_since[i] > widest[i])
        widest[i] = $realtime - inactive_since[i];
      if (clocked[i] > 0) begin
        left++;
        total_clocked[i]++;
      end
      if (changed[i] > 0) begin
        took++;
        total_changed[i]++;
      end
      if (register_value[i] !== reset_value[i]) begin
        kept++;
        total_kept[i]++;
      end
      if (widest[i] > pin_widest)
        pin_widest = widest[i];
      if (clocked[i] > edges)
        edges = clocked[i];
    end

    foreach (copy_value[c]) begin
      if (copy_value[c] !== copy_reset[c]) begin
        copies++;
        copy_kept[c]++;
      end
    end

    // Time from the synchronized stream reset release to the quiet flag at
    // the core, zero when the flag came first
    window = 0.0;
    if (quiet_rise < assert_time)
      error("quiet flag not seen in the order");
    else if (stream_reset_rise > assert_time && quiet_rise > stream_reset_rise)
      window = quiet_rise - stream_reset_rise;

    orders++;
    group_orders[group]++;
    if (window > group_window[group])
      group_window[group] = window;
    if (request_widest > group_request[group])
      group_request[group] = request_widest;
    if (pin_widest > group_release[group])
      group_release[group] = pin_widest;
    if (edges > group_edges[group])
      group_edges[group] = edges;
    if (left > 0)
      group_clocked[group]++;
    if (early > 0) begin
      early_orders++;
      group_early[group]++;
    end
    if (pin_widest > longest_ns)
      longest_ns = pin_widest;
    if (edges > longest_edges)
      longest_edges = edges;

    if (kept > 0 || copies > 0 || writes > 0) begin
      failed_orders++;
      group_failed[group]++;
      error($sformatf("order %0d (%s): stream released %0.3f ns after the core reset, pins inactive up to %0.3f ns, %0d core edges: %0d registers clocked out of reset, %0d took a value, %0d kept it, %0d stream registers kept a value, %0d memory writes",
                      orders, GROUP_NAME[group], stream_release - assert_time, pin_widest, edges,
                      left, took, kept, copies, writes));
    end
  endfunction

  // ===========================================================================
  // Orders
  // ===========================================================================

  // Every register must be in reset before the window opens.
  function automatic void check_in_reset();
    int in_reset = 0;
    foreach (register_reset[i])
      if (register_reset[i] === 1'b0 && register_value[i] === reset_value[i])
        in_reset++;
    if (in_reset != REGISTERS)
      error($sformatf("only %0d of %0d registers in reset %0.3f ns after the assertion", in_reset, REGISTERS, SETTLE_NS));
  endfunction

  // Pins seen inactive at an intended release
  function automatic void count_released();
    foreach (register_reset[i])
      if (register_reset[i] === 1'b1)
        released[i]++;
  endfunction

  // Asserts the stream reset, then the core reset after lead_ns, releases
  // the stream reset stream_ns after its own assertion and the core reset
  // core_ns after its own, and checks that the core reset is released at
  // its synchronizer.
  task automatic run_order(int group, real lead_ns, real stream_ns, real core_ns);
    realtime stream_assert;
    realtime assert_time;
    realtime stream_release;

    clear_of_edges();
    if (quiet_core !== 1'b0 || drain_flag !== 1'b0)
      error("quiet flag or staging not idle at the start of an order");
    stream_assert  = $realtime;
    s_axis_aresetn = 1'b0;
    if (lead_ns > 0.0) begin
      #(lead_ns);
      clear_of_edges();
    end
    assert_time = $realtime;
    core_rst_n  = 1'b0;

    #(SETTLE_NS);
    check_in_reset();
    clear_order();
    watching = 1'b1;

    fork
      begin
        wait_until(stream_assert + stream_ns);
        clear_of_edges();
        stream_release = $realtime;
        s_axis_aresetn = 1'b1;
      end
      begin
        wait_until(assert_time + core_ns);
        clear_of_edges();
      end
    join
    if (stream_release - stream_assert < STREAM_RESET_NS - 0.001 || $realtime - assert_time < CORE_RESET_NS - 0.001)
      error("reset shorter than its minimum");

    watching = 1'b0;
    close_order(group, stream_release, assert_time);
    core_rst_n = 1'b1;

    // The intended release, which also shows that each pin is observed
    repeat (RELEASE_EDGES)
      @(posedge core_clk);
    #(SETTLE_NS);
    count_released();

    repeat (RUN_CYCLES)
      @(posedge core_clk);
    #(random_ns(STREAM_PERIOD_NS));
  endtask

  // Stream release that makes the synchronized stream reset rise at the last
  // stream edge before the quiet flag reaches the core
  function automatic real release_before_quiet(real assert_time);
    real first;
    real drain;
    real quiet;
    real last;

    first = next_edge(assert_time, STREAM_FIRST_NS, STREAM_PERIOD_NS);
    drain = first + 3.0 * STREAM_PERIOD_NS;
    quiet = next_edge(drain + output_delay, CORE_FIRST_NS, CORE_PERIOD_NS) + CORE_PERIOD_NS;
    last  = drain;
    while (last + STREAM_PERIOD_NS < quiet)
      last = last + STREAM_PERIOD_NS;
    return last - STREAM_PERIOD_NS - 4.0 * EDGE_GUARD_NS - assert_time;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    real stream_ns;
    real lead_ns;

    foreach (total_clocked[i]) begin
      total_clocked[i] = 0;
      total_changed[i] = 0;
      total_kept[i]    = 0;
      released[i]      = 0;
    end
    foreach (copy_kept[c])
      copy_kept[c] = 0;
    foreach (group_orders[g]) begin
      group_orders[g]  = 0;
      group_early[g]   = 0;
      group_clocked[g] = 0;
      group_failed[g]  = 0;
      group_edges[g]   = 0;
      group_window[g]  = 0.0;
      group_request[g] = 0.0;
      group_release[g] = 0.0;
    end

    // Power-up: both ports low from time zero, every flop unknown, and the
    // stream reset released first but only after the both-together minimum
    core_rst_n     = 1'b0;
    s_axis_aresetn = 1'b0;
    #(SETTLE_NS);
    check_in_reset();
    clear_order();
    watching = 1'b1;
    #(CORE_RESET_NS + 1.0 - SETTLE_NS);
    clear_of_edges();
    s_axis_aresetn = 1'b1;
    #(CORE_PERIOD_NS / 3.0);
    clear_of_edges();
    watching = 1'b0;
    close_order(0, CORE_RESET_NS + 1.0, 0.0);
    core_rst_n = 1'b1;
    repeat (RELEASE_EDGES)
      @(posedge core_clk);
    #(SETTLE_NS);
    count_released();
    repeat (RUN_CYCLES)
      @(posedge core_clk);

    // From here on the flops without reset start each order as in normal
    // running, which holds the quiet flag low longest: core active, staging
    // drained, quiet flag low.

    // Stream release swept from its minimum to the core minimum
    stream_ns = STREAM_RESET_NS;
    while (stream_ns <= CORE_RESET_NS) begin
      run_order(1, 0.0, stream_ns, CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));
      stream_ns = stream_ns + SWEEP_STEP_NS;
    end

    repeat (MINIMUM_ORDERS)
      run_order(2, 0.0, STREAM_RESET_NS, CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));

    // The release time depends on the phase at the assertion, so the order
    // starts clear of edges before it is computed.
    repeat (BEFORE_ORDERS) begin
      clear_of_edges();
      stream_ns = release_before_quiet($realtime);
      if (stream_ns < STREAM_RESET_NS)
        stream_ns = stream_ns + STREAM_PERIOD_NS;
      run_order(3, 0.0, stream_ns, CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));
    end

    // The stream reset asserted up to 2 T_s before the core reset. The quiet
    // handshake then starts one or two stream edges after the stream reset
    // synchronizer, as it does in silicon when core_rst_n is taken one edge
    // late.
    for (int order = 0; order < LEAD_ORDERS; order++) begin
      lead_ns = (real'(order) + 0.5) * (STREAM_RESET_NS - OVERLAP_NS) / real'(LEAD_ORDERS);
      run_order(4, lead_ns, STREAM_RESET_NS, CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));
    end

    // Summary
    foreach (released[i]) begin
      if (released[i] == orders)
        observed++;
      else
        error($sformatf("%s released at %0d of %0d intended releases", register_name[i], released[i], orders));
    end

    for (int g = 0; g < GROUPS; g++)
      $display("  %s %4d orders %4d early %4d clocked %4d failed  window %7.3f ns  request %7.3f ns  pins %7.3f ns  edges %2d",
               pad(GROUP_NAME[g], 58), group_orders[g], group_early[g], group_clocked[g], group_failed[g],
               group_window[g], group_request[g], group_release[g], group_edges[g]);

    begin
      int names  = 0;
      int left   = 0;
      int took   = 0;
      int kept   = 0;
      int copies = 0;
      foreach (total_clocked[i]) begin
        if (total_clocked[i] > 0)
          left++;
        if (total_changed[i] > 0)
          took++;
        if (total_kept[i] > 0)
          kept++;
        if (total_changed[i] > 0 || total_kept[i] > 0) begin
          if (names < MAX_NAMES)
            $display("  took a value in %4d orders, kept it in %4d: %s", total_changed[i], total_kept[i], register_name[i]);
          names++;
        end
      end
      if (names > MAX_NAMES)
        $display("  and %0d more registers took a value", names - MAX_NAMES);
      $display("  %0d of %0d registers clocked out of reset early, %0d took a value, %0d kept it", left, REGISTERS, took, kept);
      $display("  %0d memory writes and %0d early releases of the stream copy of the core reset inside the orders",
               memory_writes, stream_copy_rises);
      foreach (copy_kept[c]) begin
        if (copy_kept[c] > 0) begin
          copies++;
          $display("  kept a value in %4d orders: %s", copy_kept[c], copy_name[c]);
        end
      end
      $display("  %0d changes away from the reset value on the %0d stream registers that the copy clears, %0d kept one",
               copy_changes, COPIES, copies);

      if (errors == 0 && failed_orders == 0 && observed == REGISTERS) begin
        $display("RESET RELEASE PASS %0d orders, %0d registers observed, %0d orders with an early release (longest %0.3f ns, %0d core edges), no register kept a value",
                 orders, observed, early_orders, longest_ns, longest_edges);
      end else begin
        $display("RESET RELEASE FAIL %0d orders, %0d of %0d registers observed, %0d orders with an early release (longest %0.3f ns, %0d core edges), %0d registers and %0d stream registers kept a value in %0d orders, %0d memory writes, %0d errors",
                 orders, observed, REGISTERS, early_orders, longest_ns, longest_edges, kept, copies, failed_orders, memory_writes, errors);
        $error("reset release check failed");
      end
    end
    $finish;
  end

endmodule
