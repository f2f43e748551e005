// ---------------------------------------------------------------------------
// tmo_exp2.sv : clamp the exponent and form 1 + 2^d
// ---------------------------------------------------------------------------

module tmo_exp2 (
  input  logic               clk,
  input  logic signed [19:0] value,
  output logic        [24:0] one_plus_power
);

  // Generated from ET[k] = round(32768 * 2^(k/64)), with step[k] = ET[k+1] - ET[k].
  function automatic logic [15:0] exp_base(input logic [5:0] index);
    case (index)
      6'd0  : exp_base = 16'd32768;
      6'd1  : exp_base = 16'd33125;
      6'd2  : exp_base = 16'd33486;
      6'd3  : exp_base = 16'd33850;
      6'd4  : exp_base = 16'd34219;
      6'd5  : exp_base = 16'd34591;
      6'd6  : exp_base = 16'd34968;
      6'd7  : exp_base = 16'd35349;
      6'd8  : exp_base = 16'd35734;
      6'd9  : exp_base = 16'd36123;
      6'd10 : exp_base = 16'd36516;
      6'd11 : exp_base = 16'd36914;
      6'd12 : exp_base = 16'd37316;
      6'd13 : exp_base = 16'd37722;
      6'd14 : exp_base = 16'd38133;
      6'd15 : exp_base = 16'd38548;
      6'd16 : exp_base = 16'd38968;
      6'd17 : exp_base = 16'd39392;
      6'd18 : exp_base = 16'd39821;
      6'd19 : exp_base = 16'd40255;
      6'd20 : exp_base = 16'd40693;
      6'd21 : exp_base = 16'd41136;
      6'd22 : exp_base = 16'd41584;
      6'd23 : exp_base = 16'd42037;
      6'd24 : exp_base = 16'd42495;
      6'd25 : exp_base = 16'd42958;
      6'd26 : exp_base = 16'd43425;
      6'd27 : exp_base = 16'd43898;
      6'd28 : exp_base = 16'd44376;
      6'd29 : exp_base = 16'd44859;
      6'd30 : exp_base = 16'd45348;
      6'd31 : exp_base = 16'd45842;
      6'd32 : exp_base = 16'd46341;
      6'd33 : exp_base = 16'd46846;
      6'd34 : exp_base = 16'd47356;
      6'd35 : exp_base = 16'd47871;
      6'd36 : exp_base = 16'd48393;
      6'd37 : exp_base = 16'd48920;
      6'd38 : exp_base = 16'd49452;
      6'd39 : exp_base = 16'd49991;
      6'd40 : exp_base = 16'd50535;
      6'd41 : exp_base = 16'd51085;
      6'd42 : exp_base = 16'd51642;
      6'd43 : exp_base = 16'd52204;
      6'd44 : exp_base = 16'd52773;
      6'd45 : exp_base = 16'd53347;
      6'd46 : exp_base = 16'd53928;
      6'd47 : exp_base = 16'd54515;
      6'd48 : exp_base = 16'd55109;
      6'd49 : exp_base = 16'd55709;
      6'd50 : exp_base = 16'd56316;
      6'd51 : exp_base = 16'd56929;
      6'd52 : exp_base = 16'd57549;
      6'd53 : exp_base = 16'd58176;
      6'd54 : exp_base = 16'd58809;
      6'd55 : exp_base = 16'd59449;
      6'd56 : exp_base = 16'd60097;
      6'd57 : exp_base = 16'd60751;
      6'd58 : exp_base = 16'd61413;
      6'd59 : exp_base = 16'd62081;
      6'd60 : exp_base = 16'd62757;
      6'd61 : exp_base = 16'd63441;
      6'd62 : exp_base = 16'd64132;
      6'd63 : exp_base = 16'd64830;
    endcase
  endfunction

  function automatic logic [9:0] exp_step(input logic [5:0] index);
    case (index)
      6'd0  : exp_step = 10'd357;
      6'd1  : exp_step = 10'd361;
      6'd2  : exp_step = 10'd364;
      6'd3  : exp_step = 10'd369;
      6'd4  : exp_step = 10'd372;
      6'd5  : exp_step = 10'd377;
      6'd6  : exp_step = 10'd381;
      6'd7  : exp_step = 10'd385;
      6'd8  : exp_step = 10'd389;
      6'd9  : exp_step = 10'd393;
      6'd10 : exp_step = 10'd398;
      6'd11 : exp_step = 10'd402;
      6'd12 : exp_step = 10'd406;
      6'd13 : exp_step = 10'd411;
      6'd14 : exp_step = 10'd415;
      6'd15 : exp_step = 10'd420;
      6'd16 : exp_step = 10'd424;
      6'd17 : exp_step = 10'd429;
      6'd18 : exp_step = 10'd434;
      6'd19 : exp_step = 10'd438;
      6'd20 : exp_step = 10'd443;
      6'd21 : exp_step = 10'd448;
      6'd22 : exp_step = 10'd453;
      6'd23 : exp_step = 10'd458;
      6'd24 : exp_step = 10'd463;
      6'd25 : exp_step = 10'd467;
      6'd26 : exp_step = 10'd473;
      6'd27 : exp_step = 10'd478;
      6'd28 : exp_step = 10'd483;
      6'd29 : exp_step = 10'd489;
      6'd30 : exp_step = 10'd494;
      6'd31 : exp_step = 10'd499;
      6'd32 : exp_step = 10'd505;
      6'd33 : exp_step = 10'd510;
      6'd34 : exp_step = 10'd515;
      6'd35 : exp_step = 10'd522;
      6'd36 : exp_step = 10'd527;
      6'd37 : exp_step = 10'd532;
      6'd38 : exp_step = 10'd539;
      6'd39 : exp_step = 10'd544;
      6'd40 : exp_step = 10'd550;
      6'd41 : exp_step = 10'd557;
      6'd42 : exp_step = 10'd562;
      6'd43 : exp_step = 10'd569;
      6'd44 : exp_step = 10'd574;
      6'd45 : exp_step = 10'd581;
      6'd46 : exp_step = 10'd587;
      6'd47 : exp_step = 10'd594;
      6'd48 : exp_step = 10'd600;
      6'd49 : exp_step = 10'd607;
      6'd50 : exp_step = 10'd613;
      6'd51 : exp_step = 10'd620;
      6'd52 : exp_step = 10'd627;
      6'd53 : exp_step = 10'd633;
      6'd54 : exp_step = 10'd640;
      6'd55 : exp_step = 10'd648;
      6'd56 : exp_step = 10'd654;
      6'd57 : exp_step = 10'd662;
      6'd58 : exp_step = 10'd668;
      6'd59 : exp_step = 10'd676;
      6'd60 : exp_step = 10'd684;
      6'd61 : exp_step = 10'd691;
      6'd62 : exp_step = 10'd698;
      6'd63 : exp_step = 10'd706;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: clamp and look up
  // ---------------------------------------------------------------------------
  localparam logic signed [19:0] LowLimit  = -20'sd49152;
  localparam logic signed [19:0] HighLimit = 20'sd49151;

  logic signed [19:0] clamped;
  logic signed [4:0]  integer_part;

  always_comb begin
    clamped = value;
    if (value < LowLimit) begin
      clamped = LowLimit;
    end
    if (value > HighLimit) begin
      clamped = HighLimit;
    end
  end

  assign integer_part = clamped[16:12];

  logic [15:0] base_q;
  logic [9:0]  step_q;
  logic [5:0]  fraction_q;
  logic [4:0]  shift_q;

  always_ff @(posedge clk) begin
    base_q     <= exp_base(clamped[11:6]);
    step_q     <= exp_step(clamped[11:6]);
    fraction_q <= clamped[5:0];
    shift_q    <= 5'd11 - integer_part;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: interpolate the mantissa
  // ---------------------------------------------------------------------------
  logic [21:0] interpolated;
  logic [15:0] mantissa_q;
  logic [4:0]  mantissa_shift_q;

  assign interpolated = {base_q, 6'd0} + 22'(step_q * fraction_q) + 22'd32;

  always_ff @(posedge clk) begin
    mantissa_q       <= interpolated[21:6];
    mantissa_shift_q <= shift_q;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scale and add one
  // ---------------------------------------------------------------------------
  // The mantissa is placed eight bits up and shifted right by 11 - di, which
  // truncates exactly as the left or right shift by di - 3 would.
  logic [23:0] power;

  assign power = {mantissa_q, 8'd0} >> mantissa_shift_q;

  always_ff @(posedge clk) begin
    one_plus_power <= 25'(power) + 25'd4096;
  end

endmodule
