// ---------------------------------------------------------------------------
// tmo_adapt.sv : adaptation state update and state SRAMs
// ---------------------------------------------------------------------------

module tmo_adapt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [7:0]  cfg_rate_up,
  input  logic [7:0]  cfg_rate_down,
  input  logic        frame_start,
  input  logic        size_change,
  input  logic        in4_valid,
  input  logic [5:0]  in4_row,
  input  logic [5:0]  in4_col,
  input  logic [15:0] in4_sample,
  input  logic        in4_last,
  output logic        in4_ready,
  input  logic        in5_valid,
  input  logic [4:0]  in5_row,
  input  logic [4:0]  in5_col,
  input  logic [15:0] in5_sample,
  input  logic        in5_last,
  output logic        in5_ready,
  output logic        busy,
  input  logic [2:0]  state_read,
  input  logic [8:0]  state_addr0,
  input  logic [8:0]  state_addr1,
  input  logic [7:0]  state_addr2,
  output logic [2:0]  state_free,
  output logic [31:0] state_rdata0,
  output logic [31:0] state_rdata1,
  output logic [31:0] state_rdata2,
  output logic [33:0] written4,
  output logic [16:0] written5,
  input  logic [5:0]  floor_row4,
  input  logic [4:0]  floor_row5,
  input  logic        floor_valid4,
  input  logic        floor_valid5
);

  // ---------------------------------------------------------------------------
  // Cell sequencer
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    CAPTURE,
    DIFFERENCE,
    MULTIPLY,
    SUM,
    WRITE
  } step_t;

  step_t       step;
  logic        prefer5;
  logic        cell_level;
  logic [5:0]  cell_row;
  logic        cell_odd;
  logic        cell_last;
  logic [1:0]  cell_macro;
  logic [8:0]  cell_addr;
  logic [15:0] cell_sample;
  logic [15:0] cell_state;
  logic [15:0] cell_value;
  logic        brighter;
  logic [15:0] distance;
  logic [7:0]  rate;
  logic [15:0] step_size;
  logic [2:0]  read_last;

  logic        accept4;
  logic        accept5;
  logic        blend4;
  logic        blend5;
  logic [8:0]  addr4;
  logic [7:0]  addr5;
  logic [2:0]  cell_select;
  logic [2:0]  own_read;
  logic [2:0]  own_write;
  logic        write_now;
  logic [31:0] cell_word;
  logic [8:0]  rate_step;
  logic [24:0] product;

  // input choice, alternating when both levels wait
  assign in4_ready = advance & (step == IDLE) & (!prefer5 | !in5_valid);
  assign in5_ready = advance & (step == IDLE) & (prefer5 | !in4_valid);
  assign accept4   = in4_valid & in4_ready;
  assign accept5   = in5_valid & in5_ready;

  logic [63:0] flags4;
  logic [31:0] flags5;

  assign flags4 = {30'd0, written4};
  assign flags5 = {15'd0, written5};
  assign blend4 = flags4[in4_row];
  assign blend5 = flags5[in5_row];
  assign addr4  = {3'd0, in4_row[5:1], 1'b0} * 9'd15 + {4'd0, in4_col[5:1]};
  assign addr5  = {3'd0, in5_row} * 8'd15 + {4'd0, in5_col[4:1]};

  assign busy = (step != IDLE) | in4_valid | in5_valid;

  // macro access, the expand's reads first
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      cell_select[m] = (cell_macro == 2'(m));
      own_read[m]    = (step == READ) & cell_select[m] & !state_read[m] & !read_last[m];
      own_write[m]   = (step == WRITE) & cell_select[m] & !state_read[m];
    end
  end

  assign write_now = |own_write;

  always_comb begin
    case (cell_macro)
      2'd0:    cell_word = state_rdata0;
      2'd1:    cell_word = state_rdata1;
      default: cell_word = state_rdata2;
    endcase
  end

  assign rate_step = {1'b0, rate} + 9'd1;
  assign product   = 25'(distance) * 25'(rate_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= IDLE;
      prefer5 <= 1'b0;
    end else if (advance) begin
      case (step)
        IDLE: begin
          if (accept4) begin
            step    <= blend4 ? READ : WRITE;
            prefer5 <= 1'b1;
          end else if (accept5) begin
            step    <= blend5 ? READ : WRITE;
            prefer5 <= 1'b0;
          end
        end
        READ: begin
          if (|own_read)
            step <= WAIT;
        end
        WAIT:       step <= CAPTURE;
        CAPTURE:    step <= DIFFERENCE;
        DIFFERENCE: step <= MULTIPLY;
        MULTIPLY:   step <= SUM;
        SUM:        step <= WRITE;
        WRITE: begin
          if (write_now)
            step <= IDLE;
        end
      endcase
    end
  end

  // cell datapath
  always_ff @(posedge clk) begin
    if (advance) begin
      if (accept4) begin
        cell_level  <= 1'b0;
        cell_row    <= in4_row;
        cell_odd    <= in4_col[0];
        cell_last   <= in4_last;
        cell_macro  <= {1'b0, in4_row[0]};
        cell_addr   <= addr4;
        cell_sample <= in4_sample;
        cell_value  <= in4_sample;
      end else if (accept5) begin
        cell_level  <= 1'b1;
        cell_row    <= {1'b0, in5_row};
        cell_odd    <= in5_col[0];
        cell_last   <= in5_last;
        cell_macro  <= 2'd2;
        cell_addr   <= {1'b0, addr5};
        cell_sample <= in5_sample;
        cell_value  <= in5_sample;
      end

      if (step == CAPTURE)
        cell_state <= cell_odd ? cell_word[31:16] : cell_word[15:0];

      if (step == DIFFERENCE) begin
        brighter <= cell_sample > cell_state;
        distance <= (cell_sample > cell_state) ? cell_sample - cell_state : cell_state - cell_sample;
        rate     <= (cell_sample > cell_state) ? cfg_rate_up : cfg_rate_down;
      end

      if (step == MULTIPLY)
        step_size <= 16'((product + 25'd128) >> 8);

      if (step == SUM)
        cell_value <= brighter ? cell_state + step_size : cell_state - step_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Written flags
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written4 <= '0;
      written5 <= '0;
    end else if (advance) begin
      if (frame_start & size_change) begin
        written4 <= '0;
        written5 <= '0;
      end else if (write_now & cell_last) begin
        if (cell_level)
          written5[cell_row[4:0]] <= 1'b1;
        else
          written4[cell_row] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State SRAMs
  // ---------------------------------------------------------------------------

  // A read result stays in the macro's data register only until the next
  // read, so no read follows another on one macro in consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_last <= '0;
    else if (advance)
      read_last <= state_read | own_read;
  end

  assign state_free = ~read_last;

  tmo_sram_512x32 u_st0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .request      (advance & (state_read[0] | own_read[0] | own_write[0])),
    .write_enable (own_write[0]),
    .wmask        (cell_odd ? 4'b1100 : 4'b0011),
    .addr         (state_read[0] ? state_addr0 : cell_addr),
    .wdata        ({cell_value, cell_value}),
    .rdata        (state_rdata0)
  );

  tmo_sram_512x32 u_st1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .request      (advance & (state_read[1] | own_read[1] | own_write[1])),
    .write_enable (own_write[1]),
    .wmask        (cell_odd ? 4'b1100 : 4'b0011),
    .addr         (state_read[1] ? state_addr1 : cell_addr),
    .wdata        ({cell_value, cell_value}),
    .rdata        (state_rdata1)
  );

  tmo_sram_256x32 u_st2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .request      (advance & (state_read[2] | own_read[2] | own_write[2])),
    .write_enable (own_write[2]),
    .wmask        (cell_odd ? 4'b1100 : 4'b0011),
    .addr         (state_read[2] ? state_addr2 : cell_addr[7:0]),
    .wdata        ({cell_value, cell_value}),
    .rdata        (state_rdata2)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  read_spacing : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance |-> (state_read & read_last) == 3'b000);

  // A state row is rewritten only after the expand has passed its last read.
  write_after_read4 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance & write_now & !cell_level |-> !floor_valid4 | (cell_row < floor_row4));

  write_after_read5 : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    advance & write_now & cell_level |-> !floor_valid5 | (cell_row[4:0] < floor_row5));

endmodule
