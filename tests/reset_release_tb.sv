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

  // Minimum reset lengths, 2 T_s for the stream, 5 T_s + 3 T_c for the core
  // asserted with the stream reset or after it, and 5 T_s + 4 T_c for the core
  // asserted first
  localparam real STREAM_RESET_NS = 2 * STREAM_PERIOD_NS;
  localparam real CORE_RESET_NS   = 5 * STREAM_PERIOD_NS + 3 * CORE_PERIOD_NS;
  localparam real CORE_ALONE_NS   = 5 * STREAM_PERIOD_NS + 4 * CORE_PERIOD_NS;

  localparam real SWEEP_STEP_NS  = 0.5;
  localparam int  MINIMUM_ORDERS = 24;
  localparam int  BEFORE_ORDERS  = 24;
  localparam int  LEAD_ORDERS    = 32;
  localparam int  CORE_ORDERS    = 32;
  localparam int  LATE_ORDERS    = 8;
  localparam int  PHASE_ORDERS   = 64;
  localparam int  RUN_CYCLES     = 8;
  localparam int  RELEASE_EDGES  = 4;
  localparam int  MAX_NAMES      = 40;

  // Least time for which both resets are low when the stream reset leads,
  // and the least in the order with the earliest synchronized release
  localparam real OVERLAP_NS       = 2.0;
  localparam real LEAST_OVERLAP_NS = 0.2;

  // Inputs are never changed closer than this to a rising edge of either
  // clock, because a change at the edge itself is a race in simulation.
  localparam real EDGE_GUARD_NS = 0.05;

  // Time for an asserted reset to reach every flop through the cell delays
  localparam real SETTLE_NS = 5.0;

  // Margin of a group whose stream reset never ended before core_rst_n
  localparam real NO_MARGIN_NS = 1.0e6;

  localparam int GROUPS = 7;
  localparam string GROUP_NAME [GROUPS] = '{
    "power-up, both held to the both-together minimum",
    "both together, stream release swept from 2 T_s",
    "both together, stream release at its 2 T_s minimum",
    "both together, stream release just before the quiet flag",
    "stream reset asserted first, released at 2 T_s",
    "core reset asserted first, stream reset inside it",
    "stream reset asserted first, earliest stream release"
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
  logic core_reset_hold;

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

  // A shift lengthens one low phase of the stream clock. It is set only
  // between orders, while both domains are idle.
  real stream_first_ns = STREAM_FIRST_NS;
  real stream_shift_ns = 0.0;

  initial begin
    #(STREAM_OFFSET_NS);
    forever begin
      #(STREAM_PERIOD_NS / 2.0);
      s_axis_aclk = ~s_axis_aclk;
      if (!s_axis_aclk && stream_shift_ns > 0.0) begin
        #(stream_shift_ns);
        stream_shift_ns = 0.0;
      end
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

  function automatic real edge_distance(real time_ns, real period, real first);
    real phase;
    phase = time_ns - first;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  function automatic bit near_edge(real time_ns);
    return edge_distance(time_ns, CORE_PERIOD_NS, CORE_FIRST_NS) < EDGE_GUARD_NS ||
           edge_distance(time_ns, STREAM_PERIOD_NS, stream_first_ns) < EDGE_GUARD_NS;
  endfunction

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #(EDGE_GUARD_NS);
  endtask

  function automatic real clear_after(real time_ns);
    while (near_edge(time_ns))
      time_ns = time_ns + EDGE_GUARD_NS;
    return time_ns;
  endfunction

  function automatic real clear_before(real time_ns);
    while (near_edge(time_ns))
      time_ns = time_ns - EDGE_GUARD_NS;
    return time_ns;
  endfunction

  // Moves the rising edges of s_axis_aclk so that one comes at edge_ns
  task automatic shift_stream_clock(real edge_ns);
    real shift;
    shift = edge_ns - stream_first_ns;
    shift = shift - STREAM_PERIOD_NS * $floor(shift / STREAM_PERIOD_NS);
    @(posedge s_axis_aclk);
    stream_shift_ns = shift;
    stream_first_ns = stream_first_ns + shift;
    @(posedge s_axis_aclk);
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

  // No reset pin may rise inside an order, and every register must be at its
  // reset value when the core reset port is released. No memory may be
  // written in the order, because a reset does not clear it. Releases and
  // values are counted separately, so that a failing netlist shows which
  // registers a release reached.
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
  realtime request_fall      = 0.0;
  realtime request_rise      = 0.0;
  realtime request_widest    = 0.0;
  realtime stream_reset_rise = 0.0;
  realtime quiet_rise        = 0.0;
  realtime hold_rise         = 0.0;
  realtime stream_edge       = 0.0;
  realtime output_delay      = 0.0;

  always @(posedge core_reset_request_n) begin
    if (watching)
      request_rise = $realtime;
  end

  always @(negedge core_reset_request_n) begin
    request_fall = $realtime;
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

  always @(posedge core_reset_hold)
    hold_rise = $realtime;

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
  realtime group_hold    [GROUPS];
  realtime group_margin  [GROUPS];
  realtime group_sync    [GROUPS];
  int      errors                = 0;
  int      total_clocked [REGISTERS];
  int      total_changed [REGISTERS];
  int      total_kept    [REGISTERS];
  int      copy_kept     [COPIES];
  int      order_writes          = 0;
  int      order_copy_rises      = 0;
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
    order_writes     = memory_writes;
    order_copy_rises = stream_copy_rises;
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

  // Tallies one order just before the core reset port is released. The
  // setting of the hold is timed from hold_from, the fall of the request.
  function automatic void close_order(int group, real stream_release, real assert_time, real hold_from);
    int      left       = 0;
    int      early      = 0;
    int      took       = 0;
    int      kept       = 0;
    int      copies     = 0;
    int      writes     = memory_writes - order_writes;
    int      copy_rises = stream_copy_rises - order_copy_rises;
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

    // The internal core reset must have set the hold by the release, and
    // before the synchronized stream reset rose.
    if (core_reset_hold !== 1'b1 || hold_rise < assert_time)
      error($sformatf("order %0d (%s): core reset hold not set at the release", orders + 1, GROUP_NAME[group]));
    else begin
      if (hold_rise - hold_from > group_hold[group])
        group_hold[group] = hold_rise - hold_from;
      if (stream_reset_rise > assert_time && stream_reset_rise - hold_rise < group_margin[group])
        group_margin[group] = stream_reset_rise - hold_rise;
      if (stream_reset_rise > assert_time && stream_reset_rise < hold_rise)
        error($sformatf("order %0d (%s): synchronized stream reset released %0.3f ns before the hold was set",
                        orders + 1, GROUP_NAME[group], hold_rise - stream_reset_rise));
    end

    // Stream release to the synchronized release
    if (stream_reset_rise > stream_release && stream_reset_rise - stream_release > group_sync[group])
      group_sync[group] = stream_reset_rise - stream_release;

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

    // Any reset pin released before core_rst_n fails the order, whether or
    // not a register took a value.
    if (early > 0 || copy_rises > 0 || kept > 0 || copies > 0 || writes > 0) begin
      failed_orders++;
      group_failed[group]++;
      error($sformatf("order %0d (%s): stream released %0.3f ns after the core reset, %0d pins released early up to %0.3f ns, %0d core edges, %0d early releases of the stream copy: %0d registers clocked out of reset, %0d took a value, %0d kept it, %0d stream registers kept a value, %0d memory writes",
                      orders, GROUP_NAME[group], stream_release - assert_time, early, pin_widest, edges,
                      copy_rises, left, took, kept, copies, writes));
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

  // The hold ends one core edge after the internal core reset.
  function automatic void check_hold_clear();
    if (core_reset_hold !== 1'b0)
      error("core reset hold still set after the release");
  endfunction

  // Pins seen inactive at an intended release
  function automatic void count_released();
    foreach (register_reset[i])
      if (register_reset[i] === 1'b1)
        released[i]++;
  endfunction

  // Closes the order, releases core_rst_n and checks the intended release,
  // which also shows that each pin is observed
  task automatic release_core(int group, real stream_release, real assert_time, real hold_from);
    watching = 1'b0;
    close_order(group, stream_release, assert_time, hold_from);
    core_rst_n = 1'b1;

    repeat (RELEASE_EDGES)
      @(posedge core_clk);
    #(SETTLE_NS);
    count_released();
    check_hold_clear();
  endtask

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

    release_core(group, stream_release, assert_time, assert_time);

    repeat (RUN_CYCLES)
      @(posedge core_clk);
    #(random_ns(STREAM_PERIOD_NS));
  endtask

  // Asserts and releases both resets at the given times, which lie clear of
  // clock edges. Observation starts once the core reset request has fallen,
  // since a core reset asserted first acts only with the stream reset or
  // the quiet flag. The stream reset may then end after core_rst_n.
  task automatic run_timed_order(int group, real stream_assert, real stream_release, real core_assert, real core_release);
    real minimum;

    if (quiet_core !== 1'b0 || drain_flag !== 1'b0)
      error("quiet flag or staging not idle at the start of an order");
    minimum = (stream_assert <= core_assert) ? CORE_RESET_NS : CORE_ALONE_NS;
    if (stream_release - stream_assert < STREAM_RESET_NS - 0.001 || core_release - core_assert < minimum - 0.001)
      error("reset shorter than its minimum");

    fork
      begin
        wait_until(stream_assert);
        s_axis_aresetn = 1'b0;
        wait_until(stream_release);
        s_axis_aresetn = 1'b1;
      end
      begin
        wait_until(core_assert);
        core_rst_n = 1'b0;
        while (core_reset_request_n !== 1'b0 && $realtime < core_release - SETTLE_NS)
          #(EDGE_GUARD_NS);
        if (core_reset_request_n !== 1'b0)
          error("core reset request not asserted in the order");
        #(SETTLE_NS);
        check_in_reset();
        clear_order();
        watching = 1'b1;
        wait_until(core_release);
        release_core(group, stream_release, core_assert, request_fall);
      end
    join

    repeat (RUN_CYCLES)
      @(posedge core_clk);
    #(random_ns(STREAM_PERIOD_NS));
  endtask

  // The synchronized stream reset must rise one stream period after the
  // release, plus the delay of its flop.
  function automatic void check_earliest_release(real stream_release);
    if (stream_reset_rise < stream_release || stream_reset_rise - stream_release > STREAM_PERIOD_NS + SETTLE_NS)
      error($sformatf("order %0d (%s): stream reset synchronizer not released at the first stream edge", orders, GROUP_NAME[6]));
  endfunction

  // Stream release that makes the synchronized stream reset rise at the last
  // stream edge before the quiet flag reaches the core
  function automatic real release_before_quiet(real assert_time);
    real first;
    real drain;
    real quiet;
    real last;

    first = next_edge(assert_time, stream_first_ns, STREAM_PERIOD_NS);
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
    real phase_ns;
    real stream_assert;
    real stream_release;
    real core_assert;
    real core_release;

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
      group_hold[g]    = 0.0;
      group_margin[g]  = NO_MARGIN_NS;
      group_sync[g]    = 0.0;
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
    stream_release = $realtime;
    s_axis_aresetn = 1'b1;
    #(CORE_PERIOD_NS / 3.0);
    clear_of_edges();
    release_core(0, stream_release, 0.0, 0.0);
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

    // Core reset asserted first, and the stream reset asserted inside it up
    // to its last nanosecond. A stream reset that comes late no longer
    // asserts the internal core reset ahead of the quiet flag, so the core
    // reset is held for the minimum of a core reset alone.
    for (int order = 0; order < CORE_ORDERS + LATE_ORDERS; order++) begin
      clear_of_edges();
      core_assert  = $realtime;
      core_release = clear_after(core_assert + CORE_ALONE_NS + random_ns(STREAM_PERIOD_NS));
      if (order < CORE_ORDERS)
        stream_assert = clear_after(core_assert + (real'(order) + 0.5) * CORE_ALONE_NS / real'(CORE_ORDERS));
      else
        stream_assert = clear_before(core_release - EDGE_GUARD_NS - random_ns(1.0));
      stream_release = clear_after(stream_assert + STREAM_RESET_NS);
      run_timed_order(5, stream_assert, stream_release, core_assert, core_release);
    end

    // The stream reset asserted up to 2 T_s before the core reset and
    // released just ahead of a stream edge, so that its synchronizer releases
    // one stream period later, the earliest it can. The lead is swept up to
    // the last core period before the release.
    for (int order = 0; order < LEAD_ORDERS; order++) begin
      clear_of_edges();
      lead_ns        = (real'(order) + 0.5) * (STREAM_RESET_NS - CORE_PERIOD_NS - LEAST_OVERLAP_NS) / real'(LEAD_ORDERS);
      stream_release = next_edge($realtime + STREAM_RESET_NS + 1.0, stream_first_ns, STREAM_PERIOD_NS);
      stream_release = clear_before(stream_release - 2.0 * EDGE_GUARD_NS);
      stream_assert  = clear_before(stream_release - STREAM_RESET_NS);
      core_assert    = clear_after(stream_assert + lead_ns);
      core_release   = clear_after(core_assert + CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));
      run_timed_order(6, stream_assert, stream_release, core_assert, core_release);
      check_earliest_release(stream_release);
    end

    // Within the last core period the core reset is stepped through the
    // phases of core_clk, and the stream clock is phased so that the stream
    // reset ends LEAST_OVERLAP_NS later, just ahead of a stream edge. One of
    // these orders sets the hold as late as the cell delays allow.
    for (int order = 0; order < PHASE_ORDERS; order++) begin
      clear_of_edges();
      phase_ns       = (real'(order) + 0.5) * CORE_PERIOD_NS / real'(PHASE_ORDERS);
      core_assert    = next_edge($realtime + 6.0 * STREAM_PERIOD_NS, CORE_FIRST_NS, CORE_PERIOD_NS) + phase_ns;
      shift_stream_clock(core_assert + LEAST_OVERLAP_NS + 2.0 * EDGE_GUARD_NS);
      stream_release = clear_before(core_assert + LEAST_OVERLAP_NS);
      stream_assert  = clear_before(stream_release - STREAM_RESET_NS);
      core_release   = clear_after(core_assert + CORE_RESET_NS + random_ns(STREAM_PERIOD_NS));
      run_timed_order(6, stream_assert, stream_release, core_assert, core_release);
      check_earliest_release(stream_release);
    end

    // Summary
    foreach (released[i]) begin
      if (released[i] == orders)
        observed++;
      else
        error($sformatf("%s released at %0d of %0d intended releases", register_name[i], released[i], orders));
    end

    for (int g = 0; g < GROUPS; g++)
      $display("  %s %4d orders %4d early %4d clocked %4d failed  window %7.3f ns  request %7.3f ns  pins %7.3f ns  edges %2d  hold %7.3f ns  margin %s  sync %7.3f ns",
               pad(GROUP_NAME[g], 58), group_orders[g], group_early[g], group_clocked[g], group_failed[g],
               group_window[g], group_request[g], group_release[g], group_edges[g], group_hold[g],
               group_margin[g] < NO_MARGIN_NS ? $sformatf("%7.3f ns", group_margin[g]) : "   none", group_sync[g]);

    begin
      int least  = 0;
      int latest = 0;
      for (int g = 1; g < GROUPS; g++) begin
        if (group_margin[g] < group_margin[least])
          least = g;
        if (group_hold[g] > group_hold[latest])
          latest = g;
      end
      if (group_margin[least] < NO_MARGIN_NS)
        $display("  least margin of the hold %0.3f ns (%s), latest setting %0.3f ns (%s)",
                 group_margin[least], GROUP_NAME[least], group_hold[latest], GROUP_NAME[latest]);
      else
        $display("  no margin of the hold measured");
    end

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

      if (errors == 0 && failed_orders == 0 && early_orders == 0 && observed == REGISTERS) begin
        $display("RESET RELEASE PASS %0d orders, %0d registers observed, no early release, no register kept a value",
                 orders, observed);
      end else begin
        $display("RESET RELEASE FAIL %0d orders, %0d of %0d registers observed, %0d orders with an early release (longest %0.3f ns, %0d core edges), %0d registers and %0d stream registers kept a value, %0d orders failed, %0d memory writes, %0d errors",
                 orders, observed, REGISTERS, early_orders, longest_ns, longest_edges, kept, copies, failed_orders, memory_writes, errors);
        $error("reset release check failed");
      end
    end
    $finish;
  end

endmodule
