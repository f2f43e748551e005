// ---------------------------------------------------------------------------
// tmo_log2.sv : two-stage base-2 logarithm in U5.12
// ---------------------------------------------------------------------------

module tmo_log2 (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [16:0] log_value
);

  // Generated from LT[k] = round(4096 * log2(1 + k/64)), with step[k] = LT[k+1] - LT[k].
  function automatic logic [11:0] log_base(input logic [5:0] index);
    case (index)
      6'd0  : log_base = 12'd0;
      6'd1  : log_base = 12'd92;
      6'd2  : log_base = 12'd182;
      6'd3  : log_base = 12'd271;
      6'd4  : log_base = 12'd358;
      6'd5  : log_base = 12'd445;
      6'd6  : log_base = 12'd530;
      6'd7  : log_base = 12'd613;
      6'd8  : log_base = 12'd696;
      6'd9  : log_base = 12'd778;
      6'd10 : log_base = 12'd858;
      6'd11 : log_base = 12'd937;
      6'd12 : log_base = 12'd1016;
      6'd13 : log_base = 12'd1093;
      6'd14 : log_base = 12'd1169;
      6'd15 : log_base = 12'd1244;
      6'd16 : log_base = 12'd1319;
      6'd17 : log_base = 12'd1392;
      6'd18 : log_base = 12'd1465;
      6'd19 : log_base = 12'd1536;
      6'd20 : log_base = 12'd1607;
      6'd21 : log_base = 12'd1677;
      6'd22 : log_base = 12'd1746;
      6'd23 : log_base = 12'd1814;
      6'd24 : log_base = 12'd1882;
      6'd25 : log_base = 12'd1949;
      6'd26 : log_base = 12'd2015;
      6'd27 : log_base = 12'd2080;
      6'd28 : log_base = 12'd2145;
      6'd29 : log_base = 12'd2208;
      6'd30 : log_base = 12'd2272;
      6'd31 : log_base = 12'd2334;
      6'd32 : log_base = 12'd2396;
      6'd33 : log_base = 12'd2457;
      6'd34 : log_base = 12'd2518;
      6'd35 : log_base = 12'd2578;
      6'd36 : log_base = 12'd2637;
      6'd37 : log_base = 12'd2696;
      6'd38 : log_base = 12'd2754;
      6'd39 : log_base = 12'd2812;
      6'd40 : log_base = 12'd2869;
      6'd41 : log_base = 12'd2926;
      6'd42 : log_base = 12'd2982;
      6'd43 : log_base = 12'd3037;
      6'd44 : log_base = 12'd3092;
      6'd45 : log_base = 12'd3146;
      6'd46 : log_base = 12'd3200;
      6'd47 : log_base = 12'd3254;
      6'd48 : log_base = 12'd3307;
      6'd49 : log_base = 12'd3359;
      6'd50 : log_base = 12'd3412;
      6'd51 : log_base = 12'd3463;
      6'd52 : log_base = 12'd3514;
      6'd53 : log_base = 12'd3565;
      6'd54 : log_base = 12'd3615;
      6'd55 : log_base = 12'd3665;
      6'd56 : log_base = 12'd3715;
      6'd57 : log_base = 12'd3764;
      6'd58 : log_base = 12'd3812;
      6'd59 : log_base = 12'd3861;
      6'd60 : log_base = 12'd3908;
      6'd61 : log_base = 12'd3956;
      6'd62 : log_base = 12'd4003;
      6'd63 : log_base = 12'd4050;
    endcase
  endfunction

  function automatic logic [6:0] log_step(input logic [5:0] index);
    case (index)
      6'd0  : log_step = 7'd92;
      6'd1  : log_step = 7'd90;
      6'd2  : log_step = 7'd89;
      6'd3  : log_step = 7'd87;
      6'd4  : log_step = 7'd87;
      6'd5  : log_step = 7'd85;
      6'd6  : log_step = 7'd83;
      6'd7  : log_step = 7'd83;
      6'd8  : log_step = 7'd82;
      6'd9  : log_step = 7'd80;
      6'd10 : log_step = 7'd79;
      6'd11 : log_step = 7'd79;
      6'd12 : log_step = 7'd77;
      6'd13 : log_step = 7'd76;
      6'd14 : log_step = 7'd75;
      6'd15 : log_step = 7'd75;
      6'd16 : log_step = 7'd73;
      6'd17 : log_step = 7'd73;
      6'd18 : log_step = 7'd71;
      6'd19 : log_step = 7'd71;
      6'd20 : log_step = 7'd70;
      6'd21 : log_step = 7'd69;
      6'd22 : log_step = 7'd68;
      6'd23 : log_step = 7'd68;
      6'd24 : log_step = 7'd67;
      6'd25 : log_step = 7'd66;
      6'd26 : log_step = 7'd65;
      6'd27 : log_step = 7'd65;
      6'd28 : log_step = 7'd63;
      6'd29 : log_step = 7'd64;
      6'd30 : log_step = 7'd62;
      6'd31 : log_step = 7'd62;
      6'd32 : log_step = 7'd61;
      6'd33 : log_step = 7'd61;
      6'd34 : log_step = 7'd60;
      6'd35 : log_step = 7'd59;
      6'd36 : log_step = 7'd59;
      6'd37 : log_step = 7'd58;
      6'd38 : log_step = 7'd58;
      6'd39 : log_step = 7'd57;
      6'd40 : log_step = 7'd57;
      6'd41 : log_step = 7'd56;
      6'd42 : log_step = 7'd55;
      6'd43 : log_step = 7'd55;
      6'd44 : log_step = 7'd54;
      6'd45 : log_step = 7'd54;
      6'd46 : log_step = 7'd54;
      6'd47 : log_step = 7'd53;
      6'd48 : log_step = 7'd52;
      6'd49 : log_step = 7'd53;
      6'd50 : log_step = 7'd51;
      6'd51 : log_step = 7'd51;
      6'd52 : log_step = 7'd51;
      6'd53 : log_step = 7'd50;
      6'd54 : log_step = 7'd50;
      6'd55 : log_step = 7'd50;
      6'd56 : log_step = 7'd49;
      6'd57 : log_step = 7'd48;
      6'd58 : log_step = 7'd49;
      6'd59 : log_step = 7'd47;
      6'd60 : log_step = 7'd48;
      6'd61 : log_step = 7'd47;
      6'd62 : log_step = 7'd47;
      6'd63 : log_step = 7'd46;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: normalize and look up
  // ---------------------------------------------------------------------------
  logic [3:0]  exponent;
  logic [15:0] normalized;

  always_comb begin
    exponent = 4'd0;
    for (int position = 1; position < 16; position++) begin
      if (value[position]) begin
        exponent = 4'(position);
      end
    end
  end

  assign normalized = value << (4'd15 - exponent);

  logic [3:0]  exponent_q;
  logic [11:0] base_q;
  logic [6:0]  step_q;
  logic [8:0]  fraction_q;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    base_q     <= log_base(normalized[14:9]);
    step_q     <= log_step(normalized[14:9]);
    fraction_q <= normalized[8:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: interpolate
  // ---------------------------------------------------------------------------
  // The exponent rides in the sum because the interpolated fraction reaches 4096
  // at the top of an octave and must carry into it.
  logic [25:0] interpolated;

  assign interpolated = {1'b0, exponent_q, base_q, 9'd0} + 26'(step_q * fraction_q) + 26'd256;

  always_ff @(posedge clk) begin
    log_value <= interpolated[25:9];
  end

endmodule
