// Tentative decisions against the partial-response target.
//
// The threshold A * (g1 a(n-1) + g2 a(n-2)) and the target A * S take only four
// and eight values, and they are shared by the lanes, so we form them once. Each
// lane compares y_lin with the four thresholds, and the lanes chain from lane 0
// through 4:1 multiplexers on the two previous decisions. Lane 0 takes those
// from lanes 3 and 2 of the previous valid slot in the decision history.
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
  output logic                      valid
);

  logic signed [S_W-1:0]   past [4];
  logic signed [D_W-1:0]   threshold [4];
  logic signed [S_W-1:0]   s_value [8];
  logic signed [D_W-1:0]   d_value [8];
  logic                    candidate [LANES][4];
  logic [LANES-1:0]        a;
  logic [1:0]              prior [LANES];
  logic [2:0]              pick [LANES];
  logic signed [ELIN_W-1:0] error [LANES];
  logic [BIN_W-1:0]        level [LANES];
  logic signed [8:0]       amplitude;
  logic                    gclk;

  assign amplitude = {1'b0, target_a};

  // Shared thresholds and targets, index {a(n-1), a(n-2)} and {a(n), a(n-1), a(n-2)}
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      past[i] = (i[1] ? S_W'(target_g1) : -S_W'(target_g1)) + (i[0] ? S_W'(target_g2) : -S_W'(target_g2));
      threshold[i] = D_W'(amplitude) * D_W'(past[i]);
    end
    for (int i = 0; i < 8; i++) begin
      s_value[i] = (i[2] ? S_W'(target_g0) : -S_W'(target_g0)) + past[i % 4];
      d_value[i] = D_W'(amplitude) * D_W'(s_value[i]);
    end
  end

  // Four candidate decisions per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 4; i++) begin
        if (target_g0 < 0)
          candidate[l][i] = (D_W'(y_lin[l]) <= threshold[i]);
        else
          candidate[l][i] = (D_W'(y_lin[l]) >= threshold[i]);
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

  // Error and amplitude bin
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pick[l] = {a[l], prior[l]};
      error[l] = ELIN_W'(y_lin[l]) - ELIN_W'(d_value[pick[l]]);
      level[l] = BIN_W'(y_lin[l] >= bin_th0) + BIN_W'(y_lin[l] >= bin_th1) + BIN_W'(y_lin[l] >= bin_th2);
    end
  end

  // Edge c+5
  always_ff @(posedge clk) begin
    if (rst) begin
      decisions <= '0;
      valid <= 1'b0;
    end else begin
      valid <= y_valid;
      if (y_valid)
        decisions <= {a, decisions[DEC_W-1:LANES]};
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
      s_sum[l] <= s_value[pick[l]];
      d[l] <= d_value[pick[l]];
      e_lin[l] <= error[l];
      y_lin_out[l] <= y_lin[l];
      bin[l] <= level[l];
    end
  end

endmodule
