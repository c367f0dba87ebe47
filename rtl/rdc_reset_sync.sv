// Reset synchronizer, active-high synchronous reset out
module rdc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic sync_first;
  logic sync_last;

  // rst_n is sampled as data, so both of its edges reach the domain on a clock edge
  always_ff @(posedge clk) begin
    sync_first <= rst_n_async;
    sync_last <= sync_first;
  end

  assign rst = test_mode ? ~rst_n_async : ~sync_last;

endmodule
