// LMS update of the shared FIR coefficients from the four lanes.
//
// Every step of an adapting tap also takes part of its accumulator away
// (leakage), the main tap's towards its reset value and the others' towards 0.
// Without it, the FIR trades its delay with the timing loop and its gain with
// the VGA loop, and the taps drift. The leak is 1/1024 of the distance, and
// 1/4096 for tap 0, so that a small constant error can still hold it at a
// limit. A lane whose error
// reaches A |g0| adds nothing, because a wrong decision moves the reference
// level by twice that.
module rdc_fir_lms
  import rdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_mode,
  input  logic signed [U_W-1:0]           window [WINDOW],
  input  logic                            window_valid,
  input  logic signed [ELIN_W-1:0]        e_lin [LANES],
  input  logic                            e_valid,
  input  logic signed [ELIN_W-1:0]        erase_high,
  input  logic signed [ELIN_W-1:0]        erase_low,
  input  logic                            fir_freeze,
  input  logic [2:0]                      fir_mu,
  input  logic [FIR_TAPS-1:0]             fir_mask,
  input  logic [FIR_TAPS-1:0]             coef_write,
  input  logic signed [COEF_W-1:0]        coef_value,
  output logic signed [COEF_W-1:0]        coef [FIR_TAPS]
);

  localparam int QSUM_W = Q_W + 2;
  localparam int LEAK_SHIFT = 10;
  localparam int TAP0_LEAK_SHIFT = 12;

  logic signed [U_W-1:0]       window5 [WINDOW];
  logic signed [ELIN_W-1:0]    rounded [LANES];
  logic signed [E5_W-1:0]      e5 [LANES];
  logic signed [Q_W-1:0]       q [LANES][FIR_TAPS];
  logic                        q_valid;
  logic signed [QSUM_W-1:0]    q_sum [FIR_TAPS];
  logic                        sum_valid;
  logic                        gclk_window;
  logic                        gclk_q;
  logic                        gclk_sum;

  // Edge c+5, samples of the slot at the slicer
  rdc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_window)
  );

  always_ff @(posedge gclk_window) begin
    for (int m = 0; m < WINDOW; m++) begin
      window5[m] <= window[m];
    end
  end

  // Error rounded to 5 bits, or erased
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      rounded[l] = (e_lin[l] + ELIN_W'(8)) >>> 4;
      if (e_lin[l] >= erase_high || e_lin[l] <= erase_low)
        e5[l] = '0;
      else if (rounded[l] > ELIN_W'(15))
        e5[l] = 5'sd15;
      else if (rounded[l] < -ELIN_W'(16))
        e5[l] = -5'sd16;
      else
        e5[l] = rounded[l][E5_W-1:0];
    end
  end

  // Edge c+6, error terms
  rdc_clock_gate u_gate_q (
    .clk         (clk),
    .enable      (e_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_q)
  );

  always_ff @(posedge gclk_q) begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        q[l][t] <= Q_W'(e5[l]) * Q_W'(window5[l - t + FIR_TAPS - 1]);
      end
    end
  end

  // Edge c+7, lane sums
  rdc_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (q_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_sum)
  );

  always_ff @(posedge gclk_sum) begin
    for (int t = 0; t < FIR_TAPS; t++) begin
      q_sum[t] <= QSUM_W'(q[0][t]) + QSUM_W'(q[1][t]) + QSUM_W'(q[2][t]) + QSUM_W'(q[3][t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      q_valid <= e_valid;
      sum_valid <= q_valid;
    end
  end

  // Edge c+8, accumulators
  for (genvar t = 0; t < FIR_TAPS; t++) begin : g_tap
    logic signed [FIR_ACC_W:0]   leak;
    logic signed [FIR_ACC_W:0]   acc_next;
    logic signed [FIR_ACC_W-1:0] acc;
    logic                        adapt;
    logic                        gclk_acc;

    if (t == MAIN_TAP) begin : g_main
      assign leak = ((FIR_ACC_W + 1)'(acc) >>> LEAK_SHIFT) - (FIR_ACC_W + 1)'(MAIN_TAP_RESET <<< (FIR_FRAC - LEAK_SHIFT));
    end else if (t > 0) begin : g_leak
      assign leak = (FIR_ACC_W + 1)'(acc) >>> LEAK_SHIFT;
    end else begin : g_slow
      assign leak = (FIR_ACC_W + 1)'(acc) >>> TAP0_LEAK_SHIFT;
    end

    assign acc_next = (FIR_ACC_W + 1)'(acc) - ((FIR_ACC_W + 1)'(q_sum[t]) <<< fir_mu) - leak;
    assign adapt = sum_valid & ~fir_freeze & fir_mask[t];

    rdc_clock_gate u_gate_acc (
      .clk         (clk),
      .enable      (adapt | coef_write[t] | rst),
      .test_enable (test_mode),
      .gated_clk   (gclk_acc)
    );

    // A host write wins over the step of the same edge
    always_ff @(posedge gclk_acc) begin
      if (rst)
        acc <= (t == MAIN_TAP) ? FIR_ACC_W'(MAIN_TAP_RESET <<< FIR_FRAC) : '0;
      else if (coef_write[t])
        acc <= {coef_value, {FIR_FRAC{1'b0}}};
      else if (acc_next > (FIR_ACC_W + 1)'(2 ** (FIR_ACC_W - 1) - 1))
        acc <= {1'b0, {(FIR_ACC_W - 1){1'b1}}};
      else if (acc_next < -(FIR_ACC_W + 1)'(2 ** (FIR_ACC_W - 1)))
        acc <= {1'b1, {(FIR_ACC_W - 1){1'b0}}};
      else
        acc <= acc_next[FIR_ACC_W-1:0];
    end

    assign coef[t] = acc[FIR_ACC_W-1:FIR_FRAC];
  end

endmodule
