// ---------------------------------------------------------------------------
// tmo_reduce.sv : one five-tap reduce stage of the pyramid
// ---------------------------------------------------------------------------

module tmo_reduce #(
  parameter logic [8:0] BASE_ADDRESS = 9'd0,
  parameter int         QUEUE_DEPTH  = 8,
  parameter bit         HAS_PORT     = 1'b0,
  parameter int         PORT_DEPTH   = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             frame_start,
  input  logic [9:0]       in_height,
  input  logic [9:0]       out_width,
  input  logic             in_valid,
  input  logic [15:0]      in_sample,
  input  logic             in_first,
  input  logic             in_last,
  output logic             out_valid,
  output logic [15:0]      out_sample,
  output logic             out_first,
  output logic             out_last,
  input  logic             room,
  output logic             queue_room,
  output logic             read_request,
  output logic             write_request,
  output logic [1:0]       write_macro,
  output logic [8:0]       address,
  output logic [31:0]      write_data,
  input  logic             read_grant,
  input  logic             write_grant,
  input  logic [3:0][31:0] read_data,
  output logic             port_valid,
  output logic [9:0]       port_row,
  output logic [9:0]       port_column,
  output logic [15:0]      port_sample,
  output logic             port_last,
  input  logic             port_ready,
  output logic             busy
);

  localparam logic [2:0] INCOMING = 3'd4;

  function automatic logic [15:0] binomial5(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic [15:0] c,
    input logic [15:0] d,
    input logic [15:0] e
  );
    logic [19:0] total;
    total = 20'(a) + {2'b00, b, 2'b00} + {2'b00, c, 2'b00} + {3'b000, c, 1'b0}
          + {2'b00, d, 2'b00} + 20'(e) + 20'd8;
    return total[19:4];
  endfunction

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic active;

  assign active = frame_start || busy;

  tmo_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Horizontal filter
  // ---------------------------------------------------------------------------

  logic [15:0] history [4];
  logic [9:0]  next_column;
  logic [9:0]  input_column;
  logic        end_pending;
  logic        end_odd;
  logic        centre_tap;
  logic [15:0] horizontal_taps [5];

  logic        hs_valid;
  logic        hs_last;
  logic [15:0] hs_sample;

  assign input_column = in_first ? 10'd0 : next_column;
  assign centre_tap   = in_valid && !input_column[0] && (input_column != 10'd0);

  // The column past the right edge is filtered in the cycle after the last
  // sample, from the history alone, while the next row loads its first sample.
  always_comb begin
    if (end_pending && end_odd) begin
      horizontal_taps = '{history[1], history[2], history[3], history[3], history[3]};
    end else if (end_pending) begin
      horizontal_taps = '{history[0], history[1], history[2], history[3], history[3]};
    end else begin
      horizontal_taps = '{history[0], history[1], history[2], history[3], in_sample};
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_column <= '0;
      end_pending <= 1'b0;
      end_odd     <= 1'b0;
      hs_valid    <= 1'b0;
      hs_last     <= 1'b0;
    end else if (frame_start) begin
      next_column <= '0;
      end_pending <= 1'b0;
      end_odd     <= 1'b0;
      hs_valid    <= 1'b0;
      hs_last     <= 1'b0;
    end else begin
      if (in_valid) begin
        next_column <= input_column + 10'd1;
      end
      end_pending <= in_valid && in_last;
      end_odd     <= !input_column[0];
      hs_valid    <= centre_tap || end_pending;
      hs_last     <= end_pending;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid && in_first) begin
      history <= '{in_sample, in_sample, in_sample, in_sample};
    end else if (in_valid) begin
      history <= '{history[1], history[2], history[3], in_sample};
    end
    if (centre_tap || end_pending) begin
      hs_sample <= binomial5(horizontal_taps[0], horizontal_taps[1], horizontal_taps[2],
                             horizontal_taps[3], horizontal_taps[4]);
    end
  end

  // ---------------------------------------------------------------------------
  // Word packing and row queue
  // ---------------------------------------------------------------------------

  logic        hs_odd;
  logic [15:0] low_sample;
  logic        queue_push;
  logic [32:0] queue_push_data;
  logic        queue_pop;
  logic [32:0] queue_head;
  logic        queue_empty;
  logic [$clog2(QUEUE_DEPTH):0] queue_count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      hs_odd <= 1'b0;
    end else if (frame_start) begin
      hs_odd <= 1'b0;
    end else if (hs_valid) begin
      hs_odd <= !hs_odd && !hs_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (hs_valid && !hs_odd) begin
      low_sample <= hs_sample;
    end
  end

  assign queue_push      = hs_valid && (hs_odd || hs_last);
  assign queue_push_data = hs_odd ? {hs_last, hs_sample, low_sample}
                                  : {hs_last, 16'h0000, hs_sample};

  tmo_register_fifo #(
    .WIDTH (33),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (frame_start),
    .push      (queue_push),
    .push_data (queue_push_data),
    .pop       (queue_pop),
    .pop_data  (queue_head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign queue_room = (queue_count <= ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH - 4));

  // ---------------------------------------------------------------------------
  // Row sequencing
  // ---------------------------------------------------------------------------

  logic [9:0] row;
  logic [7:0] word;
  logic       flushing;
  logic       read_done;
  logic       triggered;
  logic       head_valid;
  logic       port_ok;
  logic [7:0] last_flush_word;

  // An even row from 2 on brings the fifth tap of output row / 2 - 1. After
  // the last row of a complete frame the stage reads once more to flush.
  assign triggered       = !flushing && !row[0] && (row != 10'd0);
  assign head_valid      = flushing || !queue_empty;
  assign last_flush_word = 8'((out_width - 10'd1) >> 1);

  assign read_request  = head_valid && (flushing || triggered) && !read_done && room && port_ok;
  assign write_request = !flushing && !queue_empty && (read_done || !triggered);
  assign write_macro   = row[1:0];
  assign address       = BASE_ADDRESS + 9'(word);
  assign write_data    = queue_head[31:0];
  assign queue_pop     = write_request && write_grant;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row       <= '0;
      word      <= '0;
      flushing  <= 1'b0;
      read_done <= 1'b0;
    end else if (frame_start) begin
      row       <= '0;
      word      <= '0;
      flushing  <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_request && read_grant) begin
        if (!flushing) begin
          read_done <= 1'b1;
        end else if (word == last_flush_word) begin
          flushing <= 1'b0;
          word     <= '0;
        end else begin
          word <= word + 8'd1;
        end
      end
      if (queue_pop) begin
        read_done <= 1'b0;
        if (queue_head[32]) begin
          word     <= '0;
          row      <= row + 10'd1;
          flushing <= (row == in_height - 10'd1);
        end else begin
          word <= word + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical tap selection
  // ---------------------------------------------------------------------------

  logic signed [11:0] tap_base;
  logic signed [11:0] tap_row [5];
  logic [2:0]         tap_select [5];
  logic [9:0]         output_row;

  // Stored row r sits in macro r mod 4. Rows are clamped to [0, h - 1].
  always_comb begin
    if (flushing) begin
      tap_base   = in_height[0] ? signed'({2'b00, in_height}) - 12'sd3
                                : signed'({2'b00, in_height}) - 12'sd4;
      output_row = (in_height - 10'd1) >> 1;
    end else begin
      tap_base   = signed'({2'b00, row}) - 12'sd4;
      output_row = (row >> 1) - 10'd1;
    end
    for (int i = 0; i < 5; i++) begin
      tap_row[i] = tap_base + 12'(i);
      if (tap_row[i] < 12'sd0) begin
        tap_row[i] = 12'sd0;
      end else if (tap_row[i] > signed'({2'b00, in_height}) - 12'sd1) begin
        tap_row[i] = signed'({2'b00, in_height}) - 12'sd1;
      end
      tap_select[i] = {1'b0, tap_row[i][1:0]};
    end
    if (triggered) begin
      tap_select[4] = INCOMING;
    end
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic        issue_valid;
  logic [2:0]  issue_select [5];
  logic [9:0]  issue_row;
  logic [7:0]  issue_word;
  logic        issue_high;
  logic [31:0] issue_incoming;

  logic        capture_valid;
  logic [2:0]  capture_select [5];
  logic [9:0]  capture_row;
  logic [7:0]  capture_word;
  logic        capture_high;
  logic [31:0] capture_incoming;

  logic [31:0] stored [4];
  logic [2:0]  tree_select [5];
  logic [9:0]  tree_row;
  logic [7:0]  tree_word;
  logic        tree_high_ok;
  logic [31:0] tree_incoming;
  logic        tree_low;
  logic        tree_high;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid   <= 1'b0;
      capture_valid <= 1'b0;
      tree_low      <= 1'b0;
      tree_high     <= 1'b0;
    end else if (frame_start) begin
      issue_valid   <= 1'b0;
      capture_valid <= 1'b0;
      tree_low      <= 1'b0;
      tree_high     <= 1'b0;
    end else begin
      issue_valid   <= read_request && read_grant;
      capture_valid <= issue_valid;
      tree_low      <= capture_valid;
      tree_high     <= tree_low && tree_high_ok;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_request && read_grant) begin
      issue_select   <= tap_select;
      issue_row      <= output_row;
      issue_word     <= word;
      issue_high     <= (10'({word, 1'b1}) < out_width);
      issue_incoming <= queue_head[31:0];
    end
    if (issue_valid) begin
      capture_select   <= issue_select;
      capture_row      <= issue_row;
      capture_word     <= issue_word;
      capture_high     <= issue_high;
      capture_incoming <= issue_incoming;
    end
  end

  // The four words arrive two advancing cycles after the read and are taken
  // straight from the macro registers, which the next read may overwrite.
  always_ff @(posedge gclk) begin
    if (capture_valid) begin
      stored           <= '{read_data[0], read_data[1], read_data[2], read_data[3]};
      tree_select      <= capture_select;
      tree_row         <= capture_row;
      tree_word        <= capture_word;
      tree_high_ok     <= capture_high;
      tree_incoming    <= capture_incoming;
    end
  end

  // ---------------------------------------------------------------------------
  // Vertical filter
  // ---------------------------------------------------------------------------

  logic [15:0] vertical_taps [5];
  logic [9:0]  output_column;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      if (tree_select[i] == INCOMING) begin
        vertical_taps[i] = tree_high ? tree_incoming[31:16] : tree_incoming[15:0];
      end else begin
        vertical_taps[i] = tree_high ? stored[tree_select[i][1:0]][31:16]
                                     : stored[tree_select[i][1:0]][15:0];
      end
    end
  end

  assign output_column = {1'b0, tree_word, tree_high};

  logic [9:0] out_row;
  logic [9:0] out_column;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (frame_start) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= tree_low || tree_high;
    end
  end

  always_ff @(posedge gclk) begin
    if (tree_low || tree_high) begin
      out_sample <= binomial5(vertical_taps[0], vertical_taps[1], vertical_taps[2],
                              vertical_taps[3], vertical_taps[4]);
      out_row    <= tree_row;
      out_column <= output_column;
      out_first  <= (output_column == 10'd0);
      out_last   <= (output_column == out_width - 10'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Output port
  // ---------------------------------------------------------------------------

  logic port_empty;

  generate
    if (HAS_PORT) begin : g_port
      localparam int COUNT_BITS = $clog2(PORT_DEPTH) + 2;

      logic [36:0]           port_head;
      logic [COUNT_BITS-2:0] port_count;
      logic [COUNT_BITS-1:0] reserved;

      tmo_register_fifo #(
        .WIDTH (37),
        .DEPTH (PORT_DEPTH)
      ) u_port_fifo (
        .clk       (gclk),
        .rst_n     (rst_n),
        .clear     (frame_start),
        .push      (out_valid),
        .push_data ({out_last, out_row, out_column, out_sample}),
        .pop       (port_ready && !port_empty),
        .pop_data  (port_head),
        .empty     (port_empty),
        .count     (port_count)
      );

      // Two samples are reserved for every read still in the pipeline.
      assign reserved = COUNT_BITS'({issue_valid, 1'b0}) + COUNT_BITS'({capture_valid, 1'b0})
                      + COUNT_BITS'({tree_low, 1'b0}) + COUNT_BITS'({tree_high, 1'b0})
                      + COUNT_BITS'(out_valid);
      assign port_ok  = (port_count + reserved <= COUNT_BITS'(PORT_DEPTH - 2));
      assign port_valid  = !port_empty && advance;
      assign port_last   = port_head[36];
      assign port_row    = port_head[35:26];
      assign port_column = port_head[25:16];
      assign port_sample = port_head[15:0];
    end else begin : g_no_port
      assign port_empty  = 1'b1;
      assign port_ok     = 1'b1;
      assign port_valid  = 1'b0;
      assign port_last   = 1'b0;
      assign port_row    = '0;
      assign port_column = '0;
      assign port_sample = '0;
    end
  endgenerate

  assign busy = in_valid || end_pending || hs_valid || !queue_empty || flushing || read_done
             || issue_valid || capture_valid || tree_low || tree_high || out_valid
             || !port_empty;

endmodule
