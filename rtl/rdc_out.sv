// Correction sum, output saturation and detector registers of one lane
module rdc_out
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic signed [YLIN_W-1:0]  y_lin,
  input  logic signed [D_W-1:0]     d,
  input  logic signed [S_W-1:0]     s_sum,
  input  logic                      decision,
  input  logic                      valid,
  input  logic signed [CORR_W-1:0]  correction [LAGS],
  output logic signed [DET_W-1:0]   det_sample,
  output logic                      det_bit,
  output logic                      det_valid,
  output logic signed [YLIN_W-1:0]  y_lin_late,
  output logic signed [S_W-1:0]     s_late,
  output logic signed [1:0]         error_sign
);

  logic valid6;
  logic valid7;
  logic valid8;

  logic signed [YLIN_W-1:0] y_lin6;
  logic signed [YLIN_W-1:0] y_lin7;
  logic signed [YLIN_W-1:0] y_lin8;
  logic signed [D_W-1:0]    d6;
  logic signed [D_W-1:0]    d7;
  logic signed [D_W-1:0]    d8;
  logic signed [D_W-1:0]    d9;
  logic signed [S_W-1:0]    s6;
  logic signed [S_W-1:0]    s7;
  logic signed [S_W-1:0]    s8;
  logic                     decision6;
  logic                     decision7;
  logic                     decision8;
  logic signed [PAIR_W-1:0] pair_low;
  logic signed [PAIR_W-1:0] pair_high;
  logic signed [PAIR_W:0]   corr_sum;
  logic signed [YLIN_W:0]   y_sum;
  logic signed [D_W:0]      difference;

  logic gclk6;
  logic gclk7;
  logic gclk8;
  logic gclk9;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      valid6 <= valid;
      valid7 <= valid6;
      valid8 <= valid7;
      det_valid <= valid8;
    end
  end

  // Edges c+6 and c+7
  rdc_clock_gate u_gate6 (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (gclk6)
  );

  always_ff @(posedge gclk6) begin
    y_lin6 <= y_lin;
    d6 <= d;
    s6 <= s_sum;
    decision6 <= decision;
  end

  rdc_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (test_mode),
    .gated_clk   (gclk7)
  );

  always_ff @(posedge gclk7) begin
    y_lin7 <= y_lin6;
    d7 <= d6;
    s7 <= s6;
    decision7 <= decision6;
  end

  // Edge c+8, pair sums of lags 0+1 and 2+3
  rdc_clock_gate u_gate8 (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (test_mode),
    .gated_clk   (gclk8)
  );

  always_ff @(posedge gclk8) begin
    y_lin8 <= y_lin7;
    d8 <= d7;
    s8 <= s7;
    decision8 <= decision7;
    pair_low <= PAIR_W'(correction[0]) + PAIR_W'(correction[1]);
    pair_high <= PAIR_W'(correction[2]) + PAIR_W'(correction[3]);
  end

  // Edge c+9, detector registers
  always_comb begin
    corr_sum = (PAIR_W + 1)'(pair_low) + (PAIR_W + 1)'(pair_high);
    y_sum = (YLIN_W + 1)'(y_lin8) + (YLIN_W + 1)'(corr_sum >>> 6);
  end

  rdc_clock_gate u_gate9 (
    .clk         (clk),
    .enable      (valid8 | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk9)
  );

  always_ff @(posedge gclk9) begin
    if (rst) begin
      det_sample <= '0;
      det_bit <= 1'b0;
    end else begin
      if (y_sum > (YLIN_W + 1)'(511))
        det_sample <= 10'sd511;
      else if (y_sum < -(YLIN_W + 1)'(512))
        det_sample <= -10'sd512;
      else
        det_sample <= y_sum[DET_W-1:0];
      det_bit <= decision8;
    end
    y_lin_late <= y_lin8;
    s_late <= s8;
    d9 <= d8;
  end

  // Sign of y_n - d_n for the table updates
  assign difference = (D_W + 1)'(det_sample) - (D_W + 1)'(d9);
  assign error_sign = (difference > 0) ? 2'sb01 : (difference < 0) ? 2'sb11 : 2'sb00;

endmodule
