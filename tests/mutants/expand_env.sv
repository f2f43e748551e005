// ---------------------------------------------------------------------------
// expand_env.sv : environment of the expand ready proof
// ---------------------------------------------------------------------------
// One solver step is one core cycle. The decoder and the adaptation state
// update are reduced to the rules that the expand's control can see. Each
// rule allows at least what the unit in question does.

module expand_env (
  input logic        rst_n,
  input logic        advance,
  input logic        announce_try,
  input logic        emit_try,
  input logic        flush,
  input logic [10:0] width_pick,
  input logic [10:0] height_pick,
  input logic [2:0]  adapt_read_try,
  input logic [5:0]  rows4_pick,
  input logic [4:0]  rows5_pick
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
  // Decoder
  // ===========================================================================
  // Registers with an asynchronous reset in the decoder read as their reset
  // value while the reset is low.

  logic        frame_start_q;
  logic        pix_valid_q;
  logic        armed_q;
  logic [10:0] width_q;
  logic [10:0] height_q;

  logic        frame_start;
  logic        pos_valid;
  logic        armed;
  logic [10:0] cfg_width;
  logic [10:0] cfg_height;
  logic        expand_ready;
  logic        announce;
  logic        emit;

  assign frame_start = rst_n & frame_start_q;
  assign pos_valid   = rst_n & pix_valid_q;
  assign armed       = rst_n & armed_q;
  assign cfg_width   = rst_n ? width_q : 11'd1920;
  assign cfg_height  = rst_n ? height_q : 11'd1080;

  // An announce needs the grids idle, which includes no beat on its way. A
  // beat is read only with the expand ready, and the start of frame beat
  // only after its announce has been taken.
  assign announce = rst_n & advance & announce_try & !armed & !pos_valid;
  assign emit     = rst_n & advance & emit_try & expand_ready & !(armed & frame_start);

  always @($global_clock) begin
    if (!rst_n) begin
      frame_start_q <= 1'b0;
      pix_valid_q   <= 1'b0;
      armed_q       <= 1'b0;
      width_q       <= 11'd1920;
      height_q      <= 11'd1080;
    end else begin
      if (announce) begin
        frame_start_q <= 1'b1;
        width_q       <= width_pick;
        height_q      <= height_pick;
      end else if (advance) begin
        frame_start_q <= 1'b0;
      end

      if (flush) begin
        armed_q <= 1'b0;
      end else if (announce) begin
        armed_q <= 1'b1;
      end else if (emit) begin
        armed_q <= 1'b0;
      end

      if (advance) begin
        pix_valid_q <= emit;
      end
    end
  end

  // ===========================================================================
  // Written flags
  // ===========================================================================
  // A row is rewritten only after its last read in a frame, so the flags of
  // the rows that the expand reads keep the values that they had at the frame
  // start. Those are the rows written since the last clear, a run from row 0
  // on each level. Level 5 row r is written after input row 64r + 125, by
  // which level 4 has its rows up to 2r + 2, so r + 1 rows of level 5 come
  // with at least 2r + 3 rows of level 4.

  logic [5:0]  rows4_q;
  logic [4:0]  rows5_q;
  logic [33:0] written4;
  logic [16:0] written5;

  always @($global_clock) begin
    if (!rst_n) begin
      rows4_q <= 6'd0;
      rows5_q <= 5'd0;
    end else if (announce) begin
      rows4_q <= rows4_pick;
      rows5_q <= rows5_pick;
    end
  end

  always @* begin
    for (int row = 0; row < 34; row++) begin
      written4[row] = rst_n && row < rows4_q;
    end
    for (int row = 0; row < 17; row++) begin
      written5[row] = rst_n && row < rows5_q;
    end
  end

  // ===========================================================================
  // Adaptation state reads
  // ===========================================================================
  // A macro read blocks the next cycle on that macro. The state update reads
  // one cell at a time, never beside an expand read of the same macro, and
  // needs eight advancing cycles from one read to the next. An announce
  // waits for the state update to be idle, and its next cell comes from a
  // grid row of the new frame, which the first line alone cannot complete.

  logic       adapt_allowed_q;
  logic       past_first_line;
  logic [2:0] read_last_q;
  logic [2:0] read_last;
  logic [3:0] adapt_gap_q;
  logic [2:0] state_read;
  logic [2:0] adapt_read;

  assign read_last  = rst_n ? read_last_q : 3'd0;
  assign adapt_read = (rst_n && advance && adapt_allowed_q && adapt_gap_q == 4'd0) ? adapt_read_try & ~state_read & ~read_last
                                                                                  : 3'd0;

  always @($global_clock) begin
    if (!rst_n || announce) begin
      adapt_allowed_q <= 1'b0;
    end else if (past_first_line && !frame_start) begin
      adapt_allowed_q <= 1'b1;
    end

    if (!rst_n) begin
      read_last_q <= 3'd0;
      adapt_gap_q <= 4'd0;
    end else if (advance) begin
      read_last_q <= state_read | adapt_read;
      if (adapt_read != 3'd0) begin
        adapt_gap_q <= 4'd7;
      end else if (adapt_gap_q != 4'd0) begin
        adapt_gap_q <= adapt_gap_q - 4'd1;
      end
    end
  end

  // ===========================================================================
  // Rules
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

    // the advance flops reset to 1
    if (!rst_n) begin
      assume (advance);
    end

    // one cell at a time, and a legal size and written rows at every announce
    assume (adapt_read_try == 3'd0 || adapt_read_try == 3'd1 || adapt_read_try == 3'd2 || adapt_read_try == 3'd4);
    if (announce) begin
      assume (rows4_pick <= 6'd34 && rows5_pick <= 5'd17);
      assume (rows5_pick == 5'd0 || {1'b0, rows4_pick} >= {1'b0, rows5_pick, 1'b1});
      assume (width_pick[1:0] == 2'd0 && width_pick >= 11'd64 && width_pick <= 11'd1920);
      assume (!height_pick[0] && height_pick >= 11'd16 && height_pick <= 11'd1080);
    end
  end

  // ===========================================================================
  // Expand
  // ===========================================================================
  // The clock input is left at 0, since every flop steps once a cycle here.

  expand_ready_check check (
    .clk (1'b0), .rst_n (rst_n), .advance (advance), .cfg_width (cfg_width),
    .cfg_height (cfg_height), .frame_start (frame_start), .pos_valid (pos_valid),
    .state_free (~read_last), .written4 (written4), .written5 (written5),
    .expand_ready (expand_ready), .state_read (state_read), .past_first_line (past_first_line));

endmodule
