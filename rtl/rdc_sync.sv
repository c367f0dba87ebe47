// Two-stage synchronizer
module rdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_first <= '0;
      sync_last <= '0;
    end else begin
      sync_first <= d;
      sync_last <= sync_first;
    end
  end

  assign q = sync_last;

endmodule
