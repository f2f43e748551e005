// ---------------------------------------------------------------------------
// seabreeze_tmo_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

module seabreeze_tmo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tmo_model_pkg::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam real STREAM_PERIOD_NS = 13.468;

  // Minimum reset lengths of the specification. The stream reset must cover
  // the flush request, and the core reset must cover the tready clear, the
  // staging drain and both synchronizers of the core reset handshake.
  localparam int STREAM_RESET_STREAM_CYCLES = 2;
  localparam int CORE_RESET_STREAM_CYCLES   = 5;
  localparam int CORE_RESET_CORE_CYCLES     = 4;

  // A synchronous clear of s_axis_tready after two synchronizer stages
  localparam int TREADY_CLEAR_STREAM_EDGES  = 3;

  // A frame cut before this many lines writes no level 4 or level 5 row.
  localparam int FIRST_GRID_ROW_LINES = 62;

  // Port to port latency window of a lone beat. The upper bound adds the
  // crossing to the 26-cycle limit from the FIFO read to the output register,
  // which is up to three stream cycles of staging and write and four core
  // cycles of synchronizer and read. No beat passes faster than the
  // 25-cycle pipeline.
  localparam int LATENCY_MIN_CORE_CYCLES   = 25;
  localparam int LATENCY_MAX_CORE_CYCLES   = 30;
  localparam int LATENCY_MAX_STREAM_CYCLES = 3;

  localparam int PATTERN_EDGE    = 0;
  localparam int PATTERN_RANDOM  = 1;
  localparam int PATTERN_RAMP    = 2;
  localparam int PATTERN_EXTREME = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;

  localparam int  MAX_FAILURES   = 20;
  localparam int  STALL_CYCLES   = 6000;
  localparam real WATCHDOG_NS    = 3.0e6;
  localparam int  PACKET_QUIET   = 100;

  // A 64 x 16 frame has drained and flushed its grids about 80 core cycles
  // after its last input beat.
  localparam int  FLUSH_SWEEP_CYCLES = 90;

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
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  assign scan_en   = 1'b0;
  assign scan_in   = 8'h00;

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
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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
  // Random numbers
  // ===========================================================================

  int unsigned test_random  = 32'h6C078965;
  int unsigned ready_random = 32'h2545F491;
  int unsigned noise_random = 32'h9E3779B9;

  function automatic int unsigned scramble(int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int unsigned draw(int unsigned limit);
    test_random = scramble(test_random);
    return test_random % limit;
  endfunction

  function automatic int unsigned hash(int unsigned a, int unsigned b, int unsigned c);
    int unsigned value;
    value = (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77) ^ (c * 32'hC2B2AE3D) ^ 32'h27D4EB2F;
    value = scramble(value | 32'h1);
    return scramble(value);
  endfunction

  // ===========================================================================
  // Failures
  // ===========================================================================

  string test_name;
  int    failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_FAILURES)
      $display("BENCH FAIL %0.3f ns test=%s: %s", $realtime, test_name, message);
    if (failures == MAX_FAILURES) begin
      $display("BENCH FAIL test=%s: stopped after %0d failures", test_name, failures);
      $error("test %s failed", test_name);
      $finish;
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not finish");
    $error("test %s timed out", test_name);
    $finish;
  end

  // ===========================================================================
  // Reference decoder
  // ===========================================================================

  typedef enum int {PACKET_IDLE, PACKET_SECOND, PACKET_SKIP} packet_state_t;

  typedef struct {
    logic [63:0] data;
    bit          known;
    bit          sof;
    bit          eol;
    bit          optional;
    int          frame;
    int          line;
    int          beat;
    longint      order;
    bit          timed;
    realtime     accepted;
  } expect_t;

  tmo_model      model;
  tmo_config_t   shadow_config;
  tmo_config_t   active_config;
  packet_state_t packet_state    = PACKET_IDLE;
  logic [71:0]   packet_first    = '0;
  bit            packet_pending  = 1'b0;
  longint        packet_sequence = 0;
  int            packet_quiet    = 0;
  bit            frame_open      = 1'b0;
  bit            frame_receiving = 1'b0;
  int            frame_number    = 0;
  int            frame_line      = 0;
  int            frame_beat      = 0;
  longint        accept_count    = 0;

  expect_t       expect_queue[$];
  int            timed_frame = -1;
  real           latency_min_ns = 1.0e9;
  real           latency_max_ns = 0.0;
  int            required_outstanding = 0;
  int            sof_outstanding      = 0;
  int            frame_outstanding[int];

  function automatic tmo_config_t packet_config(logic [71:0] first, logic [71:0] second);
    tmo_config_t settings;
    settings.width        = 32'(first[10:0]);
    settings.height       = 32'(first[26:16]);
    settings.la_default   = 32'(first[47:32]);
    settings.exponent     = 32'(first[55:48]);
    settings.sigma_offset = 32'($signed(first[71:56]));
    settings.rate_up      = 32'(second[7:0]);
    settings.rate_down    = 32'(second[15:8]);
    return settings;
  endfunction

  function automatic void push_expected(logic [71:0] data, bit sof, bit eol);
    expect_t entry;
    entry.known    = model.beat_known(frame_beat, frame_line);
    entry.data     = model.expected_beat(frame_beat, frame_line, data);
    entry.sof      = sof;
    entry.eol      = eol;
    entry.optional = 1'b0;
    entry.frame    = frame_number;
    entry.line     = frame_line;
    entry.beat     = frame_beat;
    entry.order    = accept_count;
    entry.timed    = (frame_number == timed_frame) && !sof;
    entry.accepted = $realtime;
    expect_queue.push_back(entry);
    required_outstanding++;
    if (sof)
      sof_outstanding++;
    frame_outstanding[frame_number] = frame_outstanding[frame_number] + 1;
  endfunction

  // Beats still queued may be lost to a reset, so they become a tail that
  // the design can cut short.
  function automatic void cut_expected();
    foreach (expect_queue[index])
      if (!expect_queue[index].optional) begin
        expect_queue[index].optional = 1'b1;
        required_outstanding--;
        if (expect_queue[index].sof)
          sof_outstanding--;
      end
  endfunction

  function automatic void drop_cut_beats();
    while (expect_queue.size() > 0 && expect_queue[0].optional) begin
      frame_outstanding[expect_queue[0].frame] = frame_outstanding[expect_queue[0].frame] - 1;
      void'(expect_queue.pop_front());
    end
  endfunction

  function automatic void accept_config(logic [71:0] data, logic last);
    tmo_config_t candidate;
    case (packet_state)
      PACKET_IDLE:
        if (!last) begin
          packet_first = data;
          packet_state = PACKET_SECOND;
        end
      PACKET_SECOND:
        if (last) begin
          candidate = packet_config(packet_first, data);
          if (tmo_config_legal(candidate)) begin
            shadow_config   = candidate;
            packet_pending  = 1'b1;
            packet_sequence = accept_count;
            packet_quiet    = 0;
          end
          packet_state = PACKET_IDLE;
        end else begin
          packet_state = PACKET_SKIP;
        end
      default:
        if (last)
          packet_state = PACKET_IDLE;
    endcase
  endfunction

  function automatic void accept_pixel(logic [71:0] data, logic sof, logic last);
    int beats_per_line;

    // a pixel beat ends any packet
    packet_state = PACKET_IDLE;

    if (sof) begin
      if (frame_open)
        model.end_frame(frame_line);
      active_config = shadow_config;
      model.start_frame(active_config);
      frame_number++;
      frame_outstanding[frame_number] = 0;
      frame_open      = 1'b1;
      frame_receiving = 1'b1;
      frame_line      = 0;
      frame_beat      = 0;
    end
    if (!frame_receiving)
      return;

    beats_per_line = int'(active_config.width / 2);
    if (last != (frame_beat == beats_per_line - 1))
      fail($sformatf("bench sequence error: tlast %0b at beat %0d of a %0d-beat line", last, frame_beat,
                     beats_per_line));
    if (frame_line < int'(active_config.height)) begin
      push_expected(data, sof, last);
      model.put_beat(frame_beat, frame_line, data);
    end

    if (last) begin
      frame_line++;
      frame_beat = 0;
    end else begin
      frame_beat++;
    end
  endfunction

  function automatic void accept_beat(logic [71:0] data, logic [1:0] user, logic last);
    accept_count++;
    if (s_axis_aresetn !== 1'b1)
      fail("beat accepted while s_axis_aresetn is low");

    // lost with the core reset
    if (core_rst_n !== 1'b1)
      return;

    if (user[1])
      accept_config(data, last);
    else
      accept_pixel(data, user[0], last);
  endfunction

  function automatic void note_stream_reset();
    packet_state    = PACKET_IDLE;
    frame_receiving = 1'b0;
    if (frame_open) begin
      model.end_frame(frame_line);
      if (frame_line < int'(active_config.height) ? frame_line >= FIRST_GRID_ROW_LINES
                                                   : frame_outstanding[frame_number] > 0)
        model.invalidate_state();
      frame_open = 1'b0;
    end
    cut_expected();
  endfunction

  function automatic void note_core_reset();
    model.core_reset();
    shadow_config   = tmo_reset_config();
    active_config   = shadow_config;
    packet_state    = PACKET_IDLE;
    packet_pending  = 1'b0;
    frame_open      = 1'b0;
    frame_receiving = 1'b0;
    cut_expected();
  endfunction

  function automatic void note_core_release();
    cut_expected();
    drop_cut_beats();
  endfunction

  // A packet still in the FIFO would be lost to a flush, and a frame whose
  // first beat is not yet out would leave its cut tail ambiguous.
  function automatic bit stream_reset_safe();
    return !packet_pending && sof_outstanding == 0;
  endfunction

  // ===========================================================================
  // Input stream
  // ===========================================================================

  typedef struct {
    logic [71:0] data;
    logic [1:0]  user;
    logic        last;
    int          gap;
  } beat_t;

  beat_t   stream_queue[$];
  beat_t   stream_beat;
  bit      stream_loaded  = 1'b0;
  bit      stream_showing = 1'b0;
  int      stream_idle    = 0;
  longint  stream_cycle   = 0;
  realtime stream_edge_time = 0.0;
  int      core_reset_stream_edges = 0;
  longint  progress = 0;
  bit      checks_enabled = 1'b0;

  always @(posedge s_axis_aclk) begin
    stream_edge_time = $realtime;
    stream_cycle++;
    if (checks_enabled)
      check_input_port();

    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      accept_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      stream_showing = 1'b0;
      progress++;
    end

    if (!stream_showing && !stream_loaded && stream_queue.size() > 0) begin
      stream_beat   = stream_queue.pop_front();
      stream_loaded = 1'b1;
      stream_idle   = stream_beat.gap;
    end
    if (stream_loaded) begin
      if (stream_idle > 0) begin
        stream_idle--;
      end else begin
        stream_loaded  = 1'b0;
        stream_showing = 1'b1;
      end
    end

    // idle cycles carry noise that the design must ignore
    noise_random = scramble(noise_random);
    s_axis_tvalid <= stream_showing;
    if (stream_showing) begin
      s_axis_tdata <= stream_beat.data;
      s_axis_tuser <= stream_beat.user;
      s_axis_tlast <= stream_beat.last;
    end else begin
      s_axis_tdata <= {noise_random[7:0], noise_random, ~noise_random};
      s_axis_tuser <= noise_random[17:16];
      s_axis_tlast <= noise_random[20];
    end
  end

  function automatic void check_input_port();
    if ($isunknown(s_axis_tready))
      fail("s_axis_tready is unknown");
    if (s_axis_aresetn === 1'b0 && s_axis_tready !== 1'b0)
      fail("s_axis_tready high while s_axis_aresetn is low");
    if (core_rst_n === 1'b0)
      core_reset_stream_edges++;
    else
      core_reset_stream_edges = 0;
    if (core_reset_stream_edges > TREADY_CLEAR_STREAM_EDGES && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready still high %0d stream edges into a core reset", core_reset_stream_edges - 1));
  endfunction

  function automatic bit stream_busy();
    return stream_queue.size() > 0 || stream_loaded || stream_showing;
  endfunction

  // The master leaves the port only while the design cannot take the beat.
  function automatic void stream_abort();
    if (s_axis_tready !== 1'b0)
      fail("bench sequence error: stream abort while s_axis_tready is high");
    stream_queue.delete();
    stream_loaded  = 1'b0;
    stream_showing = 1'b0;
  endfunction

  // ===========================================================================
  // Stream ready checks
  // ===========================================================================

  always @(s_axis_tready)
    if (checks_enabled && s_axis_aresetn === 1'b1 && $realtime != stream_edge_time)
      fail("s_axis_tready changed between s_axis_aclk edges");

  always @(negedge s_axis_aresetn) begin
    #(0.05);
    if (checks_enabled && s_axis_aresetn === 1'b0 && s_axis_tready !== 1'b0)
      fail("s_axis_tready not cleared by s_axis_aresetn");
  end

  always @(negedge core_rst_n) begin
    #(0.05);
    if (checks_enabled && scan_mode === 1'b1 && core_rst_n === 1'b0 && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid not cleared at once by core_rst_n in scan mode");
  end

  // ===========================================================================
  // Output stream
  // ===========================================================================

  int      ready_mode    = READY_ALWAYS;
  int      ready_density = 256;
  int      ready_pause   = 0;
  logic    ready_next;

  always @(posedge core_clk) begin
    ready_random = scramble(ready_random);
    if (ready_pause > 0) begin
      ready_next = 1'b0;
      ready_pause--;
    end else if (ready_mode == READY_RANDOM) begin
      ready_next = (ready_random[15:8] < ready_density);
    end else if (ready_mode == READY_TOGGLE) begin
      ready_next = (m_axis_tready !== 1'b1);
    end else begin
      ready_next = 1'b1;
    end
    m_axis_tready <= ready_next;
  end

  longint      core_cycle       = 0;
  realtime     core_edge_time   = 0.0;
  realtime     core_reset_start = 0.0;
  int          core_reset_count = 0;
  int          output_reset_mark = 0;
  bit          output_waiting   = 1'b0;
  logic [65:0] output_held      = '0;
  int          eol_transfers    = 0;
  int          beats_checked    = 0;
  int          beats_unknown    = 0;
  int          resets_applied   = 0;
  real         frame_first_ns[int];
  real         frame_last_ns[int];
  int          frame_transfers[int];

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    core_cycle++;
    if (checks_enabled)
      check_output_port();
  end

  function automatic real core_reset_ns();
    return CORE_RESET_STREAM_CYCLES * STREAM_PERIOD_NS + CORE_RESET_CORE_CYCLES * core_period_ns;
  endfunction

  function automatic void check_output_port();
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");
    if (s_axis_aresetn === 1'b0 && s_axis_tready !== 1'b0)
      fail("s_axis_tready high while s_axis_aresetn is low");
    if (core_rst_n === 1'b0 && $realtime - core_reset_start >= core_reset_ns() - core_period_ns
        && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid high at the end of a core reset");
    if (m_axis_tvalid !== 1'b1 && (m_axis_tdata !== '0 || m_axis_tuser !== 1'b0 || m_axis_tlast !== 1'b0))
      fail($sformatf("m_axis outputs not zero while m_axis_tvalid is low: tdata %h tuser %b tlast %b",
                     m_axis_tdata, m_axis_tuser, m_axis_tlast));
    if (output_waiting && core_rst_n === 1'b1 && output_reset_mark == core_reset_count
        && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_held))
      fail("m_axis beat changed or withdrawn while m_axis_tready was low");

    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      check_transfer();

    output_waiting    = (m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1);
    output_held       = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    output_reset_mark = core_reset_count;

    if (!packet_pending)
      packet_quiet = 0;
    else if (expect_queue.size() == 0 || expect_queue[0].order > packet_sequence)
      packet_quiet++;
    else
      packet_quiet = 0;
    if (packet_quiet >= PACKET_QUIET)
      packet_pending = 1'b0;
  endfunction

  function automatic void check_transfer();
    expect_t entry;
    string   place;

    progress++;

    // the first beat of the next frame ends the tail of a cut frame
    if (expect_queue.size() > 0 && expect_queue[0].optional && !expect_queue[0].sof && m_axis_tuser === 1'b1)
      drop_cut_beats();
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat with none outstanding: tdata %h tuser %b tlast %b", m_axis_tdata,
                     m_axis_tuser, m_axis_tlast));
      return;
    end

    entry = expect_queue.pop_front();
    if (!entry.optional) begin
      required_outstanding--;
      if (entry.sof)
        sof_outstanding--;
    end
    frame_outstanding[entry.frame] = frame_outstanding[entry.frame] - 1;
    place = $sformatf("frame %0d line %0d beat %0d", entry.frame, entry.line, entry.beat);

    if (m_axis_tuser !== entry.sof)
      fail($sformatf("%s: m_axis_tuser %b, expected %b", place, m_axis_tuser, entry.sof));
    if (m_axis_tlast !== entry.eol)
      fail($sformatf("%s: m_axis_tlast %b, expected %b", place, m_axis_tlast, entry.eol));
    if (entry.known) begin
      beats_checked++;
      if (m_axis_tdata !== entry.data)
        fail($sformatf("%s: m_axis_tdata %h, expected %h", place, m_axis_tdata, entry.data));
    end else begin
      beats_unknown++;
      if ($isunknown(m_axis_tdata) || m_axis_tdata[63:60] !== 4'h0)
        fail($sformatf("%s: m_axis_tdata %h unknown or with upper bits set", place, m_axis_tdata));
    end

    if (entry.timed) begin
      if ($realtime - entry.accepted < latency_min_ns)
        latency_min_ns = $realtime - entry.accepted;
      if ($realtime - entry.accepted > latency_max_ns)
        latency_max_ns = $realtime - entry.accepted;
    end

    if (m_axis_tlast === 1'b1)
      eol_transfers++;
    if (!frame_transfers.exists(entry.frame)) begin
      frame_transfers[entry.frame] = 0;
      frame_first_ns[entry.frame]  = $realtime;
    end
    frame_transfers[entry.frame] = frame_transfers[entry.frame] + 1;
    frame_last_ns[entry.frame]   = $realtime;

    if (packet_pending && entry.order > packet_sequence)
      packet_pending = 1'b0;
  endfunction

  // ===========================================================================
  // Waits and resets
  // ===========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.01);
  endtask

  task automatic stream_wait(int cycles);
    repeat (cycles) @(posedge s_axis_aclk);
    #(0.01);
  endtask

  // Reset edges keep clear of every clock edge, so no flop sees a race.
  function automatic bit clear_of_edges(realtime now);
    real phase;
    real half;
    half  = STREAM_PERIOD_NS / 2.0;
    phase = now - stream_edge_time;
    phase = phase - half * $floor(phase / half);
    if (phase < 0.5 || phase > half - 0.5)
      return 1'b0;
    half  = core_period_ns / 2.0;
    phase = now - core_edge_time;
    phase = phase - half * $floor(phase / half);
    if (phase < 0.5 || phase > half - 0.5)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_clear_of_edges();
    while (!clear_of_edges($realtime))
      #(0.25);
  endtask

  task automatic wait_stream_reset_safe();
    longint seen;
    int     cycles;
    seen   = progress;
    cycles = 0;
    while (!stream_reset_safe()) begin
      core_wait(1);
      cycles = (progress != seen) ? 0 : cycles + 1;
      seen   = progress;
      if (cycles > STALL_CYCLES) begin
        fail("no safe point for a stream reset: a packet or a frame start is still outstanding");
        return;
      end
    end
  endtask

  realtime reset_start       = 0.0;
  bit      reset_stream_part = 1'b0;
  bit      reset_core_part   = 1'b0;

  task automatic reset_assert(bit stream_part, bit core_part, bit abort);
    bit ready;
    ready = 1'b0;
    while (!ready) begin
      if (stream_part)
        wait_stream_reset_safe();
      wait_clear_of_edges();
      ready = !stream_part || stream_reset_safe();
    end

    reset_start       = $realtime;
    reset_stream_part = stream_part;
    reset_core_part   = core_part;
    resets_applied++;
    if (core_part) begin
      core_rst_n       = 1'b0;
      core_reset_start = $realtime;
      core_reset_count++;
      note_core_reset();
    end
    if (stream_part) begin
      s_axis_aresetn = 1'b0;
      note_stream_reset();
    end

    // beats taken before s_axis_tready falls are lost with the core reset
    if (core_part || abort)
      wait_ready_low();
    if (abort)
      stream_abort();
  endtask

  task automatic wait_ready_low();
    int edges;
    edges = 0;
    while (s_axis_tready !== 1'b0 && edges <= TREADY_CLEAR_STREAM_EDGES) begin
      stream_wait(1);
      edges++;
    end
  endtask

  task automatic release_stream_at(realtime when);
    if (when > $realtime)
      #(when - $realtime);
    wait_clear_of_edges();
    s_axis_aresetn = 1'b1;
  endtask

  task automatic release_core_at(realtime when);
    if (when > $realtime)
      #(when - $realtime);
    wait_clear_of_edges();
    core_rst_n = 1'b1;
    note_core_release();
  endtask

  task automatic reset_release(int stream_cycles, int core_stream_cycles, int core_core_cycles);
    realtime stream_end;
    realtime core_end;
    stream_end = reset_start + stream_cycles * STREAM_PERIOD_NS;
    core_end   = reset_start + core_stream_cycles * STREAM_PERIOD_NS + core_core_cycles * core_period_ns;
    if (reset_stream_part && (!reset_core_part || stream_end <= core_end)) begin
      release_stream_at(stream_end);
      if (reset_core_part)
        release_core_at(core_end);
    end else begin
      if (reset_core_part)
        release_core_at(core_end);
      if (reset_stream_part)
        release_stream_at(stream_end);
    end
  endtask

  task automatic reset_release_minimum();
    reset_release(STREAM_RESET_STREAM_CYCLES, CORE_RESET_STREAM_CYCLES, CORE_RESET_CORE_CYCLES);
  endtask

  task automatic power_up();
    core_rst_n     = 1'b0;
    s_axis_aresetn = 1'b0;
    note_core_reset();
    #(20 * STREAM_PERIOD_NS);
    wait_clear_of_edges();
    s_axis_aresetn = 1'b1;
    #(3 * core_period_ns);
    wait_clear_of_edges();
    core_rst_n = 1'b1;
    note_core_release();
    checks_enabled = 1'b1;
  endtask

  // Waits while the design makes progress, and fails when it stops.
  task automatic wait_drained();
    longint seen;
    int     idle;
    seen = progress;
    idle = 0;
    while (stream_busy() || required_outstanding > 0) begin
      core_wait(1);
      idle = (progress != seen) ? 0 : idle + 1;
      seen = progress;
      if (idle > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d core cycles: %0d input beats queued, %0d output beats outstanding",
                       STALL_CYCLES, stream_queue.size(), required_outstanding));
        return;
      end
    end
  endtask

  task automatic wait_accepted(longint count);
    longint seen;
    int     cycles;
    seen   = progress;
    cycles = 0;
    while (accept_count < count) begin
      stream_wait(1);
      cycles = (progress != seen) ? 0 : cycles + 1;
      seen   = progress;
      if (cycles > STALL_CYCLES) begin
        fail("input beats not accepted");
        return;
      end
    end
  endtask

  task automatic wait_next_accept();
    wait_accepted(accept_count + 1);
  endtask

  task automatic wait_input_idle();
    wait_accepted(accept_count + stream_queue.size() + longint'(stream_loaded || stream_showing));
  endtask

  task automatic wait_next_line_out();
    int old;
    int cycles;
    old    = eol_transfers;
    cycles = 0;
    while (eol_transfers == old) begin
      core_wait(1);
      cycles++;
      if (cycles > STALL_CYCLES) begin
        fail("no line end at the output");
        return;
      end
    end
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  int unsigned frame_seed = 0;

  function automatic tmo_config_t make_config(int unsigned width, int unsigned height,
                                              int unsigned exponent = 'h40, int sigma_offset = 0,
                                              int unsigned rate_up = 'h1F, int unsigned rate_down = 'h1F,
                                              int unsigned la_default = 'h0800);
    tmo_config_t settings;
    settings.width        = width;
    settings.height       = height;
    settings.la_default   = la_default;
    settings.exponent     = exponent;
    settings.sigma_offset = sigma_offset;
    settings.rate_up      = rate_up;
    settings.rate_down    = rate_down;
    return settings;
  endfunction

  function automatic void send_beat(logic [71:0] data, logic [1:0] user, logic last, int gap);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap  = gap;
    stream_queue.push_back(beat);
  endfunction

  function automatic void send_packet(tmo_config_t settings, int gap = 2, logic [1:0] user = 2'b10);
    send_beat(tmo_packet_beat(settings, 0), user, 1'b0, gap);
    send_beat(tmo_packet_beat(settings, 1), user, 1'b1, 0);
  endfunction

  function automatic logic [35:0] make_pixel(int pattern, int unsigned seed, int unsigned x, int unsigned y,
                                             int unsigned width, int unsigned height);
    int unsigned noise;
    int unsigned more;
    int unsigned level;
    int unsigned channel[3];
    noise = hash(seed, x, y);
    more  = scramble(noise);
    case (pattern)
      PATTERN_EDGE: begin
        level = ((x < width / 2 + 5 + seed % 16) != (y < height / 2 + 3)) ? 3600 : 40;
        for (int color = 0; color < 3; color++)
          channel[color] = level + ((noise >> (8 * color)) & 255);
      end
      PATTERN_RANDOM: begin
        channel[0] = noise & 4095;
        channel[1] = (noise >> 12) & 4095;
        channel[2] = more & 4095;
      end
      PATTERN_RAMP: begin
        level = (x * 4096 / width + y * 61 + seed * 97) % 4096;
        for (int color = 0; color < 3; color++)
          channel[color] = (level + 300 * color + ((noise >> (4 * color)) & 15)) % 4096;
      end
      default: begin
        for (int color = 0; color < 3; color++)
          case ((noise >> (2 * color)) & 3)
            0:       channel[color] = 0;
            1:       channel[color] = 1;
            2:       channel[color] = 4095;
            default: channel[color] = (more >> (10 * color)) & 4095;
          endcase
      end
    endcase
    return {12'(channel[2]), 12'(channel[1]), 12'(channel[0])};
  endfunction

  // Lines of one frame, with the frame start on line 0
  function automatic void send_lines(int unsigned width, int unsigned height, int unsigned first, int unsigned count,
                                     int pattern, int blank = 24, int gap_percent = 0, int spacing = 0);
    logic [71:0] data;
    int          gap;
    if (first == 0)
      frame_seed++;
    for (int unsigned line = first; line < first + count; line++)
      for (int unsigned beat = 0; beat < width / 2; beat++) begin
        data = {make_pixel(pattern, frame_seed, 2 * beat + 1, line, width, height),
                make_pixel(pattern, frame_seed, 2 * beat, line, width, height)};
        if (line == 0 && beat == 0)
          gap = blank;
        else if (spacing > 0)
          gap = spacing;
        else if (gap_percent > 0 && draw(100) < gap_percent)
          gap = 1 + draw(4);
        else
          gap = 0;
        send_beat(data, {1'b0, line == 0 && beat == 0}, beat == width / 2 - 1, gap);
      end
  endfunction

  function automatic void send_frame(tmo_config_t settings, int pattern, int blank = 24, int gap_percent = 0);
    send_lines(settings.width, settings.height, 0, settings.height, pattern, blank, gap_percent);
  endfunction

  // ===========================================================================
  // Workload
  // ===========================================================================

  task automatic test_workload();
    tmo_config_t settings;
    real         span_ns;
    real         rate;

    settings = make_config(256, 64, 'h48, -1024, 'h30, 'h18, 'h0600);
    send_packet(settings);
    send_frame(settings, PATTERN_EDGE, 48);
    send_frame(settings, PATTERN_EDGE, 48);
    send_frame(settings, PATTERN_RAMP, 48);
    wait_drained();

    // Rate over the intervals between the first and the last transfer
    if (!frame_transfers.exists(2) || frame_transfers[2] != 256 / 2 * 64) begin
      fail("the second frame did not come out whole");
    end else begin
      span_ns = frame_last_ns[2] - frame_first_ns[2];
      rate    = 2.0 * (frame_transfers[2] - 1) * 1000.0 / span_ns;
      $display("FIGURE mpixel_per_s %0.2f", rate);
    end
  endtask

  // ===========================================================================
  // Backpressure
  // ===========================================================================

  task automatic test_backpressure();
    tmo_config_t sizes[4];
    tmo_config_t settings;
    tmo_config_t tall;
    int          densities[4];
    int          choice;

    sizes[0] = make_config(64, 16, 'h40, 0, 'h1F, 'h1F);
    sizes[1] = make_config(128, 32, 'h58, 512, 'h40, 'h08);
    sizes[2] = make_config(200, 16, 'h30, -2048, 'h10, 'h70);
    sizes[3] = make_config(96, 32, 'h80, 1024, 'h00, 'hFF);
    tall     = make_config(196, 160, 'h4C, -640, 'h38, 'h58, 'h0580);
    densities[0] = 230;
    densities[1] = 150;
    densities[2] = 90;
    densities[3] = 40;

    ready_mode = READY_RANDOM;
    choice     = draw(4);
    for (int frame = 0; frame < 6; frame++) begin
      if (frame == 0 || draw(2) == 0) begin
        choice   = (choice + 1 + draw(3)) % 4;
        settings = sizes[choice];
        send_packet(settings, draw(8));
      end
      send_frame(settings, draw(4), 8 + draw(40), (frame % 2) * 30);
    end

    // tall frames update the grids while pixels stream and stall
    send_packet(tall, draw(8));
    send_frame(tall, PATTERN_EDGE, draw(20), 20);
    send_frame(tall, PATTERN_RANDOM, draw(20), 30);

    while (stream_busy() || required_outstanding > 0) begin
      ready_density = densities[draw(4)];
      core_wait(200 + draw(400));
      if (failures > 0)
        break;
    end
    ready_mode = READY_ALWAYS;
    wait_drained();
  endtask

  // ===========================================================================
  // Output stalls at every phase
  // ===========================================================================

  task automatic test_stall_sweep();
    tmo_config_t settings;

    settings = make_config(64, 16, 'h50, -512, 'h28, 'h14);
    send_packet(settings);
    send_frame(settings, PATTERN_EDGE, 16);

    // Each stall starts a given number of cycles after a line ends at the
    // output, which walks it over every phase of the reduce and grid reads.
    for (int length = 1; length <= 3; length++)
      for (int start = 0; start < 72; start++) begin
        if (stream_queue.size() < 400)
          send_frame(settings, (start % 2 == 0) ? PATTERN_EDGE : PATTERN_RANDOM, 16);
        wait_next_line_out();
        core_wait(start);
        ready_pause = length;
        core_wait(length + 1);
        if (failures > 0)
          return;
      end
    wait_drained();

    ready_mode = READY_TOGGLE;
    send_frame(settings, PATTERN_RAMP, 16);
    send_frame(settings, PATTERN_EDGE, 16);
    wait_drained();
    ready_mode = READY_ALWAYS;
  endtask

  // ===========================================================================
  // Configuration packets
  // ===========================================================================

  task automatic test_config();
    tmo_config_t first;
    tmo_config_t second;
    tmo_config_t third;
    tmo_config_t bad;
    tmo_config_t other;
    tmo_config_t widest;
    tmo_config_t tallest;

    // sizes 256x64, 200x48 and 64x16, each after the frame that precedes it
    first = make_config(256, 64, 'h50, -1024, 'h30, 'h18, 'h0600);
    send_packet(first);
    send_frame(first, PATTERN_EDGE);
    second = make_config(200, 48, 'h38, 'h0800, 'h10, 'h60, 'h0A00);
    send_packet(second);
    send_lines(200, 48, 0, 20, PATTERN_EDGE);

    // a packet between two lines takes effect at the next frame start
    third = make_config(64, 16, 'h60, -'h1800, 'hFF, 'h00, 16);
    send_packet(third, 0);
    send_lines(200, 48, 20, 28, PATTERN_EDGE);
    send_frame(third, PATTERN_RANDOM);
    send_frame(third, PATTERN_EXTREME);
    wait_drained();

    // packets with a field out of range
    other = make_config(64, 16, 'h20, 'h0400, 'h05, 'h05, 'h0300);
    bad = other;
    bad.width = 66;
    send_packet(bad);
    bad.width = 60;
    send_packet(bad);
    bad.width = 1924;
    send_packet(bad);
    bad = other;
    bad.height = 15;
    send_packet(bad);
    bad.height = 14;
    send_packet(bad);
    bad.height = 1082;
    send_packet(bad);
    bad = other;
    bad.la_default = 15;
    send_packet(bad);
    send_frame(third, PATTERN_EDGE);
    wait_drained();

    // packets of the wrong shape
    send_beat(tmo_packet_beat(other, 0), 2'b10, 1'b1, 3);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b1, 0);
    send_beat(tmo_packet_beat(other, 0), 2'b10, 1'b0, 3);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b0, 0);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b1, 0);
    send_beat(tmo_packet_beat(other, 0), 2'b10, 1'b0, 3);
    send_frame(third, PATTERN_RAMP);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b1, 3);
    send_frame(third, PATTERN_EDGE);
    wait_drained();

    // a long packet is skipped up to its tlast
    send_beat(tmo_packet_beat(other, 0), 2'b10, 1'b0, 3);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b0, 0);
    send_beat(tmo_packet_beat(other, 0), 2'b10, 1'b0, 0);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b0, 2);
    send_beat(tmo_packet_beat(other, 1), 2'b10, 1'b1, 0);
    send_frame(third, PATTERN_RANDOM);
    wait_drained();

    // a pixel beat ends a packet or a skip, and the next beat starts a packet
    send_beat(tmo_packet_beat(second, 0), 2'b10, 1'b0, 3);
    send_frame(third, PATTERN_EDGE, 0);
    send_packet(other, 0);
    send_frame(other, PATTERN_RAMP);
    send_lines(64, 16, 0, 7, PATTERN_RANDOM);
    send_beat(tmo_packet_beat(second, 0), 2'b10, 1'b0, 0);
    send_beat(tmo_packet_beat(second, 1), 2'b10, 1'b0, 0);
    send_lines(64, 16, 7, 9, PATTERN_RANDOM);
    send_packet(third, 0);
    send_frame(third, PATTERN_EDGE);
    wait_drained();

    // the widest and the tallest frames, back to back
    widest  = make_config(1920, 16, 'h44, -768, 'h40, 'h20, 'h0700);
    tallest = make_config(64, 1080, 'h3A, 512, 'h60, 'h30, 'h0500);
    send_packet(widest);
    send_frame(widest, PATTERN_EDGE, 0);
    send_frame(widest, PATTERN_RANDOM, 0);
    send_packet(tallest, 0);
    send_frame(tallest, PATTERN_EDGE, 0);
    send_frame(tallest, PATTERN_RAMP, 0, 40);
    wait_drained();

    // two packets before one frame start: the later one holds
    send_packet(other);
    send_packet(first);
    send_lines(256, 64, 0, 4, PATTERN_RANDOM);

    // a frame cut short, then a frame with extra lines
    send_packet(third);
    send_lines(64, 16, 0, 10, PATTERN_RAMP);
    send_lines(64, 16, 0, 18, PATTERN_EDGE);
    send_frame(third, PATTERN_RANDOM);
    wait_drained();

    // both tuser bits mark a configuration beat
    send_packet(other, 2, 2'b11);
    send_frame(other, PATTERN_EDGE);
    wait_drained();

    // field limits
    send_packet(make_config(64, 16, 'h00, 'h7FFF, 'hFF, 'hFF, 'hFFFF));
    send_lines(64, 16, 0, 4, PATTERN_EXTREME);
    send_packet(make_config(64, 16, 'hFF, -'h8000, 'h00, 'h00, 16));
    send_lines(64, 16, 0, 4, PATTERN_EXTREME);
    send_packet(make_config(64, 16, 'hFF, 'h7FFF, 'h80, 'h7F, 'h0040));
    send_lines(64, 16, 0, 4, PATTERN_RANDOM);
    send_packet(make_config(64, 16, 'h01, -'h8000, 'h01, 'hFE, 'hFFFF));
    send_lines(64, 16, 0, 4, PATTERN_RANDOM);
    wait_drained();

    // lone beats through an idle pipeline
    timed_frame = frame_number + 1;
    send_packet(third);
    send_lines(64, 16, 0, 4, PATTERN_RAMP, 24, 0, 40);
    wait_drained();
    $display("port latency %0.1f to %0.1f ns", latency_min_ns, latency_max_ns);
    if (latency_min_ns < LATENCY_MIN_CORE_CYCLES * core_period_ns
        || latency_max_ns > LATENCY_MAX_CORE_CYCLES * core_period_ns + LATENCY_MAX_STREAM_CYCLES * STREAM_PERIOD_NS)
      fail($sformatf("port latency %0.1f to %0.1f ns outside %0.1f to %0.1f ns", latency_min_ns, latency_max_ns,
                     LATENCY_MIN_CORE_CYCLES * core_period_ns,
                     LATENCY_MAX_CORE_CYCLES * core_period_ns + LATENCY_MAX_STREAM_CYCLES * STREAM_PERIOD_NS));
  endtask

  // ===========================================================================
  // First frame after a core reset or a size change
  // ===========================================================================

  task automatic test_first_frame();
    tmo_config_t short_frame;
    tmo_config_t tall;
    tmo_config_t wide;

    short_frame = make_config(64, 16, 'h40, 0, 'h40, 'h40);
    tall  = make_config(64, 128, 'h44, -256, 'h60, 'h20, 'h0500);
    wide  = make_config(96, 96, 'h3C, 256, 'h20, 'h60, 'h0900);
    send_packet(short_frame);
    send_frame(short_frame, PATTERN_EDGE);
    wait_drained();

    // cut short after level 4 rows 0 and 1 are written
    reset_assert(1'b0, 1'b1, 1'b0);
    reset_release(0, 2 * CORE_RESET_STREAM_CYCLES, CORE_RESET_CORE_CYCLES);
    send_packet(tall);
    send_lines(64, 128, 0, 100, PATTERN_EDGE);
    send_frame(tall, PATTERN_EDGE);
    send_frame(tall, PATTERN_RANDOM);
    wait_drained();

    // the same after a size change, cut after level 4 row 0
    send_packet(wide);
    send_lines(96, 96, 0, 70, PATTERN_EDGE);
    send_frame(wide, PATTERN_EDGE);
    wait_drained();
  endtask

  // ===========================================================================
  // Stream reset
  // ===========================================================================

  task automatic test_stream_reset();
    tmo_config_t base;
    tmo_config_t wider;
    tmo_config_t settle;

    base   = make_config(64, 16, 'h48, -512, 'h30, 'h20);
    wider  = make_config(96, 16, 'h38, 768, 'hFF, 'hFF, 'h0400);
    settle = make_config(64, 64, 'h40, 0, 'hFF, 'hFF, 'h0400);
    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    send_frame(base, PATTERN_RANDOM);

    // mid-frame at minimum length, a frame start waiting at the port
    wait_accepted(accept_count + stream_queue.size() - 200);
    reset_assert(1'b1, 1'b0, 1'b1);
    send_frame(base, PATTERN_EDGE, 0);
    reset_release_minimum();
    send_frame(base, PATTERN_RAMP);

    // a packet after the reset applies at the next frame start
    wait_accepted(accept_count + stream_queue.size() - 300);
    reset_assert(1'b1, 1'b0, 1'b1);
    send_packet(wider, 0);
    send_frame(wider, PATTERN_EDGE);
    reset_release(12, 0, 0);
    send_frame(wider, PATTERN_RANDOM);
    wait_drained();

    // in blanking the state stays exact
    reset_assert(1'b1, 1'b0, 1'b0);
    reset_release_minimum();
    send_frame(wider, PATTERN_EDGE, 0);
    wait_drained();

    // under backpressure, without abandoning the frame at the port
    ready_mode    = READY_RANDOM;
    ready_density = 50;
    send_frame(wider, PATTERN_RANDOM);
    send_frame(wider, PATTERN_EDGE);
    wait_accepted(accept_count + stream_queue.size() - 500);
    reset_assert(1'b1, 1'b0, 1'b0);
    reset_release(7, 0, 0);
    wait_drained();

    // a cut after the first grid row leaves the state unknown until rates
    // of 255 rewrite every row
    ready_density = 140;
    send_packet(settle);
    send_frame(settle, PATTERN_EDGE);
    send_frame(settle, PATTERN_RANDOM);
    wait_accepted(accept_count + stream_queue.size() - 64);
    reset_assert(1'b1, 1'b0, 1'b1);
    reset_release_minimum();
    send_frame(settle, PATTERN_RAMP);
    send_frame(settle, PATTERN_EDGE);
    wait_drained();
    ready_mode = READY_ALWAYS;
  endtask

  // ===========================================================================
  // Core reset
  // ===========================================================================

  task automatic test_core_reset();
    tmo_config_t base;
    tmo_config_t wide;
    tmo_config_t reset_values;

    base = make_config(64, 16, 'h48, -512, 'h30, 'h20, 'h0700);
    wide = make_config(1920, 16, 'h50, -256, 'h28, 'h38, 'h0680);
    reset_values = tmo_reset_config();
    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    send_frame(base, PATTERN_RANDOM);
    send_frame(base, PATTERN_EDGE);

    // mid-frame under a stalled output, the rest of the frame dropped
    wait_accepted(accept_count + stream_queue.size() - 300);
    ready_mode    = READY_RANDOM;
    ready_density = 0;
    core_wait(40);
    reset_assert(1'b0, 1'b1, 1'b0);
    reset_release(0, 20, 8);
    ready_mode = READY_ALWAYS;
    wait_drained();

    // the reset configuration is in force, three lines of it
    send_lines(reset_values.width, reset_values.height, 0, 3, PATTERN_EDGE);
    send_packet(base);
    send_frame(base, PATTERN_RAMP);
    send_frame(base, PATTERN_EDGE);
    wait_drained();

    // in blanking at minimum length, a packet waiting at the port
    reset_assert(1'b0, 1'b1, 1'b0);
    send_packet(base, 0);
    send_frame(base, PATTERN_RANDOM, 0);
    reset_release_minimum();
    wait_drained();

    // mid-frame at minimum length with the output flowing
    send_frame(base, PATTERN_EDGE);
    send_packet(base);
    send_frame(base, PATTERN_RAMP);
    wait_accepted(accept_count + 200);
    reset_assert(1'b0, 1'b1, 1'b0);
    reset_release_minimum();
    wait_drained();
    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    wait_drained();

    // in blanking while the grid flush runs, at every other cycle after the
    // last beat, each followed by a frame on the default adaptation
    for (int offset = 0; offset < FLUSH_SWEEP_CYCLES; offset += 2) begin
      send_packet(base, 0);
      send_frame(base, (offset % 4 == 0) ? PATTERN_EDGE : PATTERN_RANDOM, 0);
      wait_input_idle();
      core_wait(offset);
      reset_assert(1'b0, 1'b1, 1'b0);
      reset_release_minimum();
      if (failures > 0)
        return;
    end
    send_packet(base);
    send_frame(base, PATTERN_RAMP);
    wait_drained();

    // the same during a flush at the widest frame
    send_packet(wide, 0);
    send_frame(wide, PATTERN_EDGE, 0);
    wait_input_idle();
    core_wait(120);
    reset_assert(1'b0, 1'b1, 1'b0);
    reset_release_minimum();
    send_packet(base);
    send_frame(base, PATTERN_RANDOM);
    wait_drained();

    // In scan mode the reset ports reach the flops directly. The mode is
    // changed only while both resets are asserted.
    reset_assert(1'b1, 1'b1, 1'b0);
    scan_mode = 1'b1;
    reset_release_minimum();
    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    send_packet(base);
    send_frame(base, PATTERN_RANDOM);
    wait_accepted(accept_count + 300);
    reset_assert(1'b0, 1'b1, 1'b0);
    reset_release_minimum();
    wait_drained();
    send_packet(base);
    send_frame(base, PATTERN_RAMP);
    wait_accepted(accept_count + 100);
    reset_assert(1'b1, 1'b0, 1'b1);
    reset_release_minimum();
    send_frame(base, PATTERN_EDGE);
    wait_drained();
    reset_assert(1'b1, 1'b1, 1'b0);
    scan_mode = 1'b0;
    reset_release_minimum();
    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    wait_drained();
  endtask

  // ===========================================================================
  // Resets at minimum length across a beat transfer
  // ===========================================================================

  task automatic test_reset_sweep();
    tmo_config_t sizes[2];
    int          kind;

    sizes[0] = make_config(64, 16, 'h48, -512, 'h30, 'h20);
    sizes[1] = make_config(96, 16, 'h38, 256, 'h18, 'h40, 'h0600);

    // kinds: stream alone, core alone, both together
    send_packet(sizes[0]);
    send_frame(sizes[0], PATTERN_EDGE, 4);
    for (int iteration = 0; iteration < 96; iteration++) begin
      kind = iteration / 32;

      // the reference is the acceptance of a beat on the second line
      wait_accepted(accept_count + 2 + sizes[iteration % 2].width / 2 + 6);
      if (kind != 1)
        wait_stream_reset_safe();
      wait_next_accept();
      core_wait(iteration % 32);
      #(0.3 * core_period_ns);
      reset_assert(kind != 1, kind != 0, 1'b1);
      send_packet(sizes[(iteration + 1) % 2], 0);
      send_frame(sizes[(iteration + 1) % 2], (iteration % 3 == 0) ? PATTERN_RANDOM : PATTERN_EDGE, 4);
      reset_release_minimum();
      if (failures > 0)
        return;
    end

    send_packet(sizes[0]);
    send_frame(sizes[0], PATTERN_EDGE);
    send_frame(sizes[0], PATTERN_RANDOM);
    wait_drained();
  endtask

  // ===========================================================================
  // Resets inside a configuration packet
  // ===========================================================================

  task automatic test_packet_reset();
    tmo_config_t base;
    tmo_config_t interrupted;
    tmo_config_t reset_values;

    base         = make_config(64, 16, 'h48, -512, 'h30, 'h20);
    interrupted  = make_config(96, 16, 'h30, 1024, 'h50, 'h10, 'h0400);
    reset_values = tmo_reset_config();
    send_packet(base);
    send_lines(64, 16, 0, 2, PATTERN_EDGE);

    // A stream reset after the first beat, over its whole path to the
    // decoder, then with the second beat and with the first on the port.
    for (int offset = 0; offset < 27; offset++) begin
      wait_drained();
      wait_stream_reset_safe();
      send_beat(tmo_packet_beat(interrupted, 0), 2'b10, 1'b0, 1);
      if (offset < 24) begin
        wait_next_accept();
        core_wait(offset);
      end else begin
        if (offset < 26) begin
          send_beat(tmo_packet_beat(interrupted, 1), 2'b10, 1'b1, offset - 20);
          wait_next_accept();
        end
        while (!stream_showing)
          stream_wait(1);
        #(0.3 * STREAM_PERIOD_NS);
      end
      reset_assert(1'b1, 1'b0, 1'b1);
      send_beat(tmo_packet_beat(interrupted, 1), 2'b10, 1'b1, 0);
      send_lines(64, 16, 0, 2, PATTERN_RANDOM);
      reset_release_minimum();
      send_packet(interrupted);
      send_lines(96, 16, 0, 2, PATTERN_EDGE);
      send_packet(base);
      send_lines(64, 16, 0, 2, PATTERN_RAMP);
      if (failures > 0)
        return;
    end
    wait_drained();

    // a core reset after the first beat leaves the reset configuration
    for (int offset = 0; offset < 18; offset += 3) begin
      wait_drained();
      send_beat(tmo_packet_beat(interrupted, 0), 2'b10, 1'b0, 1);
      wait_next_accept();
      core_wait(offset);
      reset_assert(1'b0, 1'b1, 1'b1);
      send_beat(tmo_packet_beat(interrupted, 1), 2'b10, 1'b1, 0);
      send_lines(reset_values.width, reset_values.height, 0, 1, PATTERN_EDGE);
      reset_release_minimum();
      send_packet(base);
      send_lines(64, 16, 0, 2, PATTERN_RAMP);
      if (failures > 0)
        return;
    end

    send_packet(base);
    send_frame(base, PATTERN_EDGE);
    wait_drained();
  endtask

  // ===========================================================================
  // Resets from random traffic
  // ===========================================================================

  task automatic test_reset_random();
    tmo_config_t sizes[4];
    tmo_config_t settings;
    int          kind;
    int          lines;

    sizes[0] = make_config(64, 16, 'h48, -512, 'h30, 'h20);
    sizes[1] = make_config(96, 16, 'h38, 256, 'h18, 'h40, 'h0600);
    sizes[2] = make_config(128, 32, 'h60, -1536, 'hFF, 'hFF, 'h0A00);
    sizes[3] = make_config(64, 32, 'h20, 2048, 'h08, 'h80);

    for (int round = 0; round < 16; round++) begin
      ready_mode    = (draw(3) == 0) ? READY_ALWAYS : READY_RANDOM;
      ready_density = 40 + draw(216);
      settings      = sizes[draw(4)];
      send_packet(settings, draw(10));
      for (int frame = 0; frame < 2; frame++) begin
        lines = (draw(3) == 0) ? 2 * (1 + draw(settings.height / 2)) : settings.height;
        send_lines(settings.width, settings.height, 0, lines, draw(4), draw(30), draw(2) * 25);
      end

      wait_accepted(accept_count + draw(stream_queue.size() + 1));
      core_wait(draw(8));

      // a core reset leaves the reset configuration, so a packet must follow
      kind = draw(3);
      reset_assert(kind != 1, kind != 0, kind != 0 || draw(2) == 0);
      if (kind != 0 || draw(2) == 0)
        send_packet(sizes[draw(4)], 0);
      reset_release(STREAM_RESET_STREAM_CYCLES + draw(3) * draw(8),
                    CORE_RESET_STREAM_CYCLES + draw(3) * draw(8), CORE_RESET_CORE_CYCLES + draw(8));
      if (failures > 0)
        return;
    end

    ready_mode = READY_ALWAYS;
    wait_drained();
    send_packet(sizes[0]);
    send_frame(sizes[0], PATTERN_EDGE);
    wait_drained();
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int seed;

  initial begin
    scan_mode      = 1'b0;
    s_axis_tvalid  = 1'b0;
    s_axis_tdata   = '0;
    s_axis_tuser   = '0;
    s_axis_tlast   = 1'b0;
    m_axis_tready  = 1'b0;
    core_rst_n     = 1'b0;
    s_axis_aresetn = 1'b0;
    model          = new();
    shadow_config  = tmo_reset_config();
    active_config  = shadow_config;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    test_random  = scramble(test_random ^ (seed * 32'h9E3779B1));
    ready_random = scramble(ready_random ^ (seed * 32'h85EBCA77));

    power_up();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "stall_sweep":  test_stall_sweep();
      "config":       test_config();
      "first_frame":  test_first_frame();
      "stream_reset": test_stream_reset();
      "core_reset":   test_core_reset();
      "reset_sweep":  test_reset_sweep();
      "packet_reset": test_packet_reset();
      "reset_random": test_reset_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // nothing more may come out
    ready_mode = READY_ALWAYS;
    wait_drained();
    core_wait(300);

    $display("frames %0d, beats checked %0d, beats with unknown state %0d, resets %0d, time %0.1f us",
             frame_number, beats_checked, beats_unknown, resets_applied, $realtime / 1000.0);
    if (failures == 0 && beats_checked == 0)
      fail("no output beat was checked");
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s: %0d failures", test_name, failures);
      $error("test %s failed", test_name);
    end
    $finish;
  end

endmodule
