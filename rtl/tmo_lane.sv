// ---------------------------------------------------------------------------
// tmo_lane.sv : adaptation luminance and tone curve for one pixel
// ---------------------------------------------------------------------------
module tmo_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic [11:0] in_r,
  input  logic [11:0] in_g,
  input  logic [11:0] in_b,
  input  logic [11:0] in_y,
  input  logic [15:0] in_col4_0,
  input  logic [15:0] in_col4_1,
  input  logic [15:0] in_col4_2,
  input  logic [6:0]  in_fx4,
  input  logic        in_sel4,
  input  logic [15:0] in_col5_0,
  input  logic [15:0] in_col5_1,
  input  logic [15:0] in_col5_2,
  input  logic [6:0]  in_fx5,
  input  logic        in_sel5,
  input  logic [7:0]  cfg_exponent,
  input  logic [15:0] cfg_sigma_offset,
  output logic        out_valid,
  output logic [1:0]  out_tag,
  output logic [29:0] out_pixel
);

  localparam int LANE_LATENCY = 20;

  // ---------------------------------------------------------------------------
  // Clock gate, valid and tag
  // ---------------------------------------------------------------------------
  logic [LANE_LATENCY:0] valid_q;
  logic [1:0]            tag_q [0:LANE_LATENCY];
  logic                  gate_enable;
  logic                  gclk;

  assign gate_enable = advance & (in_valid | (|valid_q));

  tmo_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LANE_LATENCY-1:0], in_valid};
    end
  end

  always_ff @(posedge gclk) begin
    tag_q[0] <= in_tag;
    for (int stage = 1; stage <= LANE_LATENCY; stage++) begin
      tag_q[stage] <= tag_q[stage-1];
    end
  end

  assign out_valid = valid_q[LANE_LATENCY];
  assign out_tag   = tag_q[LANE_LATENCY];

  // ---------------------------------------------------------------------------
  // Input register and delay lines
  // ---------------------------------------------------------------------------
  // Configuration travels with its pixel because a new frame can enter while the
  // previous one is still in the lane.
  logic [35:0]        color_q [0:17];
  logic [11:0]        luma_q [0:11];
  logic [15:0]        level4_column_q [0:2];
  logic [15:0]        level5_column_q [0:2];
  logic [6:0]         level4_fraction_q;
  logic [6:0]         level5_fraction_q;
  logic               level4_select_q;
  logic               level5_select_q;
  logic [7:0]         exponent_q [0:6];
  logic [15:0]        sigma_offset_q;
  logic signed [16:0] offset_q [1:5];

  always_ff @(posedge gclk) begin
    color_q[0]         <= {in_b, in_g, in_r};
    luma_q[0]          <= in_y;
    level4_column_q[0] <= in_col4_0;
    level4_column_q[1] <= in_col4_1;
    level4_column_q[2] <= in_col4_2;
    level5_column_q[0] <= in_col5_0;
    level5_column_q[1] <= in_col5_1;
    level5_column_q[2] <= in_col5_2;
    level4_fraction_q  <= in_fx4;
    level5_fraction_q  <= in_fx5;
    level4_select_q    <= in_sel4;
    level5_select_q    <= in_sel5;
    exponent_q[0]      <= cfg_exponent;
    sigma_offset_q     <= cfg_sigma_offset;
    offset_q[1]        <= 17'(signed'(sigma_offset_q)) - 17'sd16384;
    for (int stage = 1; stage <= 17; stage++) begin
      color_q[stage] <= color_q[stage-1];
    end
    for (int stage = 1; stage <= 11; stage++) begin
      luma_q[stage] <= luma_q[stage-1];
    end
    for (int stage = 1; stage <= 6; stage++) begin
      exponent_q[stage] <= exponent_q[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      offset_q[stage] <= offset_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 1 to 3: horizontal interpolation and La
  // ---------------------------------------------------------------------------
  logic [15:0]        level4_left;
  logic [15:0]        level4_right;
  logic [15:0]        level5_left;
  logic [15:0]        level5_right;
  logic [15:0]        level4_left_q;
  logic [15:0]        level5_left_q;
  logic signed [16:0] level4_delta_q;
  logic signed [16:0] level5_delta_q;
  logic [6:0]         level4_weight_q;
  logic [6:0]         level5_weight_q;

  assign level4_left  = level4_select_q ? level4_column_q[1] : level4_column_q[0];
  assign level4_right = level4_select_q ? level4_column_q[2] : level4_column_q[1];
  assign level5_left  = level5_select_q ? level5_column_q[1] : level5_column_q[0];
  assign level5_right = level5_select_q ? level5_column_q[2] : level5_column_q[1];

  always_ff @(posedge gclk) begin
    level4_left_q   <= level4_left;
    level5_left_q   <= level5_left;
    level4_delta_q  <= signed'({1'b0, level4_right}) - signed'({1'b0, level4_left});
    level5_delta_q  <= signed'({1'b0, level5_right}) - signed'({1'b0, level5_left});
    level4_weight_q <= level4_fraction_q;
    level5_weight_q <= level5_fraction_q;
  end

  // Each product is split at weight bit 4 so that no stage holds a whole multiply.
  logic signed [24:0] level4_low_q;
  logic signed [24:0] level5_low_q;
  logic signed [20:0] level4_high_q;
  logic signed [20:0] level5_high_q;

  always_ff @(posedge gclk) begin
    level4_low_q  <= signed'({2'b0, level4_left_q, 7'd0}) + level4_delta_q * signed'({1'b0, level4_weight_q[3:0]}) + 25'sd64;
    level5_low_q  <= signed'({2'b0, level5_left_q, 7'd0}) + level5_delta_q * signed'({1'b0, level5_weight_q[3:0]}) + 25'sd64;
    level4_high_q <= level4_delta_q * signed'({1'b0, level4_weight_q[6:4]});
    level5_high_q <= level5_delta_q * signed'({1'b0, level5_weight_q[6:4]});
  end

  logic signed [25:0] level4_sum;
  logic signed [25:0] level5_sum;
  logic [16:0]        adaptation_sum;
  logic [15:0]        adaptation_q;

  assign level4_sum     = 26'(level4_low_q) + (26'(level4_high_q) <<< 4);
  assign level5_sum     = 26'(level5_low_q) + (26'(level5_high_q) <<< 4);
  assign adaptation_sum = 17'(level4_sum[22:7]) + 17'(level5_sum[22:7]) + 17'd1;

  always_ff @(posedge gclk) begin
    adaptation_q <= adaptation_sum[16:1] | 16'(adaptation_sum[16:1] == 16'd0);
  end

  // ---------------------------------------------------------------------------
  // Stages 4 and 5: logarithms
  // ---------------------------------------------------------------------------
  logic [16:0] adaptation_log;
  logic [16:0] luma_log;

  tmo_log2 u_adaptation_log (
    .clk       (gclk),
    .value     (adaptation_q),
    .log_value (adaptation_log)
  );

  tmo_log2 u_luma_log (
    .clk       (gclk),
    .value     ({4'd0, luma_q[3]}),
    .log_value (luma_log)
  );

  // ---------------------------------------------------------------------------
  // Stages 6 to 8: d = n (log2 sigma - log2 Y)
  // ---------------------------------------------------------------------------
  logic signed [18:0] difference_q;
  logic signed [23:0] scaled_low_q;
  logic signed [23:0] scaled_high_q;
  logic signed [25:0] scaled;
  logic signed [19:0] power_exponent_q;

  always_ff @(posedge gclk) begin
    difference_q <= 19'(adaptation_log) + 19'(offset_q[5]) - 19'(luma_log);
  end

  always_ff @(posedge gclk) begin
    scaled_low_q  <= difference_q * signed'({1'b0, exponent_q[6][3:0]});
    scaled_high_q <= difference_q * signed'({1'b0, exponent_q[6][7:4]});
  end

  assign scaled = 26'(scaled_low_q) + (26'(scaled_high_q) <<< 4);

  always_ff @(posedge gclk) begin
    power_exponent_q <= scaled[25:6];
  end

  // ---------------------------------------------------------------------------
  // Stages 9 to 11: A = 1 + 2^d
  // ---------------------------------------------------------------------------
  logic [24:0] one_plus_power;

  tmo_exp2 u_exp2 (
    .clk            (gclk),
    .value          (power_exponent_q),
    .one_plus_power (one_plus_power)
  );

  // ---------------------------------------------------------------------------
  // Stages 12 and 13: D = Y A and its leading one
  // ---------------------------------------------------------------------------
  logic [30:0] divisor_low_q;
  logic [30:0] divisor_high_q;
  logic [36:0] divisor;
  logic [4:0]  leading_zeros;
  logic [36:0] divisor_q;
  logic [4:0]  leading_zeros_q [13:19];

  always_ff @(posedge gclk) begin
    divisor_low_q  <= luma_q[11][5:0] * one_plus_power;
    divisor_high_q <= luma_q[11][11:6] * one_plus_power;
  end

  assign divisor = 37'(divisor_low_q) + {divisor_high_q, 6'd0};

  // D is at least 2^12, so at most 24 leading zeros are counted.
  always_comb begin
    leading_zeros = 5'd24;
    for (int position = 12; position <= 36; position++) begin
      if (divisor[position]) begin
        leading_zeros = 5'(36 - position);
      end
    end
  end

  always_ff @(posedge gclk) begin
    divisor_q          <= divisor;
    leading_zeros_q[13] <= leading_zeros;
    for (int stage = 14; stage <= 19; stage++) begin
      leading_zeros_q[stage] <= leading_zeros_q[stage-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stages 14 to 17: reciprocal
  // ---------------------------------------------------------------------------
  logic [14:0] reciprocal;

  tmo_reciprocal u_reciprocal (
    .clk           (gclk),
    .divisor       (divisor_q),
    .leading_zeros (leading_zeros_q[13]),
    .reciprocal    (reciprocal)
  );

  // ---------------------------------------------------------------------------
  // Stages 18 to 20: channel products, rounding and clip
  // ---------------------------------------------------------------------------
  logic [20:0] channel_low_q [0:2];
  logic [20:0] channel_high_q [0:2];
  logic [28:0] rounded [0:2];
  logic [28:0] rounded_q [0:2];
  logic [28:0] quotient [0:2];
  logic [9:0]  channel_out [0:2];
  logic [28:0] round_bit;
  logic [4:0]  shift;

  always_ff @(posedge gclk) begin
    for (int channel = 0; channel < 3; channel++) begin
      channel_low_q[channel]  <= color_q[17][12*channel +: 6] * reciprocal;
      channel_high_q[channel] <= color_q[17][12*channel + 6 +: 6] * reciprocal;
    end
  end

  // The shift s = p - 7 equals 29 minus the leading zeros of D.
  assign round_bit = 29'd1 << (5'd28 - leading_zeros_q[18]);
  assign shift     = 5'd29 - leading_zeros_q[19];

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      rounded[channel] = 29'(channel_low_q[channel]) + 29'({channel_high_q[channel], 6'd0}) + round_bit;
    end
  end

  always_ff @(posedge gclk) begin
    for (int channel = 0; channel < 3; channel++) begin
      rounded_q[channel] <= rounded[channel];
    end
  end

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      quotient[channel]    = rounded_q[channel] >> shift;
      channel_out[channel] = (quotient[channel] > 29'd1023) ? 10'd1023 : quotient[channel][9:0];
    end
  end

  always_ff @(posedge gclk) begin
    out_pixel <= {channel_out[2], channel_out[1], channel_out[0]};
  end

endmodule
