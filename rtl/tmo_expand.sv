// ---------------------------------------------------------------------------
// tmo_expand.sv : beat tracking and grid column broadcast
// ---------------------------------------------------------------------------

module tmo_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic [15:0] cfg_la_default,
  input  logic        frame_start,
  input  logic        pos_valid,
  input  logic [9:0]  pos_x,
  input  logic [10:0] pos_y,
  input  logic        pos_sof,
  input  logic        pos_eol,
  output logic        expand_ready,
  output logic [15:0] col4_0,
  output logic [15:0] col4_1,
  output logic [15:0] col4_2,
  output logic [6:0]  fx4_0,
  output logic [6:0]  fx4_1,
  output logic        sel4,
  output logic [15:0] col5_0,
  output logic [15:0] col5_1,
  output logic [15:0] col5_2,
  output logic [6:0]  fx5_0,
  output logic [6:0]  fx5_1,
  output logic        sel5,
  output logic [2:0]  state_read,
  output logic [8:0]  state_addr0,
  output logic [8:0]  state_addr1,
  output logic [7:0]  state_addr2,
  input  logic [2:0]  state_free,
  input  logic [31:0] state_rdata0,
  input  logic [31:0] state_rdata1,
  input  logic [31:0] state_rdata2,
  input  logic [33:0] written4,
  input  logic [16:0] written5,
  output logic [5:0]  floor_row4,
  output logic [4:0]  floor_row5,
  output logic        floor_valid4,
  output logic        floor_valid5
);

  // ---------------------------------------------------------------------------
  // Beat tracking
  // ---------------------------------------------------------------------------

  logic        active;
  logic        pending;
  logic        ready;
  logic [9:0]  column;
  logic [10:0] line;
  logic [9:0]  last_beat;
  logic [10:0] last_line;
  logic        beat_valid;
  logic        beat_first;
  logic [4:0]  beat_index;

  logic        accept;
  logic        restart;
  logic        line_end;
  logic        frame_end;
  logic        active_next;
  logic [9:0]  next_column;
  logic [10:0] next_line;

  // A frame start that meets a beat of the old frame at this stage waits one
  // cycle, so that beat still takes its columns from the old queue.
  assign accept   = pos_valid & active;
  assign restart  = (frame_start | pending) & !accept;
  assign line_end = (column == last_beat);
  assign frame_end = line_end & (line == last_line);

  assign active_next = restart | (active & !(accept & frame_end));
  assign next_column = (accept & !line_end) ? column + 10'd1 : (accept ? 10'd0 : column);
  assign next_line   = (accept & line_end) ? line + 11'd1 : line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      pending    <= 1'b0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      active     <= active_next;
      pending    <= (frame_start | pending) & accept;
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (restart) begin
        column    <= '0;
        line      <= '0;
        last_beat <= cfg_width[10:1] - 10'd1;
        last_line <= cfg_height - 11'd1;
      end else begin
        column <= next_column;
        line   <= next_line;
      end

      if (accept) begin
        beat_first <= (column == '0);
        beat_index <= column[4:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // The decoder may read one beat per cycle after ready, so ready covers the
  // beat entering the window stage, the next expected beat and the one after.
  function automatic logic [1:0] need(input logic [9:0] beat, input int phase_bits);
    logic [9:0] phase;
    phase = beat & ((10'd1 << phase_bits) - 10'd1);
    if (beat == '0)
      need = 2'd2;
    else if (phase == 10'd1)
      need = 2'd1;
    else
      need = 2'd0;
  endfunction

  function automatic logic [2:0] demand(input logic        accepted,
                                        input logic [9:0]  current,
                                        input logic [9:0]  upcoming,
                                        input logic        upcoming_end,
                                        input logic        upcoming_final,
                                        input int          phase_bits);
    logic [1:0] after;
    logic [9:0] phase;
    phase = upcoming & ((10'd1 << phase_bits) - 10'd1);
    if (upcoming_end)
      after = upcoming_final ? 2'd0 : 2'd2;
    else
      after = (phase == '0) ? 2'd1 : 2'd0;
    demand = (accepted ? {1'b0, need(current, phase_bits)} : 3'd0)
           + {1'b0, need(upcoming, phase_bits)} + {1'b0, after};
  endfunction

  logic [2:0] fill4;
  logic [2:0] fill5;
  logic       upcoming_end;
  logic       upcoming_final;
  logic       enough4;
  logic       enough5;

  assign upcoming_end   = (next_column == last_beat);
  assign upcoming_final = (next_line == last_line);
  assign enough4 = fill4 >= demand(accept, column, next_column, upcoming_end, upcoming_final, 4);
  assign enough5 = fill5 >= demand(accept, column, next_column, upcoming_end, upcoming_final, 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b1;
    else if (advance)
      ready <= !(frame_start | pending) & (!active_next | (enough4 & enough5));
  end

  assign expand_ready = ready;

  // ---------------------------------------------------------------------------
  // Grids
  // ---------------------------------------------------------------------------

  logic [1:0] read4;
  logic [1:0] read5;
  logic [8:0] addr5;
  logic [8:0] unused_addr5;

  tmo_expand_grid #(.LEVEL(4)) u_grid4 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_la_default (cfg_la_default),
    .restart        (restart),
    .written        (written4),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .read_request   (read4),
    .read_addr0     (state_addr0),
    .read_addr1     (state_addr1),
    .read_free      (state_free[1:0]),
    .rdata0         (state_rdata0),
    .rdata1         (state_rdata1),
    .col0           (col4_0),
    .col1           (col4_1),
    .col2           (col4_2),
    .fx0            (fx4_0),
    .fx1            (fx4_1),
    .sel            (sel4),
    .fill_next      (fill4),
    .floor_row      (floor_row4),
    .floor_valid    (floor_valid4)
  );

  tmo_expand_grid #(.LEVEL(5)) u_grid5 (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .cfg_width      (cfg_width),
    .cfg_height     (cfg_height),
    .cfg_la_default (cfg_la_default),
    .restart        (restart),
    .written        (written5),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_index     (beat_index),
    .read_request   (read5),
    .read_addr0     (addr5),
    .read_addr1     (unused_addr5),
    .read_free      ({1'b0, state_free[2]}),
    .rdata0         (state_rdata2),
    .rdata1         (32'd0),
    .col0           (col5_0),
    .col1           (col5_1),
    .col2           (col5_2),
    .fx0            (fx5_0),
    .fx1            (fx5_1),
    .sel            (sel5),
    .fill_next      (fill5),
    .floor_row      (floor_row5),
    .floor_valid    (floor_valid5)
  );

  assign state_read  = {read5[0], read4};
  assign state_addr2 = addr5[7:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  beat_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance & accept |-> (pos_x == column) & (pos_y == line)
                         & (pos_eol == line_end) & (pos_sof == ((column == '0) & (line == '0))));

  level5_one_bank : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read5[1] == 1'b0);

endmodule
