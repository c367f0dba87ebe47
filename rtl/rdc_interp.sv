// Four-tap, 32-phase interpolator of one lane
module rdc_interp
  import rdc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      test_mode,
  input  logic [HISTORY*ADC_W-1:0]  samples,
  input  logic signed [PHASE_W-1:0] phase,
  input  logic                      load,
  output logic signed [U_W-1:0]     u
);

  logic signed [ADC_W-1:0]   near [8];
  logic [2:0]                shift;
  logic [4:0]                mu;
  logic [4*ICOEF_W-1:0]      coef_set;
  logic signed [ADC_W-1:0]   tap [4];
  logic signed [ICOEF_W-1:0] coef [4];
  logic signed [IPROD_W-1:0] product [4];
  logic signed [15:0]        sum;
  logic signed [11:0]        scaled;
  logic                      gclk;

  // Samples s[LANE+1] to s[LANE+8], the reach of offsets -3 to +1
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      near[i] = samples[ADC_W * (LANE + 1 + i) +: ADC_W];
    end
  end

  // Offset -3..+1 maps to shift 0..4
  assign shift = phase[7:5] + 3'd3;
  assign mu = phase[4:0];

  // Catmull-Rom coefficients {h0, h1, h2, h3}, each set sums to 64
  always_comb begin
    case (mu)
      5'd0:  coef_set = {8'sd0, 8'sd64, 8'sd0, 8'sd0};
      5'd1:  coef_set = {-8'sd1, 8'sd64, 8'sd1, 8'sd0};
      5'd2:  coef_set = {-8'sd2, 8'sd64, 8'sd2, 8'sd0};
      5'd3:  coef_set = {-8'sd2, 8'sd62, 8'sd4, 8'sd0};
      5'd4:  coef_set = {-8'sd3, 8'sd61, 8'sd6, 8'sd0};
      5'd5:  coef_set = {-8'sd4, 8'sd61, 8'sd8, -8'sd1};
      5'd6:  coef_set = {-8'sd4, 8'sd59, 8'sd10, -8'sd1};
      5'd7:  coef_set = {-8'sd4, 8'sd57, 8'sd12, -8'sd1};
      5'd8:  coef_set = {-8'sd4, 8'sd56, 8'sd14, -8'sd2};
      5'd9:  coef_set = {-8'sd5, 8'sd54, 8'sd17, -8'sd2};
      5'd10: coef_set = {-8'sd5, 8'sd51, 8'sd20, -8'sd2};
      5'd11: coef_set = {-8'sd5, 8'sd49, 8'sd22, -8'sd2};
      5'd12: coef_set = {-8'sd5, 8'sd47, 8'sd25, -8'sd3};
      5'd13: coef_set = {-8'sd5, 8'sd44, 8'sd28, -8'sd3};
      5'd14: coef_set = {-8'sd4, 8'sd41, 8'sd30, -8'sd3};
      5'd15: coef_set = {-8'sd4, 8'sd39, 8'sd33, -8'sd4};
      5'd16: coef_set = {-8'sd4, 8'sd36, 8'sd36, -8'sd4};
      5'd17: coef_set = {-8'sd4, 8'sd33, 8'sd39, -8'sd4};
      5'd18: coef_set = {-8'sd3, 8'sd30, 8'sd41, -8'sd4};
      5'd19: coef_set = {-8'sd3, 8'sd28, 8'sd44, -8'sd5};
      5'd20: coef_set = {-8'sd3, 8'sd25, 8'sd47, -8'sd5};
      5'd21: coef_set = {-8'sd2, 8'sd22, 8'sd49, -8'sd5};
      5'd22: coef_set = {-8'sd2, 8'sd20, 8'sd51, -8'sd5};
      5'd23: coef_set = {-8'sd2, 8'sd17, 8'sd54, -8'sd5};
      5'd24: coef_set = {-8'sd2, 8'sd14, 8'sd56, -8'sd4};
      5'd25: coef_set = {-8'sd1, 8'sd12, 8'sd57, -8'sd4};
      5'd26: coef_set = {-8'sd1, 8'sd10, 8'sd59, -8'sd4};
      5'd27: coef_set = {-8'sd1, 8'sd8, 8'sd61, -8'sd4};
      5'd28: coef_set = {8'sd0, 8'sd6, 8'sd61, -8'sd3};
      5'd29: coef_set = {8'sd0, 8'sd4, 8'sd62, -8'sd2};
      5'd30: coef_set = {8'sd0, 8'sd2, 8'sd64, -8'sd2};
      default: coef_set = {8'sd0, 8'sd1, 8'sd64, -8'sd1};
    endcase
  end

  // Window select and products
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tap[j] = near[3'(shift + 3'(j))];
      coef[j] = coef_set[ICOEF_W * (3 - j) +: ICOEF_W];
    end
  end

  rdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= IPROD_W'(tap[j]) * IPROD_W'(coef[j]);
    end
  end

  // Round and saturate to 8 bits
  always_comb begin
    sum = 16'(product[0]) + 16'(product[1]) + 16'(product[2]) + 16'(product[3]) + 16'sd8;
    scaled = 12'(sum >>> 4);
  end

  always_ff @(posedge clk) begin
    if (scaled > 12'sd127)
      u <= 8'sd127;
    else if (scaled < -12'sd128)
      u <= -8'sd128;
    else
      u <= scaled[U_W-1:0];
  end

endmodule
