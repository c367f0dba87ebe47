// VGA gain and offset integrators on the linear error
module rdc_gain_loop
  import rdc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_mode,
  input  logic signed [ELIN_W-1:0]        e_lin [LANES],
  input  logic signed [D_W-1:0]           d [LANES],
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

  localparam int GAIN_PROD_W = GAIN_ERR_W + 9;

  logic signed [GAIN_ERR_W-1:0]  ge_next;
  logic signed [GAIN_ERR_W-1:0]  oe_next;
  logic signed [GAIN_ERR_W-1:0]  ge;
  logic signed [GAIN_ERR_W-1:0]  oe;
  logic                          error_valid;
  logic signed [GAIN_PROD_W-1:0] ge_mu;
  logic signed [GAIN_PROD_W-1:0] oe_mu;
  logic signed [VGA_ACC_W+1:0]   vga_next;
  logic signed [OFF_ACC_W+2:0]   off_next;
  logic [VGA_ACC_W-1:0]          vga_acc;
  logic signed [OFF_ACC_W-1:0]   off_acc;
  logic                          vga_step;
  logic                          gclk_error;
  logic                          gclk_vga;

  // Edge c+6, error terms
  always_comb begin
    ge_next = '0;
    oe_next = '0;
    for (int l = 0; l < LANES; l++) begin
      oe_next = oe_next + GAIN_ERR_W'(e_lin[l]);
      if (d[l] > 0)
        ge_next = ge_next + GAIN_ERR_W'(e_lin[l]);
      else if (d[l] < 0)
        ge_next = ge_next - GAIN_ERR_W'(e_lin[l]);
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst)
      error_valid <= 1'b0;
    else
      error_valid <= valid;
  end

  // Edge c+7, integrators
  always_comb begin
    ge_mu = GAIN_PROD_W'(ge) * GAIN_PROD_W'({1'b0, vga_mu});
    oe_mu = GAIN_PROD_W'(oe) * GAIN_PROD_W'({1'b0, off_mu});
    vga_next = (VGA_ACC_W + 2)'({1'b0, vga_acc}) - (VGA_ACC_W + 2)'(ge_mu >>> 8);
    off_next = (OFF_ACC_W + 3)'(off_acc) - (OFF_ACC_W + 3)'(oe_mu >>> 8);
  end

  assign vga_step = error_valid & ~vga_freeze;

  rdc_clock_gate u_gate_vga (
    .clk         (clk),
    .enable      (vga_step | vga_write | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_vga)
  );

  // A host write wins over the step of the same edge
  always_ff @(posedge gclk_vga) begin
    if (rst)
      vga_acc <= VGA_ACC_W'(VGA_CODE_RESET << 8);
    else if (vga_write)
      vga_acc <= {vga_value, 8'b0};
    else if (vga_next > (VGA_ACC_W + 2)'(2 ** VGA_ACC_W - 1))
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
      off_acc <= {offset_value, 8'b0};
    else if (error_valid && !offset_freeze) begin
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
