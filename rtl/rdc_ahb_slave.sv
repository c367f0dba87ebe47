// AHB-Lite slave on hclk, the fabric end of the crossing to the core registers.
//
// We check size, alignment and the core reset in the address phase, then hold
// the transfer with wait states. The address and write data go into the holding
// registers, req rises on the next edge, and the core answers with a four-phase
// ack. Read data and the error flag are taken once the synchronized ack is high,
// and the core decodes the address.
module rdc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_reset,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        req,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        ack,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  logic        ack_sync;
  logic        accept;
  logic        unsupported;
  logic        waiting;
  logic        loaded;
  logic        pending;
  logic        core_free;
  logic        load;
  logic        launch;
  logic        respond;
  logic [15:0] request_addr;
  logic        request_write;
  logic        hold_clk;

  // Acknowledge from clk
  rdc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (hclk),
    .rst (core_reset),
    .d   (ack),
    .q   (ack_sync)
  );

  // Address phase
  assign accept = hsel & hready & htrans[1];
  assign unsupported = (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  always_ff @(posedge hclk) begin
    if (hreadyout & accept) begin
      request_addr <= haddr;
      request_write <= hwrite;
    end
  end

  // Handshake with the core
  assign waiting = ~hreadyout & ~hresp;
  assign core_free = ~pending & ~ack_sync & ~req;
  assign load = hresetn & ~core_reset & waiting & ~loaded & core_free;
  assign launch = hresetn & ~core_reset & waiting & loaded & ~req;
  assign respond = req & ack_sync;

  // pending is cleared only by the core reset or by the core's ack. A fabric
  // reset drops req, but the core still finishes that access, and no new
  // request may start until it has.
  always_ff @(posedge hclk) begin
    if (core_reset) begin
      pending <= 1'b0;
    end else if (launch) begin
      pending <= 1'b1;
    end else if (ack_sync) begin
      pending <= 1'b0;
    end
  end

  // Data phase and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      loaded <= 1'b0;
      req <= 1'b0;
    end else if (hreadyout) begin
      if (accept) begin
        hreadyout <= 1'b0;
        hresp <= unsupported | core_reset;
      end else begin
        hresp <= 1'b0;
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (core_reset) begin
      hresp <= 1'b1;
      loaded <= 1'b0;
      req <= 1'b0;
    end else if (respond) begin
      hreadyout <= ~ack_err;
      hresp <= ack_err;
      loaded <= 1'b0;
      req <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end else if (launch) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (respond) begin
      hrdata <= ack_rdata;
    end
  end

  // Holding registers
  // Their gate is not forced on by hresetn, so a fabric reset in the middle of
  // a core access cannot change what the core is reading.
  rdc_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= request_addr;
    hold_wdata <= hwdata;
    hold_write <= request_write;
  end

endmodule
