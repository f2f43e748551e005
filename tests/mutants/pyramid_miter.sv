// ---------------------------------------------------------------------------
// pyramid_miter.sv : environment of the pyramid arbitration proofs
// ---------------------------------------------------------------------------
// pyramid_pair is built by the proof script: the original and the mutated
// pyramid with units inside cut out. A cut unit's outputs are inputs shared
// by both copies, and its inputs, with every SRAM pin, are compared in the
// pair's own assertion. One solver step is one core cycle. With BINNING the
// binning stays in, and the luminance beats follow the frame order.

module pyramid_miter (
  input logic        rst_n,
  input logic        advance,
  input logic        in_valid,
  input logic [11:0] in_y0,
  input logic [11:0] in_y1,
  input logic        in_sof,
  input logic        in_eol,
  input logic [9:0]  in_x,
  input logic [10:0] in_y,
  input logic [10:0] cfg_width,
  input logic [10:0] cfg_height,
  input logic        frame_start,
  input logic        out4_ready,
  input logic        out5_ready,
  input logic [4:0]  read_request,
  input logic [4:0]  write_request
);

  // ===========================================================================
  // Monitors
  // ===========================================================================

  logic       started = 1'b0;
  logic       past_rst_n;
  logic [1:0] reset_edges;

  always @($global_clock) begin
    started    <= 1'b1;
    past_rst_n <= rst_n;
    if (rst_n) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  // ===========================================================================
  // Environment
  // ===========================================================================

`ifdef BINNING
  // Beat position in the frame, as the decoder numbers the beats
  logic        frame_taken;
  logic [9:0]  line_beats;
  logic [10:0] frame_lines;
  logic [9:0]  expect_x;
  logic [10:0] expect_y;

  always @($global_clock) begin
    if (!rst_n) begin
      frame_taken <= 1'b0;
    end else if (advance && frame_start) begin
      frame_taken <= 1'b1;
      line_beats  <= cfg_width[10:1];
      frame_lines <= cfg_height;
      expect_x    <= 10'd0;
      expect_y    <= 11'd0;
    end else if (advance && in_valid) begin
      if (expect_x == line_beats - 10'd1) begin
        expect_x <= 10'd0;
        expect_y <= expect_y + 11'd1;
      end else begin
        expect_x <= expect_x + 10'd1;
      end
    end
  end
`endif

  always @* begin
    // power-up in reset
    if (!started) begin
      assume (!rst_n);
    end

    // the internal reset lasts two edges at least
    if (started && rst_n && !past_rst_n) begin
      assume (reset_edges >= 2'd2);
    end

    // The advance flops reset to 1. The reduce stages request nothing in
    // reset, since their queues and flush flags are cleared.
    if (!rst_n) begin
      assume (advance);
      assume (read_request == 5'd0);
      assume (write_request == 5'd0);
    end

`ifdef BINNING
    // the stages in front reset to idle
    if (!rst_n) begin
      assume (!frame_start);
      assume (!in_valid);
    end

    // a legal size at every frame start
    if (advance && frame_start) begin
      assume (cfg_width[1:0] == 2'd0 && cfg_width >= 11'd64 && cfg_width <= 11'd1920);
      assume (!cfg_height[0] && cfg_height >= 11'd16 && cfg_height <= 11'd1080);
    end

    // Beats come after a frame start, in raster order, and none beyond the
    // last line. A frame may stop at any beat, as a stream reset cuts it.
    if (!frame_taken || frame_start) begin
      assume (!in_valid);
    end
    if (in_valid) begin
      assume (in_x == expect_x && in_y == expect_y && expect_y < frame_lines);
      assume (in_eol == (expect_x == line_beats - 10'd1));
      assume (in_sof == (expect_x == 10'd0 && expect_y == 11'd0));
    end
`endif
  end

  // ===========================================================================
  // Original and mutant
  // ===========================================================================
  // The clock input is left at 0, since every flop steps once a cycle here.

  pyramid_pair pair (
    .in_clk (1'b0), .in_rst_n (rst_n), .in_scan_en (1'b0), .in_advance (advance),
    .in_in_valid (in_valid), .in_in_y0 (in_y0), .in_in_y1 (in_y1), .in_in_sof (in_sof),
    .in_in_eol (in_eol), .in_in_x (in_x), .in_in_y (in_y), .in_cfg_width (cfg_width),
    .in_cfg_height (cfg_height), .in_frame_start (frame_start),
    .in_out4_ready (out4_ready), .in_out5_ready (out5_ready),
    .\in_u_reduce1.read_request (read_request[0]),
    .\in_u_reduce2.read_request (read_request[1]),
    .\in_u_reduce3.read_request (read_request[2]),
    .\in_u_reduce4.read_request (read_request[3]),
    .\in_u_reduce5.read_request (read_request[4]),
    .\in_u_reduce1.write_request (write_request[0]),
    .\in_u_reduce2.write_request (write_request[1]),
    .\in_u_reduce3.write_request (write_request[2]),
    .\in_u_reduce4.write_request (write_request[3]),
    .\in_u_reduce5.write_request (write_request[4]));

endmodule
