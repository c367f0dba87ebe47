// Correction table macro, both ports on the core clock
module rdc_table_ram
  import rdc_pkg::*;
(
  input  logic               clk,
  input  logic               ren,
  input  logic [ENTRY_W-1:0] raddr,
  output logic [WORD_W-1:0]  rdata,
  input  logic               wen,
  input  logic [ENTRY_W-1:0] waddr,
  input  logic [WORD_W-1:0]  wdata,
  input  logic [WORD_W-1:0]  wmask
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .wen_in    (wen),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rdata_out (rdata)
  );

endmodule
