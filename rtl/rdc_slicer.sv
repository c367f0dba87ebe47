// Tentative decisions against the partial-response target.
//
// The four thresholds A * (g1 a(n-1) + g2 a(n-2)), the eight targets A * S and
// the eight reference levels depend on TARGET alone, so we hold them in
// registers shared by the lanes. Each lane compares y_lin with the four
// thresholds and forms its linear error against all eight reference levels at
// once. The lanes then chain from lane 0 through 4:1 multiplexers on the two
// previous decisions, and the same multiplexers pick the error, S, d and the
// differences of S that the timing detector multiplies. Lane 0 takes its
// previous decisions from lanes 3 and 2 of the previous valid slot in the
// decision history.
module rdc_slicer
  import rdc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic signed [YLIN_W-1:0]  y_lin [LANES],
  input  logic                      y_valid,
  input  logic [7:0]                target_a,
  input  logic signed [2:0]         target_g0,
  input  logic signed [2:0]         target_g1,
  input  logic signed [2:0]         target_g2,
  input  logic signed [YLIN_W-1:0]  bin_th0,
  input  logic signed [YLIN_W-1:0]  bin_th1,
  input  logic signed [YLIN_W-1:0]  bin_th2,
  output logic [DEC_W-1:0]          decisions,
  output logic signed [S_W-1:0]     s_sum [LANES],
  output logic signed [D_W-1:0]     d [LANES],
  output logic signed [ELIN_W-1:0]  e_lin [LANES],
  output logic signed [YLIN_W-1:0]  y_lin_out [LANES],
  output logic [BIN_W-1:0]          bin [LANES],
  output logic signed [S_W:0]       s_diff [3],
  output logic signed [ELIN_W-1:0]  erase_high,
  output logic signed [ELIN_W-1:0]  erase_low,
  output logic                      valid
);

  localparam int LAG_W = 18;

  logic signed [S_W-1:0]    past [4];
  logic signed [D_W-1:0]    threshold_next [4];
  logic signed [S_W-1:0]    s_value_next [8];
  logic signed [D_W-1:0]    d_value_next [8];
  logic signed [LAG_W-1:0]  lag_scale;
  logic signed [LAG_W-1:0]  lag_outer;
  logic signed [LAG_W-1:0]  lag_inner;
  logic signed [LAG_W-1:0]  lag_sum [8];
  logic signed [D_W-1:0]    lag_value_next [8];
  logic [3:0]               g0_size;
  logic [ERASE_W-1:0]       erase_limit_next;
  logic signed [D_W-1:0]    threshold [4];
  logic signed [S_W-1:0]    s_value [8];
  logic signed [D_W-1:0]    d_value [8];
  logic signed [D_W-1:0]    lag_value [8];
  logic signed [D_W-1:0]    ref_value [8];
  logic signed [S_W-1:0]    last_s;
  logic signed [S_W:0]      diff_by_prior [3][4];
  logic signed [S_W:0]      diff_pick [3];
  logic                     inverted;
  logic                     candidate [LANES][4];
  logic signed [ELIN_W-1:0] error_candidate [LANES][8];
  logic signed [ELIN_W-1:0] error_by_prior [LANES][4];
  logic signed [S_W-1:0]    s_by_prior [LANES][4];
  logic signed [D_W-1:0]    d_by_prior [LANES][4];
  logic [LANES-1:0]         a;
  logic [1:0]               prior [LANES];
  logic signed [ELIN_W-1:0] error [LANES];
  logic signed [S_W-1:0]    s_pick [LANES];
  logic signed [D_W-1:0]    d_pick [LANES];
  logic [BIN_W-1:0]         level [LANES];
  logic signed [8:0]        amplitude;
  logic                     gclk;

  assign amplitude = {1'b0, target_a};

  // Thresholds, targets and reference levels, index {a(n-1), a(n-2)} and
  // {a(n), a(n-1), a(n-2)}. The reference is the target moved later by
  // REFERENCE_LAG / 32 of its central difference g1 a(n) + (g2 - g0) a(n-1) - g1 a(n-2).
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      past[i] = (i[1] ? S_W'(target_g1) : -S_W'(target_g1)) + (i[0] ? S_W'(target_g2) : -S_W'(target_g2));
      threshold_next[i] = D_W'(amplitude) * D_W'(past[i]);
    end
    for (int i = 0; i < 8; i++) begin
      s_value_next[i] = (i[2] ? S_W'(target_g0) : -S_W'(target_g0)) + past[i % 4];
      d_value_next[i] = D_W'(amplitude) * D_W'(s_value_next[i]);
    end

    // Lag term (REFERENCE_LAG A c) >>> 6 with c = g1 a(n) + (g2 - g0) a(n-1) - g1 a(n-2).
    // The outer cursors give 0 or +-2 g1 and the middle one +-(g2 - g0), so two
    // products serve all eight levels.
    lag_scale = LAG_W'(REFERENCE_LAG) * LAG_W'(amplitude);
    lag_outer = lag_scale * LAG_W'(target_g1) * LAG_W'(2);
    lag_inner = lag_scale * (LAG_W'(target_g2) - LAG_W'(target_g0));
    for (int i = 0; i < 8; i++) begin
      lag_sum[i] = (i[1] ? lag_inner : -lag_inner);
      if (i[2] && !i[0])
        lag_sum[i] = lag_sum[i] + lag_outer;
      else if (!i[2] && i[0])
        lag_sum[i] = lag_sum[i] - lag_outer;
      lag_value_next[i] = D_W'(lag_sum[i] >>> 6);
    end
    g0_size = target_g0[2] ? -4'(target_g0) : 4'(target_g0);
    erase_limit_next = ERASE_W'(target_a) * ERASE_W'(g0_size);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      threshold[i] <= threshold_next[i];
    end
    for (int i = 0; i < 8; i++) begin
      s_value[i] <= s_value_next[i];
      d_value[i] <= d_value_next[i];
      lag_value[i] <= lag_value_next[i];
    end
    inverted <= target_g0 < 0;
    erase_high <= ELIN_W'(erase_limit_next);
    erase_low <= -ELIN_W'(erase_limit_next);
  end

  // The reference levels take a second cycle, one add after the products
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      ref_value[i] <= d_value[i] + lag_value[i];
    end
  end

  // Four candidate decisions and eight candidate errors per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        if (inverted)
          candidate[l][i] = (D_W'(y_lin[l]) <= threshold[i]);
        else
          candidate[l][i] = (D_W'(y_lin[l]) >= threshold[i]);
      end
      for (int i = 0; i < 8; i++) begin
        error_candidate[l][i] = ELIN_W'(y_lin[l]) - ELIN_W'(ref_value[i]);
      end
    end
  end

  // Results for each pair of previous decisions, before the chain settles
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        if (candidate[l][i]) begin
          error_by_prior[l][i] = error_candidate[l][4 + i];
          s_by_prior[l][i] = s_value[4 + i];
          d_by_prior[l][i] = d_value[4 + i];
        end else begin
          error_by_prior[l][i] = error_candidate[l][i];
          s_by_prior[l][i] = s_value[i];
          d_by_prior[l][i] = d_value[i];
        end
      end
    end
  end

  // Chain through the lanes
  always_comb begin
    prior[0] = {decisions[DEC_W-1], decisions[DEC_W-2]};
    a[0] = candidate[0][prior[0]];
    prior[1] = {a[0], decisions[DEC_W-1]};
    a[1] = candidate[1][prior[1]];
    prior[2] = {a[1], a[0]};
    a[2] = candidate[2][prior[2]];
    prior[3] = {a[2], a[1]};
    a[3] = candidate[3][prior[3]];
  end

  // Differences of S for the timing detector, S(-1) - S1, S0 - S2 and S1 - S3.
  // Each is formed for the four values of the later lane's S before the chain
  // picks one, so that the subtraction runs beside the chain.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      diff_by_prior[0][i] = (S_W + 1)'(last_s) - (S_W + 1)'(s_by_prior[1][i]);
      diff_by_prior[1][i] = (S_W + 1)'(s_pick[0]) - (S_W + 1)'(s_by_prior[2][i]);
      diff_by_prior[2][i] = (S_W + 1)'(s_pick[1]) - (S_W + 1)'(s_by_prior[3][i]);
    end
    diff_pick[0] = diff_by_prior[0][prior[1]];
    diff_pick[1] = diff_by_prior[1][prior[2]];
    diff_pick[2] = diff_by_prior[2][prior[3]];
  end

  // Picks and amplitude bin
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      error[l] = error_by_prior[l][prior[l]];
      s_pick[l] = s_by_prior[l][prior[l]];
      d_pick[l] = d_by_prior[l][prior[l]];
      level[l] = BIN_W'(y_lin[l] >= bin_th0) + BIN_W'(y_lin[l] >= bin_th1) + BIN_W'(y_lin[l] >= bin_th2);
    end
  end

  // Edge c+5
  always_ff @(posedge clk) begin
    if (rst) begin
      decisions <= '0;
      last_s <= '0;
      valid <= 1'b0;
    end else begin
      valid <= y_valid;
      if (y_valid) begin
        decisions <= {a, decisions[DEC_W-1:LANES]};
        last_s <= s_pick[LANES-1];
      end
    end
  end

  rdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk)
  );

  always_ff @(posedge gclk) begin
    for (int l = 0; l < LANES; l++) begin
      s_sum[l] <= s_pick[l];
      d[l] <= d_pick[l];
      e_lin[l] <= error[l];
      y_lin_out[l] <= y_lin[l];
      bin[l] <= level[l];
    end
    for (int k = 0; k < 3; k++) begin
      s_diff[k] <= diff_pick[k];
    end
  end

endmodule
