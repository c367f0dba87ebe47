// AFE sample and code registers at the west pins, with the sample history
module rdc_afe_if
  import rdc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  input  logic                          afe_valid,
  input  logic [LANES*ADC_W-1:0]        afe_sample,
  output logic [VGA_CODE_W-1:0]         afe_vga_code,
  output logic [OFF_CODE_W-1:0]         afe_offset_code,
  input  logic [VGA_CODE_W-1:0]         vga_code,
  input  logic signed [OFF_CODE_W-1:0]  offset_code,
  input  logic                          skip_pending,
  output logic                          skip_taken,
  output logic                          block_take,
  output logic [HISTORY*ADC_W-1:0]      samples,
  output logic                          interp_valid
);

  logic [LANES*ADC_W-1:0]   block;
  logic                     block_valid;
  logic [2*LANES*ADC_W-1:0] history;
  logic                     product_valid;
  logic                     gclk_history;

  // Edge 0
  always_ff @(posedge clk) begin
    block <= afe_sample;
  end

  always_ff @(posedge clk) begin
    if (rst)
      block_valid <= 1'b0;
    else
      block_valid <= afe_valid;
  end

  // A pending skip turns the next valid block into a bubble
  assign block_take = block_valid & ~skip_pending;
  assign skip_taken = block_valid & skip_pending;

  // Two previous valid blocks, skipped blocks included
  rdc_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (block_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (gclk_history)
  );

  always_ff @(posedge gclk_history) begin
    if (rst)
      history <= '0;
    else
      history <= {block, history[2*LANES*ADC_W-1:LANES*ADC_W]};
  end

  assign samples = {block, history};

  // Valid of edges 1 and 2
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      interp_valid <= 1'b0;
    end else begin
      product_valid <= block_take;
      interp_valid <= product_valid;
    end
  end

  // Codes, loaded every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      afe_vga_code <= VGA_CODE_W'(VGA_CODE_RESET);
      afe_offset_code <= '0;
    end else begin
      afe_vga_code <= vga_code;
      afe_offset_code <= offset_code;
    end
  end

endmodule
