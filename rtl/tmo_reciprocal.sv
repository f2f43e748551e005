// ---------------------------------------------------------------------------
// tmo_reciprocal.sv : four-stage reciprocal 1023 / D
// ---------------------------------------------------------------------------

module tmo_reciprocal (
  input  logic        clk,
  input  logic [36:0] divisor,
  input  logic [4:0]  leading_zeros,
  output logic [14:0] reciprocal
);

  // Generated from RT[k] = round(65536 * 64 / (64 + k)), with step[k] = RT[k] - RT[k+1].
  function automatic logic [16:0] reciprocal_base(input logic [5:0] index);
    case (index)
      6'd0  : reciprocal_base = 17'd65536;
      6'd1  : reciprocal_base = 17'd64528;
      6'd2  : reciprocal_base = 17'd63550;
      6'd3  : reciprocal_base = 17'd62602;
      6'd4  : reciprocal_base = 17'd61681;
      6'd5  : reciprocal_base = 17'd60787;
      6'd6  : reciprocal_base = 17'd59919;
      6'd7  : reciprocal_base = 17'd59075;
      6'd8  : reciprocal_base = 17'd58254;
      6'd9  : reciprocal_base = 17'd57456;
      6'd10 : reciprocal_base = 17'd56680;
      6'd11 : reciprocal_base = 17'd55924;
      6'd12 : reciprocal_base = 17'd55188;
      6'd13 : reciprocal_base = 17'd54471;
      6'd14 : reciprocal_base = 17'd53773;
      6'd15 : reciprocal_base = 17'd53092;
      6'd16 : reciprocal_base = 17'd52429;
      6'd17 : reciprocal_base = 17'd51782;
      6'd18 : reciprocal_base = 17'd51150;
      6'd19 : reciprocal_base = 17'd50534;
      6'd20 : reciprocal_base = 17'd49932;
      6'd21 : reciprocal_base = 17'd49345;
      6'd22 : reciprocal_base = 17'd48771;
      6'd23 : reciprocal_base = 17'd48210;
      6'd24 : reciprocal_base = 17'd47663;
      6'd25 : reciprocal_base = 17'd47127;
      6'd26 : reciprocal_base = 17'd46603;
      6'd27 : reciprocal_base = 17'd46091;
      6'd28 : reciprocal_base = 17'd45590;
      6'd29 : reciprocal_base = 17'd45100;
      6'd30 : reciprocal_base = 17'd44620;
      6'd31 : reciprocal_base = 17'd44151;
      6'd32 : reciprocal_base = 17'd43691;
      6'd33 : reciprocal_base = 17'd43240;
      6'd34 : reciprocal_base = 17'd42799;
      6'd35 : reciprocal_base = 17'd42367;
      6'd36 : reciprocal_base = 17'd41943;
      6'd37 : reciprocal_base = 17'd41528;
      6'd38 : reciprocal_base = 17'd41121;
      6'd39 : reciprocal_base = 17'd40721;
      6'd40 : reciprocal_base = 17'd40330;
      6'd41 : reciprocal_base = 17'd39946;
      6'd42 : reciprocal_base = 17'd39569;
      6'd43 : reciprocal_base = 17'd39199;
      6'd44 : reciprocal_base = 17'd38836;
      6'd45 : reciprocal_base = 17'd38480;
      6'd46 : reciprocal_base = 17'd38130;
      6'd47 : reciprocal_base = 17'd37787;
      6'd48 : reciprocal_base = 17'd37449;
      6'd49 : reciprocal_base = 17'd37118;
      6'd50 : reciprocal_base = 17'd36792;
      6'd51 : reciprocal_base = 17'd36472;
      6'd52 : reciprocal_base = 17'd36158;
      6'd53 : reciprocal_base = 17'd35849;
      6'd54 : reciprocal_base = 17'd35545;
      6'd55 : reciprocal_base = 17'd35246;
      6'd56 : reciprocal_base = 17'd34953;
      6'd57 : reciprocal_base = 17'd34664;
      6'd58 : reciprocal_base = 17'd34380;
      6'd59 : reciprocal_base = 17'd34100;
      6'd60 : reciprocal_base = 17'd33825;
      6'd61 : reciprocal_base = 17'd33554;
      6'd62 : reciprocal_base = 17'd33288;
      6'd63 : reciprocal_base = 17'd33026;
    endcase
  endfunction

  function automatic logic [9:0] reciprocal_step(input logic [5:0] index);
    case (index)
      6'd0  : reciprocal_step = 10'd1008;
      6'd1  : reciprocal_step = 10'd978;
      6'd2  : reciprocal_step = 10'd948;
      6'd3  : reciprocal_step = 10'd921;
      6'd4  : reciprocal_step = 10'd894;
      6'd5  : reciprocal_step = 10'd868;
      6'd6  : reciprocal_step = 10'd844;
      6'd7  : reciprocal_step = 10'd821;
      6'd8  : reciprocal_step = 10'd798;
      6'd9  : reciprocal_step = 10'd776;
      6'd10 : reciprocal_step = 10'd756;
      6'd11 : reciprocal_step = 10'd736;
      6'd12 : reciprocal_step = 10'd717;
      6'd13 : reciprocal_step = 10'd698;
      6'd14 : reciprocal_step = 10'd681;
      6'd15 : reciprocal_step = 10'd663;
      6'd16 : reciprocal_step = 10'd647;
      6'd17 : reciprocal_step = 10'd632;
      6'd18 : reciprocal_step = 10'd616;
      6'd19 : reciprocal_step = 10'd602;
      6'd20 : reciprocal_step = 10'd587;
      6'd21 : reciprocal_step = 10'd574;
      6'd22 : reciprocal_step = 10'd561;
      6'd23 : reciprocal_step = 10'd547;
      6'd24 : reciprocal_step = 10'd536;
      6'd25 : reciprocal_step = 10'd524;
      6'd26 : reciprocal_step = 10'd512;
      6'd27 : reciprocal_step = 10'd501;
      6'd28 : reciprocal_step = 10'd490;
      6'd29 : reciprocal_step = 10'd480;
      6'd30 : reciprocal_step = 10'd469;
      6'd31 : reciprocal_step = 10'd460;
      6'd32 : reciprocal_step = 10'd451;
      6'd33 : reciprocal_step = 10'd441;
      6'd34 : reciprocal_step = 10'd432;
      6'd35 : reciprocal_step = 10'd424;
      6'd36 : reciprocal_step = 10'd415;
      6'd37 : reciprocal_step = 10'd407;
      6'd38 : reciprocal_step = 10'd400;
      6'd39 : reciprocal_step = 10'd391;
      6'd40 : reciprocal_step = 10'd384;
      6'd41 : reciprocal_step = 10'd377;
      6'd42 : reciprocal_step = 10'd370;
      6'd43 : reciprocal_step = 10'd363;
      6'd44 : reciprocal_step = 10'd356;
      6'd45 : reciprocal_step = 10'd350;
      6'd46 : reciprocal_step = 10'd343;
      6'd47 : reciprocal_step = 10'd338;
      6'd48 : reciprocal_step = 10'd331;
      6'd49 : reciprocal_step = 10'd326;
      6'd50 : reciprocal_step = 10'd320;
      6'd51 : reciprocal_step = 10'd314;
      6'd52 : reciprocal_step = 10'd309;
      6'd53 : reciprocal_step = 10'd304;
      6'd54 : reciprocal_step = 10'd299;
      6'd55 : reciprocal_step = 10'd293;
      6'd56 : reciprocal_step = 10'd289;
      6'd57 : reciprocal_step = 10'd284;
      6'd58 : reciprocal_step = 10'd280;
      6'd59 : reciprocal_step = 10'd275;
      6'd60 : reciprocal_step = 10'd271;
      6'd61 : reciprocal_step = 10'd266;
      6'd62 : reciprocal_step = 10'd262;
      6'd63 : reciprocal_step = 10'd258;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: normalize and look up
  // ---------------------------------------------------------------------------
  logic [36:0] normalized;

  assign normalized = divisor << leading_zeros;

  logic [16:0] base_q;
  logic [9:0]  step_q;
  logic [8:0]  fraction_q;

  always_ff @(posedge clk) begin
    base_q     <= reciprocal_base(normalized[35:30]);
    step_q     <= reciprocal_step(normalized[35:30]);
    fraction_q <= normalized[29:21];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: interpolation products
  // ---------------------------------------------------------------------------
  // The subtracted rounding term is folded in as 255, which gives the same
  // floor as subtracting the rounded quotient from the base.
  logic signed [27:0] low_part;
  logic        [13:0] high_part;
  logic signed [27:0] low_part_q;
  logic        [13:0] high_part_q;

  assign low_part  = 28'({base_q, 9'd0}) + 28'sd255 - 28'(step_q * fraction_q[4:0]);
  assign high_part = step_q * fraction_q[8:5];

  always_ff @(posedge clk) begin
    low_part_q  <= low_part;
    high_part_q <= high_part;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: quotient mantissa
  // ---------------------------------------------------------------------------
  logic signed [27:0] quotient_sum;
  logic        [16:0] quotient_q;

  assign quotient_sum = low_part_q - 28'({high_part_q, 5'd0});

  always_ff @(posedge clk) begin
    quotient_q <= quotient_sum[25:9];
  end

  // ---------------------------------------------------------------------------
  // Stage 4: scale by 1023
  // ---------------------------------------------------------------------------
  logic [26:0] scaled;

  assign scaled = {quotient_q, 10'd0} - 27'(quotient_q) + 27'd1024;

  always_ff @(posedge clk) begin
    reciprocal <= scaled[25:11];
  end

endmodule
