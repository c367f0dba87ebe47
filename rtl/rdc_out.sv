// Correction sum, output saturation and detector registers of one lane
module rdc_out
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic signed [YLIN_W-1:0]  y_lin,
  input  logic signed [D_W-1:0]     d,
  input  logic                      decision,
  input  logic                      valid,
  input  logic signed [CORR_W-1:0]  correction [LAGS],
  output logic signed [DET_W-1:0]   det_sample,
  output logic                      det_bit,
  output logic                      det_valid,
  output logic signed [1:0]         error_sign
);

  localparam int SUM_W = PAIR_W + 2;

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
  logic                     decision6;
  logic                     decision7;
  logic                     decision8;
  logic signed [PAIR_W-1:0] pair_low;
  logic signed [PAIR_W-1:0] pair_high;
  logic signed [SUM_W-1:0]  y_sum;
  logic signed [SUM_W-7:0]  y_out;
  logic                     above;
  logic                     equal;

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
    decision8 <= decision7;
    pair_low <= PAIR_W'(correction[0]) + PAIR_W'(correction[1]);
    pair_high <= PAIR_W'(correction[2]) + PAIR_W'(correction[3]);
  end

  // Edge c+9, detector registers. The output is one sum of three terms, since
  // y_lin + ((p0 + p1) >>> 6) equals (64 y_lin + p0 + p1) >>> 6.
  assign y_sum = (SUM_W'(y_lin8) <<< 6) + SUM_W'(pair_low) + SUM_W'(pair_high);
  assign y_out = (SUM_W - 6)'(y_sum >>> 6);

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
      if (y_out > (SUM_W - 6)'(511))
        det_sample <= 10'sd511;
      else if (y_out < -(SUM_W - 6)'(512))
        det_sample <= -10'sd512;
      else
        det_sample <= y_out[DET_W-1:0];
      det_bit <= decision8;
    end
    d9 <= d8;
  end

  // Sign of y_n - d_n for the table updates
  assign above = D_W'(det_sample) > d9;
  assign equal = D_W'(det_sample) == d9;
  assign error_sign = above ? 2'sb01 : equal ? 2'sb00 : 2'sb11;

endmodule
