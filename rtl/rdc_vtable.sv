// Correction table engine for one lane and lag.
//
// The slot's decision window addresses the macro at c+6 and the field of its bin
// is registered at c+7. Updates of slots c-3 to c-5 had not reached the macro at
// that read, so at c+8 we take the newest matching one in place of the read
// field. The update of the slot starts from the newest matching update of slots
// c-1 and c-2 at c+10 and goes through the masked write port at c+11.
module rdc_vtable
  import rdc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LAG = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,
  input  logic [DEC_W-1:0]         decisions,
  input  logic [BIN_W-1:0]         bin,
  input  logic                     valid,
  input  logic                     table_en,
  input  logic                     table_freeze,
  input  logic [7:0]               table_mu,
  input  logic signed [1:0]        error_sign,
  input  logic                     host_select,
  input  logic                     host_read,
  input  logic                     host_write,
  input  logic [ENTRY_W-1:0]       host_entry,
  input  logic                     host_half,
  input  logic [HALF_W-1:0]        host_wdata,
  output logic signed [CORR_W-1:0] correction,
  output logic                     busy,
  output logic [WORD_W-1:0]        rdata
);

  logic [ENTRY_W-1:0] window;
  logic               datapath_read;
  logic               host_read_here;
  logic               host_write_here;
  logic               ren;
  logic [ENTRY_W-1:0] raddr;
  logic               wen;
  logic [ENTRY_W-1:0] waddr;
  logic [WORD_W-1:0]  wdata;
  logic [WORD_W-1:0]  wmask;
  logic [3:0]         field_write;

  logic own6;
  logic own7;
  logic own8;
  logic own9;
  logic written10;
  logic written11;
  logic written12;

  logic [ENTRY_W-1:0] entry6;
  logic [ENTRY_W-1:0] entry7;
  logic [ENTRY_W-1:0] entry8;
  logic [ENTRY_W-1:0] entry9;
  logic [ENTRY_W-1:0] entry10;
  logic [ENTRY_W-1:0] entry11;
  logic [ENTRY_W-1:0] entry12;
  logic [BIN_W-1:0]   bin6;
  logic [BIN_W-1:0]   bin7;
  logic [BIN_W-1:0]   bin8;
  logic [BIN_W-1:0]   bin9;
  logic [BIN_W-1:0]   bin10;
  logic [BIN_W-1:0]   bin11;
  logic [BIN_W-1:0]   bin12;

  logic signed [CORR_W-1:0] field7;
  logic signed [CORR_W-1:0] forward8;
  logic signed [CORR_W-1:0] corr8;
  logic signed [CORR_W-1:0] corr9;
  logic signed [CORR_W:0]   step;
  logic signed [CORR_W:0]   stepped9;
  logic signed [CORR_W:0]   stepped10;
  logic signed [CORR_W:0]   stepped11;
  logic                     match10;
  logic                     match11;
  logic signed [CORR_W-1:0] update;
  logic                     write_next;
  logic signed [CORR_W-1:0] update10;
  logic signed [CORR_W-1:0] update11;
  logic signed [CORR_W-1:0] update12;

  logic gclk7;
  logic gclk8;
  logic gclk9;
  logic gclk10;
  logic gclk11;
  logic gclk12;

  function automatic logic signed [CORR_W-1:0] saturate(input logic signed [CORR_W:0] value);
    if (value[CORR_W] != value[CORR_W-1])
      return {value[CORR_W], {(CORR_W - 1){~value[CORR_W]}}};
    return value[CORR_W-1:0];
  endfunction

  // Window of lag LAG in lane LANE, bit 0 newest
  always_comb begin
    for (int j = 0; j < ENTRY_W; j++) begin
      window[j] = decisions[2 * LANES + LANE - LAG - j];
    end
  end

  // Read port
  assign datapath_read = valid & table_en;
  assign host_read_here = host_select & host_read;
  assign host_write_here = host_select & host_write;
  assign ren = datapath_read | host_read_here;
  assign raddr = datapath_read ? window : host_entry;

  // Ownership and write flags
  always_ff @(posedge clk) begin
    if (rst) begin
      own6 <= 1'b0;
      own7 <= 1'b0;
      own8 <= 1'b0;
      own9 <= 1'b0;
      written10 <= 1'b0;
      written11 <= 1'b0;
      written12 <= 1'b0;
    end else begin
      own6 <= datapath_read;
      own7 <= own6;
      own8 <= own7;
      own9 <= own8;
      written10 <= write_next;
      written11 <= written10;
      written12 <= written11;
    end
  end

  assign busy = own6 | own7 | own8 | own9 | written10;

  // Edge c+6
  always_ff @(posedge clk) begin
    entry6 <= window;
    bin6 <= bin;
  end

  // Edge c+7, read field
  rdc_clock_gate u_gate7 (
    .clk         (clk),
    .enable      (own6),
    .test_enable (test_mode),
    .gated_clk   (gclk7)
  );

  always_ff @(posedge gclk7) begin
    field7 <= rdata[CORR_W * bin6 +: CORR_W];
    entry7 <= entry6;
    bin7 <= bin6;
  end

  // Edge c+8, forwarding from slots c-3 (newest) to c-5
  always_comb begin
    forward8 = field7;
    if (written12 && entry12 == entry7 && bin12 == bin7)
      forward8 = update12;
    if (written11 && entry11 == entry7 && bin11 == bin7)
      forward8 = update11;
    if (written10 && entry10 == entry7 && bin10 == bin7)
      forward8 = update10;
  end

  assign correction = own7 ? forward8 : '0;

  rdc_clock_gate u_gate8 (
    .clk         (clk),
    .enable      (own7),
    .test_enable (test_mode),
    .gated_clk   (gclk8)
  );

  always_ff @(posedge gclk8) begin
    corr8 <= forward8;
    entry8 <= entry7;
    bin8 <= bin7;
  end

  // Edge c+9
  rdc_clock_gate u_gate9 (
    .clk         (clk),
    .enable      (own8),
    .test_enable (test_mode),
    .gated_clk   (gclk9)
  );

  always_ff @(posedge gclk9) begin
    corr9 <= corr8;
    entry9 <= entry8;
    bin9 <= bin8;
  end

  // Edge c+10, update from the newest value, slots c-1 (newest) and c-2. The
  // step is added to all three starting values while the entries are compared.
  always_comb begin
    case (error_sign)
      2'sb01:  step = -(CORR_W + 1)'(table_mu);
      2'sb11:  step = (CORR_W + 1)'(table_mu);
      default: step = '0;
    endcase
  end

  assign stepped9 = (CORR_W + 1)'(corr9) + step;
  assign stepped10 = (CORR_W + 1)'(update10) + step;
  assign stepped11 = (CORR_W + 1)'(update11) + step;
  assign match10 = written10 && entry10 == entry9 && bin10 == bin9;
  assign match11 = written11 && entry11 == entry9 && bin11 == bin9;

  always_comb begin
    if (match10)
      update = saturate(stepped10);
    else if (match11)
      update = saturate(stepped11);
    else
      update = saturate(stepped9);
  end

  assign write_next = own9 & ~table_freeze;

  rdc_clock_gate u_gate10 (
    .clk         (clk),
    .enable      (write_next),
    .test_enable (test_mode),
    .gated_clk   (gclk10)
  );

  always_ff @(posedge gclk10) begin
    update10 <= update;
    entry10 <= entry9;
    bin10 <= bin9;
  end

  // Written updates kept for forwarding
  rdc_clock_gate u_gate11 (
    .clk         (clk),
    .enable      (written10),
    .test_enable (test_mode),
    .gated_clk   (gclk11)
  );

  always_ff @(posedge gclk11) begin
    update11 <= update10;
    entry11 <= entry10;
    bin11 <= bin10;
  end

  rdc_clock_gate u_gate12 (
    .clk         (clk),
    .enable      (written11),
    .test_enable (test_mode),
    .gated_clk   (gclk12)
  );

  always_ff @(posedge gclk12) begin
    update12 <= update11;
    entry12 <= entry11;
    bin12 <= bin11;
  end

  // Write port, host or edge c+11. The mask is formed per field and then
  // widened, so that the host half select drives four gates per table and not
  // one per bit.
  always_comb begin
    if (host_write_here) begin
      wen = 1'b1;
      waddr = host_entry;
      wdata = {2{host_wdata}};
      field_write = host_half ? 4'b1100 : 4'b0011;
    end else begin
      wen = written10;
      waddr = entry10;
      wdata = {4{update10}};
      field_write = 4'b0001 << bin10;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      wmask[CORR_W * b +: CORR_W] = {CORR_W{field_write[b]}};
    end
  end

  rdc_table_ram u_ram (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .wmask (wmask)
  );

endmodule
