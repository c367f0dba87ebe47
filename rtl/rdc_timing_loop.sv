// Mueller-Muller timing loop: detector on the linear error, PI filter and phase accumulator.
//
// The detector output z is registered at c+6, the filter products at c+7, the
// step and the integrator at c+8 and the phase accumulator at c+9. We group z
// by the error, so that it takes five products of e_lin and S or differences
// of S, all from the slicer's registers, and keep it as two parts up to the
// step. The phase copies that the interpolators hold
// are loaded from phase_next on phase_load. When the sample offset would pass
// +1 we drop the accumulator by four samples and leave a skip pending, which
// the next valid block at the interpolator takes.
// The integrator stops while the accumulator is held at a limit and the error
// pushes further into it, and a host write of PHASE clears it.
module rdc_timing_loop
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic signed [ELIN_W-1:0]  e_lin [LANES],
  input  logic signed [S_W-1:0]     s_sum [LANES],
  input  logic signed [S_W:0]       s_diff [3],
  input  logic                      valid,
  input  logic [7:0]                tl_kp,
  input  logic [7:0]                tl_ki,
  input  logic                      timing_freeze,
  input  logic                      phase_write,
  input  logic signed [PHASE_W-1:0] phase_value,
  input  logic                      skip_taken,
  output logic signed [PHASE_W-1:0] phase_next,
  output logic                      phase_load,
  output logic signed [PHASE_W-1:0] phase,
  output logic                      skip_pending,
  output logic                      slow_clock_event
);

  localparam int GAIN_PROD_W = Z_W + 9;
  localparam int INTEG_STEP_W = GAIN_PROD_W - 6;
  localparam int STEP_SUM_W = GAIN_PROD_W + 1;

  logic signed [ELIN_W-1:0]       prev_e;
  logic signed [Z_W-1:0]          z_lanes_next;
  logic signed [Z_W-1:0]          z_ends_next;
  logic signed [Z_W-1:0]          z_lanes;
  logic signed [Z_W-1:0]          z_ends;
  logic                           z_valid;
  logic signed [GAIN_PROD_W-1:0]  z_kp_lanes;
  logic signed [GAIN_PROD_W-1:0]  z_kp_ends;
  logic signed [INTEG_STEP_W-1:0] z_ki;
  logic                           product_valid;
  logic signed [STEP_SUM_W-1:0]   step_sum;
  logic signed [STEP_SUM_W-9:0]   step_wide;
  logic signed [INTEG_W:0]        integ_next;
  logic signed [INTEG_W-1:0]      integ;
  logic signed [STEP_W-1:0]       step;
  logic                           step_valid;
  logic                           advance;
  logic                           at_low_limit;
  logic                           at_high_limit;
  logic                           integrate;
  logic signed [PACC_W:0]         pacc_sum;
  logic signed [PACC_W-1:0]       pacc_next;
  logic signed [PACC_W-1:0]       pacc;
  logic                           slip;
  logic                           gclk_prev;
  logic                           gclk_z;
  logic                           gclk_product;
  logic                           gclk_filter;
  logic                           gclk_integ;
  logic                           gclk_phase;

  // e of lane 3 of the previous valid slot
  rdc_clock_gate u_gate_prev (
    .clk         (clk),
    .enable      (valid | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_prev)
  );

  always_ff @(posedge gclk_prev) begin
    if (rst)
      prev_e <= '0;
    else
      prev_e <= e_lin[LANES-1];
  end

  // Edge c+6, timing error in two parts. With e(-1) from the previous slot
  // and the slicer's differences S(-1) - S1, S0 - S2 and S1 - S3,
  // z = -e(-1) S0 + e0 (S(-1) - S1) + e1 (S0 - S2) + e2 (S1 - S3) + e3 S2.
  // The two parts are added only after the loop filter's products, at c+8,
  // where the stage has room for a third operand.
  assign z_lanes_next = Z_W'(e_lin[0]) * Z_W'(s_diff[0])
                      + Z_W'(e_lin[1]) * Z_W'(s_diff[1])
                      + Z_W'(e_lin[2]) * Z_W'(s_diff[2]);
  assign z_ends_next = -Z_W'(prev_e) * Z_W'(s_sum[0])
                     + Z_W'(e_lin[3]) * Z_W'(s_sum[2]);

  rdc_clock_gate u_gate_z (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_z)
  );

  always_ff @(posedge gclk_z) begin
    z_lanes <= z_lanes_next;
    z_ends <= z_ends_next;
  end

  // Edge c+7, filter products
  rdc_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (z_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_product)
  );

  always_ff @(posedge gclk_product) begin
    z_kp_lanes <= GAIN_PROD_W'(z_lanes) * GAIN_PROD_W'(signed'({1'b0, tl_kp}));
    z_kp_ends <= GAIN_PROD_W'(z_ends) * GAIN_PROD_W'(signed'({1'b0, tl_kp}));
    z_ki <= INTEG_STEP_W'((GAIN_PROD_W'(z_lanes) * GAIN_PROD_W'(signed'({1'b0, tl_ki}))
                         + GAIN_PROD_W'(z_ends) * GAIN_PROD_W'(signed'({1'b0, tl_ki}))) >>> 6);
  end

  // Edge c+8, step and integrator
  assign advance = product_valid & ~timing_freeze;
  assign step_sum = STEP_SUM_W'(z_kp_lanes) + STEP_SUM_W'(z_kp_ends) + STEP_SUM_W'(integ);
  assign step_wide = (STEP_SUM_W - 8)'(step_sum >>> 8);
  assign integ_next = (INTEG_W + 1)'(integ) + (INTEG_W + 1)'(z_ki);

  // Anti-windup at the accumulator's limits
  assign at_low_limit = (pacc == PACC_W'(PACC_MIN)) & z_ki[INTEG_STEP_W-1];
  assign at_high_limit = (pacc == PACC_W'(PACC_MAX)) & skip_pending & ~z_ki[INTEG_STEP_W-1];
  assign integrate = advance & ~at_low_limit & ~at_high_limit;

  rdc_clock_gate u_gate_integ (
    .clk         (clk),
    .enable      (integrate | phase_write | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_integ)
  );

  // A host write of PHASE restarts the loop from the written phase
  always_ff @(posedge gclk_integ) begin
    if (rst)
      integ <= '0;
    else if (phase_write)
      integ <= '0;
    else if (integ_next > (INTEG_W + 1)'(2 ** (INTEG_W - 1) - 1))
      integ <= {1'b0, {(INTEG_W - 1){1'b1}}};
    else if (integ_next < -(INTEG_W + 1)'(2 ** (INTEG_W - 1)))
      integ <= {1'b1, {(INTEG_W - 1){1'b0}}};
    else
      integ <= integ_next[INTEG_W-1:0];
  end

  rdc_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_filter)
  );

  always_ff @(posedge gclk_filter) begin
    if (step_wide > (STEP_SUM_W - 8)'(2 ** (STEP_W - 1) - 1))
      step <= {1'b0, {(STEP_W - 1){1'b1}}};
    else if (step_wide < -(STEP_SUM_W - 8)'(2 ** (STEP_W - 1)))
      step <= {1'b1, {(STEP_W - 1){1'b0}}};
    else
      step <= step_wide[STEP_W-1:0];
  end

  // Valid bits of edges c+6 to c+8
  always_ff @(posedge clk) begin
    if (rst) begin
      z_valid <= 1'b0;
      product_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      z_valid <= valid;
      product_valid <= z_valid;
      step_valid <= advance;
    end
  end

  // Edge c+9, phase accumulator with slip and underflow hold
  assign pacc_sum = (PACC_W + 1)'(pacc) + (PACC_W + 1)'(step);
  assign slip = step_valid & ~phase_write & ~skip_pending & (pacc_sum > (PACC_W + 1)'(PACC_MAX));
  assign slow_clock_event = step_valid & ~phase_write & (pacc_sum < (PACC_W + 1)'(PACC_MIN));

  // A host write wins over the step of the same edge. rdc_regs has already
  // clamped the written phase to -96 .. +63.
  always_comb begin
    if (phase_write)
      pacc_next = {phase_value, 8'b0};
    else if (pacc_sum > (PACC_W + 1)'(PACC_MAX) && !skip_pending)
      pacc_next = PACC_W'(pacc_sum - (PACC_W + 1)'(PACC_WRAP));
    else if (pacc_sum > (PACC_W + 1)'(PACC_MAX))
      pacc_next = PACC_W'(PACC_MAX);
    else if (pacc_sum < (PACC_W + 1)'(PACC_MIN))
      pacc_next = PACC_W'(PACC_MIN);
    else
      pacc_next = pacc_sum[PACC_W-1:0];
  end

  assign phase_load = step_valid | phase_write;

  rdc_clock_gate u_gate_phase (
    .clk         (clk),
    .enable      (phase_load | rst),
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
  assign phase_next = pacc_next[PACC_W-1:PACC_W-PHASE_W];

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
