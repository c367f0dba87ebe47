// VGA gain and offset integrators on the linear error.
//
// Both steps are rounded to nearest. With the floor of the product, each
// integrator would creep half a step per update, and the VGA loop would settle
// 2% above the target amplitude. The accumulators keep 12 bits below their
// codes, so that the rounding leaves no dead zone at the smallest step sizes.
module rdc_gain_loop
  import rdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_mode,
  input  logic signed [ELIN_W-1:0]        e_lin [LANES],
  input  logic signed [S_W-1:0]           s_sum [LANES],
  input  logic                            valid,
  input  logic [7:0]                      vga_mu,
  input  logic [7:0]                      off_mu,
  input  logic                            vga_freeze,
  input  logic                            offset_freeze,
  input  logic                            vga_write,
  input  logic [VGA_CODE_W-1:0]           vga_value,
  input  logic                            offset_write,
  input  logic signed [OFF_CODE_W-1:0]    offset_value,
  output logic [VGA_CODE_W-1:0]           vga_code,
  output logic signed [OFF_CODE_W-1:0]    offset_code
);

  localparam int GAIN_PROD_W = GE_W + 9;
  localparam int GAIN_STEP_W = GAIN_PROD_W - 4;
  localparam int OFF_PROD_W = GAIN_ERR_W + 9;
  localparam int OFF_STEP_W = OFF_PROD_W - 4;

  logic signed [GE_W-1:0]        ge_next;
  logic signed [GAIN_ERR_W-1:0]  oe_next;
  logic signed [GE_W-1:0]        ge;
  logic signed [GAIN_ERR_W-1:0]  oe;
  logic                          error_valid;
  logic signed [GAIN_STEP_W-1:0] ge_step;
  logic signed [OFF_STEP_W-1:0]  oe_step;
  logic                          step_valid;
  logic signed [GAIN_STEP_W:0]   vga_next;
  logic signed [OFF_ACC_W+2:0]   off_next;
  logic [VGA_ACC_W-1:0]          vga_acc;
  logic signed [OFF_ACC_W-1:0]   off_acc;
  logic                          vga_update;
  logic                          gclk_error;
  logic                          gclk_step;
  logic                          gclk_vga;

  // Edge c+6, error terms
  assign ge_next = GE_W'(e_lin[0]) * GE_W'(s_sum[0]) + GE_W'(e_lin[1]) * GE_W'(s_sum[1])
                 + GE_W'(e_lin[2]) * GE_W'(s_sum[2]) + GE_W'(e_lin[3]) * GE_W'(s_sum[3]);
  assign oe_next = GAIN_ERR_W'(e_lin[0]) + GAIN_ERR_W'(e_lin[1]) + GAIN_ERR_W'(e_lin[2]) + GAIN_ERR_W'(e_lin[3]);

  rdc_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_error)
  );

  always_ff @(posedge gclk_error) begin
    ge <= ge_next;
    oe <= oe_next;
  end

  // Edge c+7, steps
  rdc_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (error_valid),
    .test_enable (test_mode),
    .gated_clk   (gclk_step)
  );

  always_ff @(posedge gclk_step) begin
    ge_step <= GAIN_STEP_W'((GAIN_PROD_W'(ge) * GAIN_PROD_W'(signed'({1'b0, vga_mu})) + GAIN_PROD_W'(8)) >>> 4);
    oe_step <= OFF_STEP_W'((OFF_PROD_W'(oe) * OFF_PROD_W'(signed'({1'b0, off_mu})) + OFF_PROD_W'(8)) >>> 4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      error_valid <= valid;
      step_valid <= error_valid;
    end
  end

  // Edge c+8, integrators
  assign vga_next = (GAIN_STEP_W + 1)'({1'b0, vga_acc}) - (GAIN_STEP_W + 1)'(ge_step);
  assign off_next = (OFF_ACC_W + 3)'(off_acc) - (OFF_ACC_W + 3)'(oe_step);
  assign vga_update = step_valid & ~vga_freeze;

  rdc_clock_gate u_gate_vga (
    .clk         (clk),
    .enable      (vga_update | vga_write | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_vga)
  );

  // A host write wins over the step of the same edge
  always_ff @(posedge gclk_vga) begin
    if (rst)
      vga_acc <= VGA_ACC_W'(VGA_CODE_RESET << CODE_FRAC);
    else if (vga_write)
      vga_acc <= {vga_value, {CODE_FRAC{1'b0}}};
    else if (vga_next > (GAIN_STEP_W + 1)'(2 ** VGA_ACC_W - 1))
      vga_acc <= '1;
    else if (vga_next < 0)
      vga_acc <= '0;
    else
      vga_acc <= vga_next[VGA_ACC_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      off_acc <= '0;
    else if (offset_write)
      off_acc <= {offset_value, {CODE_FRAC{1'b0}}};
    else if (step_valid && !offset_freeze) begin
      if (off_next > (OFF_ACC_W + 3)'(2 ** (OFF_ACC_W - 1) - 1))
        off_acc <= {1'b0, {(OFF_ACC_W - 1){1'b1}}};
      else if (off_next < -(OFF_ACC_W + 3)'(2 ** (OFF_ACC_W - 1)))
        off_acc <= {1'b1, {(OFF_ACC_W - 1){1'b0}}};
      else
        off_acc <= off_next[OFF_ACC_W-1:0];
    end
  end

  assign vga_code = vga_acc[VGA_ACC_W-1:VGA_ACC_W-VGA_CODE_W];
  assign offset_code = off_acc[OFF_ACC_W-1:OFF_ACC_W-OFF_CODE_W];

endmodule
