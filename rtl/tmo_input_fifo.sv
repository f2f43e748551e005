// ---------------------------------------------------------------------------
// tmo_input_fifo.sv : stream-to-core FIFO with flush handshake
// ---------------------------------------------------------------------------

module tmo_input_fifo (
  // Stream side
  input  logic        s_axis_aclk,
  input  logic        stream_reset_n,
  input  logic        stream_active,
  input  logic        core_reset_stream_n,
  input  logic        ready_hold,
  input  logic [71:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  output logic [74:0] read_data,
  output logic        empty,
  output logic        flush_active
);

  localparam int DEPTH = 16;

  logic        accept1_q;
  logic        accept2_q;
  logic [74:0] beat1_q;
  logic [74:0] beat2_q;
  logic        write;
  logic [4:0]  write_pointer_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  read_gray_stream;
  logic [4:0]  read_pointer_stream;
  logic [4:0]  words_stream;
  logic [5:0]  committed;
  logic        ready_next;
  logic        flush_request_q;
  logic        flush_ack_stream;
  logic [74:0] words_q [DEPTH];
  logic [15:0] word_clk;

  logic [4:0]  read_pointer_q;
  logic [4:0]  read_gray_q;
  logic [4:0]  write_gray_core;
  logic        at_write_pointer;
  logic        step;
  logic        flush_request_core;
  logic        flush_ack_q;
  logic [1:0]  flush_count_q;

  // ===========================================================================
  // Stream side
  // ===========================================================================

  // Input staging
  // Neither stage has a reset. The accept flag can go metastable when a stream
  // reset clears tready between edges, and the second stage resolves it.
  always_ff @(posedge s_axis_aclk) begin
    accept1_q <= s_axis_tvalid && s_axis_tready;
    beat1_q   <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
    accept2_q <= accept1_q;
    beat2_q   <= beat1_q;
  end

  assign write = accept2_q && stream_active;

  // Write pointer
  always_ff @(posedge s_axis_aclk or negedge core_reset_stream_n) begin
    if (!core_reset_stream_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_q + 5'd1;
      write_gray_q    <= (write_pointer_q + 5'd1) ^ ((write_pointer_q + 5'd1) >> 1);
    end
  end

  // Storage, one clock gate per word
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    tmo_clock_gate u_word_gate (
      .clk         (s_axis_aclk),
      .enable      (write && (write_pointer_q[3:0] == i[3:0])),
      .test_enable (scan_en),
      .gclk        (word_clk[i])
    );

    logic [74:0] word_q;

    always_ff @(posedge word_clk[i]) begin
      word_q <= beat2_q;
    end

    assign words_q[i] = word_q;
  end

  // Read pointer from the core
  tmo_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (s_axis_aclk),
    .rst_n (core_reset_stream_n),
    .d     (read_gray_q),
    .q     (read_gray_stream)
  );

  for (genvar b = 0; b < 5; b++) begin : g_read_binary
    assign read_pointer_stream[b] = ^read_gray_stream[4:b];
  end

  // Room check
  // Every beat staged or about to be accepted is counted, so the beat taken
  // on the next edge always has a word.
  assign words_stream = write_pointer_q - read_pointer_stream;
  assign committed    = {1'b0, words_stream} + 6'(accept1_q) + 6'(accept2_q) + 6'(s_axis_tready) + 6'd1;
  // The core reset is not read here as data, because it asserts between
  // stream clock edges. ready_hold covers it: the quiet echo of the core
  // reset handshake outlasts the release of the write side's reset.
  assign ready_next   = (committed <= 6'(DEPTH)) && stream_active
                        && !ready_hold && !flush_request_q && !flush_ack_stream;

  always_ff @(posedge s_axis_aclk or negedge stream_reset_n) begin
    if (!stream_reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // Flush request
  // Set only after writes have stopped, and kept through the stream reset.
  always_ff @(posedge s_axis_aclk or negedge core_reset_stream_n) begin
    if (!core_reset_stream_n) begin
      flush_request_q <= 1'b0;
    end else if (!stream_active) begin
      flush_request_q <= 1'b1;
    end else if (flush_ack_stream) begin
      flush_request_q <= 1'b0;
    end
  end

  tmo_sync #(
    .WIDTH (1)
  ) u_flush_ack_sync (
    .clk   (s_axis_aclk),
    .rst_n (core_reset_stream_n),
    .d     (flush_ack_q),
    .q     (flush_ack_stream)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  tmo_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  tmo_sync #(
    .WIDTH (1)
  ) u_flush_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flush_request_q),
    .q     (flush_request_core)
  );

  assign at_write_pointer = (read_gray_q == write_gray_core);
  assign flush_active     = flush_request_core || flush_ack_q;
  assign empty            = at_write_pointer || flush_active;
  assign read_data        = words_q[read_pointer_q[3:0]];

  // The flush steps the read pointer one word a cycle, because a Gray
  // pointer that jumps by more than one code is misread across the crossing.
  assign step = flush_active ? (flush_request_core && !flush_ack_q && !at_write_pointer)
                             : (read && !at_write_pointer);

  // Read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (step) begin
      read_pointer_q <= read_pointer_q + 5'd1;
      read_gray_q    <= (read_pointer_q + 5'd1) ^ ((read_pointer_q + 5'd1) >> 1);
    end
  end

  // Flush acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count_q <= '0;
      flush_ack_q   <= 1'b0;
    end else if (!flush_request_core) begin
      flush_count_q <= '0;
      flush_ack_q   <= 1'b0;
    end else begin
      if (flush_count_q != 2'd3) begin
        flush_count_q <= flush_count_q + 2'd1;
      end
      if (flush_count_q == 2'd3 && at_write_pointer) begin
        flush_ack_q <= 1'b1;
      end
    end
  end

endmodule
