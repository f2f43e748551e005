// ---------------------------------------------------------------------------
// reduce_miter.sv : environment of the reduce stage proofs
// ---------------------------------------------------------------------------
// One solver step is one core cycle. The clock gates are flop enables here,
// and a reset acts as soon as it is low, as the internal reset does.

module reduce_miter (
  input logic         rst_n,
  input logic         advance,
  input logic         frame_start,
  input logic [9:0]   in_height,
  input logic [9:0]   out_width,
  input logic         in_valid,
  input logic [15:0]  in_sample,
  input logic         in_first,
  input logic         in_last,
  input logic         room,
  input logic         read_grant,
  input logic         write_grant,
  input logic [127:0] read_data,
  input logic         port_ready
);

  // ===========================================================================
  // Monitors
  // ===========================================================================

  logic       started = 1'b0;
  logic       past_rst_n;
  logic [1:0] reset_edges;
  logic       frame_taken;
  logic       row_open;

  always @($global_clock) begin
    started    <= 1'b1;
    past_rst_n <= rst_n;

    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end

    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else if (advance && frame_start) begin
      frame_taken <= 1'b1;
    end

    if (!rst_n) begin
      row_open <= 1'b0;
    end else if (advance && frame_start) begin
      row_open <= 1'b0;
    end else if (advance && in_valid) begin
      row_open <= !in_last;
    end
  end

  // ===========================================================================
  // Environment
  // ===========================================================================

  always @* begin
    // power-up in reset
    if (!started) begin
      assume (!rst_n);
    end

    // the internal reset lasts two edges at least
    if (started && rst_n && !past_rst_n) begin
      assume (reset_edges >= 2'd2);
    end

    // the advance flops reset to 1, the stages in front reset to idle
    if (!rst_n) begin
      assume (advance);
      assume (!frame_start);
      assume (!in_valid);
    end

    // no sample reaches a stage after a reset before its frame start, and
    // none meets the frame start, which waits for the pyramid to be idle
    if (!frame_taken || frame_start) begin
      assume (!in_valid);
    end

    // every row starts with a first sample
    if (in_valid && !row_open) begin
      assume (in_first);
    end
  end

  // ===========================================================================
  // Original and mutant
  // ===========================================================================
  // The clock input is left at 0, since every flop steps once a cycle here.

  reduce_pair pair (
    .clk (1'b0), .rst_n (rst_n), .advance (advance), .frame_start (frame_start),
    .in_height (in_height), .out_width (out_width), .in_valid (in_valid),
    .in_sample (in_sample), .in_first (in_first), .in_last (in_last), .room (room),
    .read_grant (read_grant), .write_grant (write_grant), .read_data (read_data),
    .port_ready (port_ready), .frame_taken (frame_taken), .reset_edges (reset_edges));

endmodule
