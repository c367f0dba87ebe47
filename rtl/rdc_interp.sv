// Four-tap, 32-phase interpolator of one lane.
//
// The lane keeps its own copy of the phase, already decoded into the sample
// offset (one-hot) and the four coefficients. The copy is loaded from the next
// phase at the phase accumulator's edge, so the product stage only selects the
// window and multiplies.
module rdc_interp
  import rdc_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic [HISTORY*ADC_W-1:0]  samples,
  input  logic signed [PHASE_W-1:0] phase_next,
  input  logic                      phase_load,
  input  logic                      load,
  output logic signed [U_W-1:0]     u
);

  localparam int SHIFTS = 5;
  localparam int EDGE_W = 4;

  logic signed [PHASE_W-1:0] phase_source;
  logic [2:0]                shift_next;
  logic [4:0]                mu_next;
  logic [4*ICOEF_W-1:0]      coef_set;
  logic [SHIFTS-1:0]         offset;
  logic signed [EDGE_W-1:0]  coef_first;
  logic signed [ICOEF_W-1:0] coef_second;
  logic signed [ICOEF_W-1:0] coef_third;
  logic signed [EDGE_W-1:0]  coef_last;
  logic signed [ADC_W-1:0]   near [8];
  logic signed [ADC_W-1:0]   tap [4];
  logic signed [IPROD_W-1:0] product [4];
  logic signed [15:0]        sum;
  logic signed [11:0]        scaled;
  logic                      gclk_phase;
  logic                      gclk;

  // Phase copy, decoded. Offset -3..+1 maps to shift 0..4.
  assign phase_source = rst ? '0 : phase_next;
  assign shift_next = phase_source[7:5] + 3'd3;
  assign mu_next = phase_source[4:0];

  // Catmull-Rom coefficients {h0, h1, h2, h3}, each set sums to 64
  always_comb begin
    case (mu_next)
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

  rdc_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (phase_load | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_phase)
  );

  // Every lane keeps its own copy for the fan-out to its taps, so synthesis
  // must not merge the four copies.
  (* keep *)
  always_ff @(posedge gclk_phase) begin
    for (int k = 0; k < SHIFTS; k++) begin
      offset[k] <= shift_next == 3'(k);
    end
    coef_first <= EDGE_W'(coef_set[3 * ICOEF_W +: ICOEF_W]);
    coef_second <= coef_set[2 * ICOEF_W +: ICOEF_W];
    coef_third <= coef_set[ICOEF_W +: ICOEF_W];
    coef_last <= EDGE_W'(coef_set[0 +: ICOEF_W]);
  end

  // Samples s[LANE+1] to s[LANE+8], the reach of offsets -3 to +1
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      near[i] = samples[ADC_W * (LANE + 1 + i) +: ADC_W];
    end
  end

  // Edge c+1, window select and products
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tap[j] = '0;
      for (int k = 0; k < SHIFTS; k++) begin
        tap[j] = tap[j] | (offset[k] ? near[k + j] : '0);
      end
    end
  end

  rdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    product[0] <= IPROD_W'(tap[0]) * IPROD_W'(coef_first);
    product[1] <= IPROD_W'(tap[1]) * IPROD_W'(coef_second);
    product[2] <= IPROD_W'(tap[2]) * IPROD_W'(coef_third);
    product[3] <= IPROD_W'(tap[3]) * IPROD_W'(coef_last);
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
