// Linear FIR of the four lanes with shared coefficients.
//
// The window holds the FIR_TAPS-1 newest samples of earlier valid slots followed
// by the four samples of the slot, so lane l and tap t read window entry
// l - t + FIR_TAPS - 1. The window register moves only on valid slots and its
// older part is the delay line. A copy one stage later travels with y_lin so that
// the LMS sees the samples that made each output.
module rdc_fir
  import rdc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  test_mode,
  input  logic signed [U_W-1:0]                 u [LANES],
  input  logic                                  u_valid,
  input  logic signed [COEF_W-1:0]              coef [FIR_TAPS],
  output logic signed [YLIN_W-1:0]              y_lin [LANES],
  output logic                                  y_valid,
  output logic signed [U_W-1:0]                 window [WINDOW]
);

  logic signed [U_W-1:0]     window_next [WINDOW];
  logic signed [U_W-1:0]     window3 [WINDOW];
  logic signed [FPROD_W-1:0] product [LANES][FIR_TAPS];
  logic signed [23:0]        sum [LANES];
  logic signed [17:0]        scaled [LANES];
  logic                      product_valid;
  logic                      gclk_window;
  logic                      gclk_product;
  logic                      gclk_output;

  // Delay line followed by the slot's samples
  always_comb begin
    for (int m = 0; m < FIR_TAPS - 1; m++) begin
      window_next[m] = window3[m + LANES];
    end
    for (int l = 0; l < LANES; l++) begin
      window_next[FIR_TAPS - 1 + l] = u[l];
    end
  end

  rdc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (u_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    for (int m = 0; m < WINDOW; m++) begin
      if (rst)
        window3[m] <= '0;
      else
        window3[m] <= window_next[m];
    end
  end

  // Edge c+3, products
  rdc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (u_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        product[l][t] <= FPROD_W'(coef[t]) * FPROD_W'(window_next[l - t + FIR_TAPS - 1]);
      end
    end
  end

  // Edge c+4, adder tree. Synthesis folds the loop and the rounding constant
  // into one multi-operand sum and builds it as a carry-save tree.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      sum[l] = 24'sd32;
      for (int t = 0; t < FIR_TAPS; t++) begin
        sum[l] = sum[l] + 24'(product[l][t]);
      end
      scaled[l] = 18'(sum[l] >>> 6);
    end
  end

  rdc_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_output)
  );

  always_ff @(posedge gclk_output) begin
    for (int l = 0; l < LANES; l++) begin
      if (scaled[l] > 18'sd2047)
        y_lin[l] <= 12'sd2047;
      else if (scaled[l] < -18'sd2048)
        y_lin[l] <= -12'sd2048;
      else
        y_lin[l] <= scaled[l][YLIN_W-1:0];
    end
    for (int m = 0; m < WINDOW; m++) begin
      window[m] <= window3[m];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      product_valid <= u_valid;
      y_valid <= product_valid;
    end
  end

endmodule
