// ---------------------------------------------------------------------------
// tmo_binning.sv : 2x2 binning of luminance beats into level 0
// ---------------------------------------------------------------------------

module tmo_binning (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             frame_start,
  input  logic             in_valid,
  input  logic [11:0]      in_y0,
  input  logic [11:0]      in_y1,
  input  logic             in_eol,
  input  logic [9:0]       in_x,
  input  logic [10:0]      in_y,
  input  logic [10:0]      height,
  input  logic [6:0]       quad_count,
  output logic             out_valid,
  output logic [15:0]      out_sample,
  output logic             out_first,
  output logic             out_last,
  output logic             write_request,
  output logic [1:0]       write_macro,
  output logic [8:0]       write_address,
  output logic [31:0]      write_data,
  output logic             read_request,
  output logic [8:0]       read_address,
  input  logic             read_grant,
  input  logic [3:0][31:0] read_data,
  output logic             busy
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;
  logic active;
  logic beat;

  logic        sum_valid;
  logic [12:0] sum_value;
  logic [9:0]  sum_x;
  logic        sum_odd;
  logic        sum_first;
  logic        sum_last;

  logic        fetch_issued;
  logic        fetch_issued_buffer;
  logic        fetch_capture;
  logic        fetch_capture_buffer;

  assign active = frame_start || in_valid || sum_valid || out_valid
               || read_request || fetch_issued || fetch_capture;

  tmo_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance && active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ---------------------------------------------------------------------------
  // Pair sum
  // ---------------------------------------------------------------------------

  assign beat = in_valid && (in_y < height);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat && !frame_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (beat) begin
      sum_value <= in_y0 + in_y1;
      sum_x     <= in_x;
      sum_odd   <= in_y[0];
      sum_first <= (in_x == '0);
      sum_last  <= in_eol;
    end
  end

  // ---------------------------------------------------------------------------
  // Even rows: store sums, two to a word
  // ---------------------------------------------------------------------------

  logic [12:0] low_sum;
  logic [8:0]  write_word;

  always_ff @(posedge gclk) begin
    if (sum_valid && !sum_odd && !sum_x[0]) begin
      low_sum <= sum_value;
    end
  end

  // Word w of the row sits in macro w mod 4 at address 256 + w / 4.
  assign write_word    = sum_x[9:1];
  assign write_request = sum_valid && !sum_odd && sum_x[0];
  assign write_macro   = write_word[1:0];
  assign write_address = {2'b10, write_word[8:2]};
  assign write_data    = {3'b000, sum_value, 3'b000, low_sum};

  // ---------------------------------------------------------------------------
  // Quad prefetch for odd rows
  // ---------------------------------------------------------------------------

  logic       row_odd;
  logic [7:0] words_written;
  logic [6:0] fetch_quad;
  logic [6:0] beat_quad;
  logic       row_start;
  logic       fetch_due;

  logic [12:0] quad_buffer [2][8];

  assign row_start = sum_valid && !sum_odd && sum_first;

  // During an even row only quads 0 and 1 are fetched, each once its four
  // words are written, so that the odd row can start at full rate.
  always_comb begin
    if (row_odd) begin
      fetch_due = (fetch_quad <= beat_quad + 7'd1);
    end else begin
      fetch_due = (fetch_quad < 7'd2) && (words_written >= {fetch_quad[5:0], 2'b00} + 8'd4);
    end
  end

  assign read_request = fetch_due && (fetch_quad < quad_count);
  assign read_address = {2'b10, fetch_quad};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_odd       <= 1'b0;
      words_written <= '0;
      fetch_quad    <= '0;
      beat_quad     <= '0;
      fetch_issued  <= 1'b0;
      fetch_capture <= 1'b0;
    end else if (frame_start) begin
      row_odd       <= 1'b0;
      words_written <= '0;
      fetch_quad    <= '0;
      beat_quad     <= '0;
      fetch_issued  <= 1'b0;
      fetch_capture <= 1'b0;
    end else begin
      if (sum_valid) begin
        row_odd <= sum_odd;
      end

      if (row_start) begin
        words_written <= '0;
        fetch_quad    <= '0;
        beat_quad     <= '0;
      end else begin
        if (write_request) begin
          words_written <= words_written + 8'd1;
        end
        if (read_request && read_grant) begin
          fetch_quad <= fetch_quad + 7'd1;
        end
        if (sum_valid && sum_odd) begin
          beat_quad <= sum_x[9:3];
        end
      end

      fetch_issued  <= read_request && read_grant;
      fetch_capture <= fetch_issued;
    end
  end

  always_ff @(posedge gclk) begin
    fetch_issued_buffer  <= fetch_quad[0];
    fetch_capture_buffer <= fetch_issued_buffer;
  end

  // Read data goes straight from the macro registers into the quad buffer.
  always_ff @(posedge gclk) begin
    if (fetch_capture) begin
      for (int m = 0; m < 4; m++) begin
        quad_buffer[fetch_capture_buffer][2*m]   <= read_data[m][12:0];
        quad_buffer[fetch_capture_buffer][2*m+1] <= read_data[m][28:16];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Odd rows: add the stored pair sums
  // ---------------------------------------------------------------------------

  logic [13:0] block_sum;

  assign block_sum = sum_value + quad_buffer[sum_x[3]][sum_x[2:0]];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid && sum_odd && !frame_start;
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_valid && sum_odd) begin
      out_sample <= {block_sum, 2'b00};
      out_first  <= sum_first;
      out_last   <= sum_last;
    end
  end

  assign busy = in_valid || sum_valid || out_valid || fetch_issued || fetch_capture;

endmodule
