// ---------------------------------------------------------------------------
// tmo_luma.sv : luminance and pixel delay for both pixels
// ---------------------------------------------------------------------------

module tmo_luma (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  input  logic        pix_valid,
  input  logic [71:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  input  logic [9:0]  pix_x,
  input  logic [10:0] pix_y,

  output logic        luma_valid,
  output logic [71:0] luma_data,
  output logic [11:0] luma_y0,
  output logic [11:0] luma_y1,
  output logic        luma_sof,
  output logic        luma_eol,
  output logic [9:0]  luma_x,
  output logic [10:0] luma_y,
  output logic        busy
);

  logic [18:0] red_blue [2];
  logic [19:0] green [2];
  logic [18:0] red_blue_q [2];
  logic [19:0] green_q [2];
  logic [19:0] sum [2];
  logic [11:0] luma [2];

  logic        valid_q;
  logic [71:0] data_q;
  logic        sof_q;
  logic        eol_q;
  logic [9:0]  x_q;
  logic [10:0] y_q;

  // Weighted channels
  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic [11:0] red;
    logic [11:0] green_in;
    logic [11:0] blue;

    assign red      = pix_data[36*p +: 12];
    assign green_in = pix_data[36*p+12 +: 12];
    assign blue     = pix_data[36*p+24 +: 12];

    assign red_blue[p] = 19'(red) * 19'd54 + 19'(blue) * 19'd19;
    assign green[p]    = 20'(green_in) * 20'd183;

    assign sum[p]  = 20'(red_blue_q[p]) + green_q[p] + 20'd128;
    assign luma[p] = (sum[p][19:8] == 12'd0) ? 12'd1 : sum[p][19:8];
  end

  // Stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sof_q   <= 1'b0;
      eol_q   <= 1'b0;
    end else if (advance) begin
      valid_q <= pix_valid;
      sof_q   <= pix_sof;
      eol_q   <= pix_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      red_blue_q <= red_blue;
      green_q    <= green;
      data_q     <= pix_data;
      x_q        <= pix_x;
      y_q        <= pix_y;
    end
  end

  assign busy = valid_q || luma_valid;

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
      luma_sof   <= 1'b0;
      luma_eol   <= 1'b0;
    end else if (advance) begin
      luma_valid <= valid_q;
      luma_sof   <= sof_q;
      luma_eol   <= eol_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      luma_y0   <= luma[0];
      luma_y1   <= luma[1];
      luma_data <= data_q;
      luma_x    <= x_q;
      luma_y    <= y_q;
    end
  end

endmodule
