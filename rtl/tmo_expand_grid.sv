// ---------------------------------------------------------------------------
// tmo_expand_grid.sv : column prefetch and window for one grid
// ---------------------------------------------------------------------------

module tmo_expand_grid #(
  parameter  int LEVEL    = 4,
  localparam int ROWS     = (LEVEL == 4) ? 34 : 17,
  localparam int ROW_BITS = (LEVEL == 4) ? 6 : 5
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic [10:0]                cfg_width,
  input  logic [10:0]                cfg_height,
  input  logic [15:0]                cfg_la_default,
  input  logic                       restart,
  input  logic [ROWS-1:0]            written,
  input  logic                       beat_valid,
  input  logic                       beat_first,
  input  logic [4:0]                 beat_index,
  output logic [1:0]                 read_request,
  output logic [8:0]                 read_addr0,
  output logic [8:0]                 read_addr1,
  input  logic [1:0]                 read_free,
  input  logic [31:0]                rdata0,
  input  logic [31:0]                rdata1,
  output logic [15:0]                col0,
  output logic [15:0]                col1,
  output logic [15:0]                col2,
  output logic [6:0]                 fx0,
  output logic [6:0]                 fx1,
  output logic                       sel,
  output logic [2:0]                 fill_next,
  output logic [ROW_BITS-1:0]        floor_row,
  output logic                       floor_valid
);

  localparam int PITCH_SHIFT = LEVEL + 1;
  localparam int PHASE_BITS  = LEVEL;
  localparam int STRIDE      = (LEVEL == 4) ? 30 : 15;

  // ---------------------------------------------------------------------------
  // Frame limits
  // ---------------------------------------------------------------------------

  logic [5:0]          col_limit;
  logic [5:0]          col_last;
  logic [ROW_BITS-1:0] row_limit;
  logic [10:0]         line_last;

  always_ff @(posedge clk) begin
    if (advance & restart) begin
      col_limit <= 6'((cfg_width - 11'd1) >> PITCH_SHIFT);
      col_last  <= 6'((cfg_width - 11'd4) >> PITCH_SHIFT) + 6'd2;
      row_limit <= ROW_BITS'((cfg_height - 11'd1) >> PITCH_SHIFT);
      line_last <= cfg_height - 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Line and column sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    FLAGS,
    RUN
  } phase_t;

  phase_t              phase;
  logic [10:0]         line;
  logic [5:0]          column;
  logic [ROW_BITS-1:0] row_a;
  logic [ROW_BITS-1:0] row_b;
  logic [6:0]          frac_y;
  logic                same_row;
  logic                flag_a;
  logic                flag_b;
  logic [8:0]          base_a;
  logic [8:0]          base_b;

  logic signed [12:0]  line_pos;
  logic signed [12:0]  row_first;
  logic [5:0]          index;
  logic                line_done;

  assign line_pos  = signed'({1'b0, line, 1'b0}) - 13'sd1;
  assign row_first = line_pos >>> (LEVEL + 2);
  assign index     = (column > col_limit) ? col_limit : column;
  assign line_done = (column == col_last);

  // word fetch
  logic [4:0]  word_index;
  logic        word_tagged;
  logic        need_a;
  logic        need_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [1:0]  wait_a;
  logic [1:0]  wait_b;
  logic [31:0] word_a;
  logic [31:0] word_b;

  logic        bank_a;
  logic        bank_b;
  logic        issue_a;
  logic        issue_b;
  logic        want_words;
  logic        fetch_busy;
  logic        word_match;
  logic        have_words;
  logic        start_fetch;
  logic        room;
  logic        produce;

  // operand stage
  logic               operand_valid;
  logic [15:0]        operand_base;
  logic signed [16:0] operand_delta;
  logic [15:0]        grid_a;
  logic [15:0]        grid_b;

  // fifo
  logic [15:0] fifo [4];
  logic [15:0] fifo_tail [6];
  logic [2:0]  fill;
  logic [1:0]  pops;
  logic [15:0] value;

  // level 4 keeps even rows in bank 0 and odd rows in bank 1
  logic [ROW_BITS-1:0] pair_a;
  logic [ROW_BITS-1:0] pair_b;

  assign bank_a = (LEVEL == 4) ? row_a[0] : 1'b0;
  assign bank_b = (LEVEL == 4) ? row_b[0] : 1'b0;
  assign pair_a = (LEVEL == 4) ? row_a >> 1 : row_a;
  assign pair_b = (LEVEL == 4) ? row_b >> 1 : row_b;

  assign issue_a = need_a & read_free[bank_a];
  assign issue_b = need_b & read_free[bank_b] & !(issue_a & (bank_a == bank_b));

  assign read_request[0] = (issue_a & !bank_a) | (issue_b & !bank_b);
  assign read_request[1] = (issue_a & bank_a) | (issue_b & bank_b);
  assign read_addr0      = (issue_a & !bank_a) ? addr_a : addr_b;
  assign read_addr1      = (issue_a & bank_a) ? addr_a : addr_b;

  assign want_words  = flag_a | (flag_b & !same_row);
  assign fetch_busy  = need_a | need_b | (|wait_a) | (|wait_b);
  assign word_match  = word_tagged & (word_index == index[5:1]);
  assign have_words  = !want_words | (word_match & !fetch_busy);
  assign start_fetch = (phase == RUN) & want_words & !fetch_busy & !word_match;
  assign room        = ({1'b0, fill} + {3'd0, operand_valid}) < 4'd4;
  assign produce     = (phase == RUN) & have_words & room;

  assign grid_a = !flag_a ? cfg_la_default : index[0] ? word_a[31:16] : word_a[15:0];
  assign grid_b = same_row ? grid_a : !flag_b ? cfg_la_default : index[0] ? word_b[31:16] : word_b[15:0];

  logic [(1 << ROW_BITS)-1:0] flags;

  assign flags = (1 << ROW_BITS)'(written);

  assign floor_row   = row_a;
  assign floor_valid = (phase != IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= IDLE;
      row_a         <= '0;
      word_tagged   <= 1'b0;
      need_a        <= 1'b0;
      need_b        <= 1'b0;
      wait_a        <= 2'b00;
      wait_b        <= 2'b00;
      operand_valid <= 1'b0;
    end else if (advance) begin
      if (restart) begin
        phase         <= LINE;
        row_a         <= '0;
        word_tagged   <= 1'b0;
        need_a        <= 1'b0;
        need_b        <= 1'b0;
        wait_a        <= 2'b00;
        wait_b        <= 2'b00;
        operand_valid <= 1'b0;
      end else begin
        operand_valid <= produce;
        need_a        <= need_a & !issue_a;
        need_b        <= need_b & !issue_b;
        wait_a        <= {wait_a[0], issue_a};
        wait_b        <= {wait_b[0], issue_b};

        case (phase)
          LINE: begin
            phase <= FLAGS;
            if (row_first < 0)
              row_a <= '0;
            else if (row_first > signed'(13'(row_limit)))
              row_a <= row_limit;
            else
              row_a <= ROW_BITS'(row_first);
          end
          FLAGS: begin
            phase       <= RUN;
            word_tagged <= 1'b0;
          end
          RUN: begin
            if (start_fetch) begin
              word_tagged <= 1'b1;
              need_a      <= flag_a;
              need_b      <= flag_b & !same_row;
            end
            if (produce & line_done)
              phase <= (line == line_last) ? IDLE : LINE;
          end
          default: ;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (restart)
        line <= '0;
      else if ((phase == RUN) & produce & line_done)
        line <= line + 11'd1;

      if (phase == LINE) begin
        frac_y <= (LEVEL == 4) ? {line_pos[5:0], 1'b0} : line_pos[6:0];
        if (row_first + 13'sd1 > signed'(13'(row_limit)))
          row_b <= row_limit;
        else
          row_b <= ROW_BITS'(row_first + 13'sd1);
      end

      if (phase == FLAGS) begin
        column   <= '0;
        flag_a   <= flags[row_a];
        flag_b   <= flags[row_b];
        same_row <= (row_a == row_b);
        base_a   <= 9'(pair_a) * 9'(STRIDE);
        base_b   <= 9'(pair_b) * 9'(STRIDE);
      end else if (produce) begin
        column <= column + 6'd1;
      end

      if (start_fetch) begin
        word_index <= index[5:1];
        addr_a     <= base_a + {4'd0, index[5:1]};
        addr_b     <= base_b + {4'd0, index[5:1]};
      end

      // The word is taken in the second advancing cycle after its read, and
      // the bank takes no other read before then.
      if (wait_a[1])
        word_a <= bank_a ? rdata1 : rdata0;
      if (wait_b[1])
        word_b <= bank_b ? rdata1 : rdata0;

      if (produce) begin
        operand_base  <= grid_a;
        operand_delta <= signed'({1'b0, grid_b}) - signed'({1'b0, grid_a});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical interpolation
  // ---------------------------------------------------------------------------

  logic signed [24:0] blend_product;
  logic signed [24:0] blend_rounded;

  assign blend_product = operand_delta * signed'({1'b0, frac_y});
  assign blend_rounded = blend_product + 25'sd64;
  assign value         = operand_base + 16'(blend_rounded >>> 7);

  // ---------------------------------------------------------------------------
  // Column queue and window
  // ---------------------------------------------------------------------------

  logic [PHASE_BITS-1:0] beat_phase;

  logic [6:0]            frac_first;
  logic [6:0]            frac_second;

  assign beat_phase = beat_index[PHASE_BITS-1:0];

  // fractions of pixels 2b and 2b + 1 within the grid pitch
  if (LEVEL == 4) begin : g_frac4
    assign frac_first  = {6'({beat_phase, 2'b00} - 6'd1), 1'b0};
    assign frac_second = {beat_phase, 3'b010};
  end else begin : g_frac5
    assign frac_first  = 7'({beat_phase, 2'b00} - 7'd1);
    assign frac_second = {beat_phase, 2'b01};
  end

  always_comb begin
    pops = 2'd0;
    if (beat_valid & beat_first)
      pops = 2'd2;
    else if (beat_valid & (beat_phase == PHASE_BITS'(1)))
      pops = 2'd1;
  end

  // entries past the end repeat the last one, so a pop never indexes outside
  always_comb begin
    for (int i = 0; i < 4; i++)
      fifo_tail[i] = fifo[i];
    fifo_tail[4] = fifo[3];
    fifo_tail[5] = fifo[3];
  end

  assign fill_next = restart ? 3'd0 : fill - {1'b0, pops} + {2'd0, operand_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= 3'd0;
    else if (advance)
      fill <= fill_next;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 4; i++) begin
        if (operand_valid & (3'(i) == fill - {1'b0, pops}))
          fifo[i] <= value;
        else
          fifo[i] <= fifo_tail[i + int'(pops)];
      end

      if (beat_valid & beat_first) begin
        col0 <= fifo[0];
        col1 <= fifo[0];
        col2 <= fifo[1];
      end else if (pops == 2'd1) begin
        col0 <= col1;
        col1 <= col2;
        col2 <= fifo[0];
      end

      if (beat_valid) begin
        sel <= (beat_phase == '0);
        fx0 <= frac_first;
        fx1 <= frac_second;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  queue_underflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance & !restart |-> fill >= {1'b0, pops});

  queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance & !restart |-> fill_next <= 3'd4);

endmodule
