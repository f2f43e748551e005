// ---------------------------------------------------------------------------
// tmo_reset_ctrl.sv : reset synchronizers and core reset handshake
// ---------------------------------------------------------------------------

module tmo_reset_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic s_axis_aclk,
  // The stream reset also feeds a data synchronizer on purpose.
  /* verilator lint_off SYNCASYNCNET */
  input  logic s_axis_aresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_mode,
  input  logic stream_ready,
  output logic core_reset_n,
  output logic core_reset_stream_n,
  output logic stream_reset_n,
  output logic stream_active,
  output logic ready_hold
);

  logic       core_active_stream;
  logic [1:0] drain_q;
  logic       quiet_core;
  logic       quiet_echo;
  logic       core_reset_request_n;

  // Stream reset
  tmo_reset_sync u_stream_reset_sync (
    .clk       (s_axis_aclk),
    .arst_n    (s_axis_aresetn),
    .scan_mode (scan_mode),
    .rst_n     (stream_reset_n)
  );

  // The copy that gates FIFO writes has no reset. The write pointer must never
  // see the stream reset arrive between clock edges.
  tmo_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_stream_active_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (s_axis_aresetn),
    .q     (stream_active)
  );

  // Core reset request into the stream domain
  tmo_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_core_active_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_active_stream)
  );

  // Stream side quiet once tready is low and the staging has drained
  always_ff @(posedge s_axis_aclk) begin
    drain_q[0] <= !core_active_stream && !stream_ready;
    drain_q[1] <= drain_q[0];
  end

  // Quiet back to the core, and its echo back to the stream side
  tmo_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_quiet_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (drain_q[1]),
    .q     (quiet_core)
  );

  tmo_sync #(
    .WIDTH     (1),
    .HAS_RESET (1'b0)
  ) u_quiet_echo_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (quiet_core),
    .q     (quiet_echo)
  );

  // tready stays low until the core has seen quiet fall, so a core reset that
  // follows soon after cannot assert on a stale quiet while tready is high.
  assign ready_hold = !core_active_stream || drain_q[1] || quiet_echo;

  // Internal core reset
  // With the stream side in reset too, tready is already low, so the core
  // reset asserts at once (power-up asserts both).
  assign core_reset_request_n = core_rst_n || (!quiet_core && !scan_mode && stream_reset_n);

  tmo_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_reset_request_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_n)
  );

  tmo_reset_sync u_core_reset_stream_sync (
    .clk       (s_axis_aclk),
    .arst_n    (core_reset_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_stream_n)
  );

endmodule
