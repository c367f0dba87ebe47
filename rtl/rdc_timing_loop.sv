// Mueller-Muller timing loop: detector on y_lin, PI filter and phase accumulator.
//
// The detector output z is registered at c+10, the loop filter step at c+11 and
// the phase at c+12, where every lane gets its own copy of the phase register.
// When the sample offset would pass +1 we drop the accumulator by four samples
// and leave a skip pending, which the next valid block at the interpolator takes.
module rdc_timing_loop
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic signed [YLIN_W-1:0]  y_lin [LANES],
  input  logic signed [S_W-1:0]     s_sum [LANES],
  input  logic                      valid,
  input  logic [7:0]                tl_kp,
  input  logic [7:0]                tl_ki,
  input  logic                      timing_freeze,
  input  logic                      phase_write,
  input  logic signed [PHASE_W-1:0] phase_value,
  input  logic                      skip_taken,
  output logic signed [PHASE_W-1:0] phase_copy [LANES],
  output logic signed [PHASE_W-1:0] phase,
  output logic                      skip_pending,
  output logic                      slow_clock_event
);

  localparam int PROD_W = YLIN_W + S_W;
  localparam int GAIN_PROD_W = Z_W + 9;

  logic signed [YLIN_W-1:0]      prev_y;
  logic signed [S_W-1:0]         prev_s;
  logic signed [PROD_W-1:0]      term [LANES];
  logic signed [Z_W-1:0]         z_next;
  logic signed [Z_W-1:0]         z;
  logic                          z_valid;
  logic signed [GAIN_PROD_W-1:0] z_kp;
  logic signed [GAIN_PROD_W-1:0] z_ki;
  logic signed [GAIN_PROD_W:0]   step_sum;
  logic signed [GAIN_PROD_W-8:0] step_wide;
  logic signed [INTEG_W:0]       integ_next;
  logic signed [INTEG_W-1:0]     integ;
  logic signed [STEP_W-1:0]      step;
  logic                          step_valid;
  logic                          advance;
  logic signed [PACC_W:0]        pacc_sum;
  logic signed [PACC_W-1:0]      pacc_next;
  logic signed [PACC_W-1:0]      pacc;
  logic signed [PHASE_W-1:0]     phase_clamped;
  logic                          slip;
  logic                          gclk_prev;
  logic                          gclk_z;
  logic                          gclk_filter;
  logic                          gclk_phase;

  // Lane 0 pairs with lane 3 of the previous valid slot
  rdc_clock_gate u_gate_prev (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_prev)
  );

  always_ff @(posedge gclk_prev) begin
    if (rst) begin
      prev_y <= '0;
      prev_s <= '0;
    end else begin
      prev_y <= y_lin[LANES-1];
      prev_s <= s_sum[LANES-1];
    end
  end

  // Edge c+10, timing error
  always_comb begin
    term[0] = PROD_W'(y_lin[0]) * PROD_W'(prev_s) - PROD_W'(prev_y) * PROD_W'(s_sum[0]);
    for (int l = 1; l < LANES; l++) begin
      term[l] = PROD_W'(y_lin[l]) * PROD_W'(s_sum[l-1]) - PROD_W'(y_lin[l-1]) * PROD_W'(s_sum[l]);
    end
    z_next = Z_W'(term[0]) + Z_W'(term[1]) + Z_W'(term[2]) + Z_W'(term[3]);
  end

  rdc_clock_gate u_gate_z (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_z)
  );

  always_ff @(posedge gclk_z) begin
    z <= z_next;
  end

  always_ff @(posedge clk) begin
    if (rst)
      z_valid <= 1'b0;
    else
      z_valid <= valid;
  end

  // Edge c+11, loop filter
  assign advance = z_valid & ~timing_freeze;

  always_comb begin
    z_kp = GAIN_PROD_W'(z) * GAIN_PROD_W'({1'b0, tl_kp});
    z_ki = GAIN_PROD_W'(z) * GAIN_PROD_W'({1'b0, tl_ki});
    step_sum = (GAIN_PROD_W + 1)'(z_kp) + (GAIN_PROD_W + 1)'(integ);
    step_wide = (GAIN_PROD_W - 7)'(step_sum >>> 8);
    integ_next = (INTEG_W + 1)'(integ) + (INTEG_W + 1)'(z_ki >>> 6);
  end

  rdc_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_filter)
  );

  always_ff @(posedge gclk_filter) begin
    if (rst)
      integ <= '0;
    else if (integ_next > (INTEG_W + 1)'(2 ** (INTEG_W - 1) - 1))
      integ <= {1'b0, {(INTEG_W - 1){1'b1}}};
    else if (integ_next < -(INTEG_W + 1)'(2 ** (INTEG_W - 1)))
      integ <= {1'b1, {(INTEG_W - 1){1'b0}}};
    else
      integ <= integ_next[INTEG_W-1:0];
    if (step_wide > (GAIN_PROD_W - 7)'(2 ** (STEP_W - 1) - 1))
      step <= {1'b0, {(STEP_W - 1){1'b1}}};
    else if (step_wide < -(GAIN_PROD_W - 7)'(2 ** (STEP_W - 1)))
      step <= {1'b1, {(STEP_W - 1){1'b0}}};
    else
      step <= step_wide[STEP_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      step_valid <= 1'b0;
    else
      step_valid <= advance;
  end

  // Edge c+12, phase accumulator with slip and underflow hold
  assign pacc_sum = (PACC_W + 1)'(pacc) + (PACC_W + 1)'(step);
  assign slip = step_valid & ~phase_write & ~skip_pending & (pacc_sum > (PACC_W + 1)'(PACC_MAX));
  assign slow_clock_event = step_valid & ~phase_write & (pacc_sum < (PACC_W + 1)'(PACC_MIN));

  always_comb begin
    if (phase_value > PHASE_W'(PHASE_MAX))
      phase_clamped = PHASE_W'(PHASE_MAX);
    else if (phase_value < PHASE_W'(PHASE_MIN))
      phase_clamped = PHASE_W'(PHASE_MIN);
    else
      phase_clamped = phase_value;
  end

  // A host write wins over the step of the same edge
  always_comb begin
    if (phase_write)
      pacc_next = {phase_clamped, 8'b0};
    else if (pacc_sum > (PACC_W + 1)'(PACC_MAX) && !skip_pending)
      pacc_next = PACC_W'(pacc_sum - (PACC_W + 1)'(PACC_WRAP));
    else if (pacc_sum > (PACC_W + 1)'(PACC_MAX))
      pacc_next = PACC_W'(PACC_MAX);
    else if (pacc_sum < (PACC_W + 1)'(PACC_MIN))
      pacc_next = PACC_W'(PACC_MIN);
    else
      pacc_next = pacc_sum[PACC_W-1:0];
  end

  rdc_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (step_valid | phase_write | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_phase)
  );

  always_ff @(posedge gclk_phase) begin
    if (rst)
      pacc <= '0;
    else
      pacc <= pacc_next;
  end

  assign phase = pacc[PACC_W-1:PACC_W-PHASE_W];

  // One copy per lane, kept apart in synthesis for the fan-out to the taps
  for (genvar l = 0; l < LANES; l++) begin : g_copy
    (* keep *)
    always_ff @(posedge gclk_phase) begin
      if (rst)
        phase_copy[l] <= '0;
      else
        phase_copy[l] <= pacc_next[PACC_W-1:PACC_W-PHASE_W];
    end
  end

  // Skip pending from the slip until a valid block takes it
  always_ff @(posedge clk) begin
    if (rst)
      skip_pending <= 1'b0;
    else if (slip)
      skip_pending <= 1'b1;
    else if (skip_taken)
      skip_pending <= 1'b0;
  end

endmodule
