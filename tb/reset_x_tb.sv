`timescale 1ns/1ps

// Four-state reset run of alewife_rdc for Icarus
module reset_x_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real DRIVE_DELAY = 0.2;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 40;
  localparam int WAIT_LIMIT = 200;
  localparam int PRINT_LIMIT = 20;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TL_GAIN = 16'h0024;
  localparam logic [15:0] GAIN_MU = 16'h0028;
  localparam logic [15:0] PHASE = 16'h002C;
  localparam logic [15:0] VGA_CODE = 16'h0030;
  localparam logic [15:0] OFFSET_CODE = 16'h0034;
  localparam logic [15:0] FIR_COEF = 16'h0100;
  localparam logic [15:0] TABLE_WORD = 16'h2000 | (16'd1 << 11) | (16'd2 << 9) | (16'd5 << 3);

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Design
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        afe_valid = 1'b0;
  logic [23:0] afe_sample = '0;
  logic [7:0]  afe_vga_code;
  logic [5:0]  afe_offset_code;
  logic        det_valid;
  logic [39:0] det_sample;
  logic [3:0]  det_bit;
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [2:0]  hburst = 3'd0;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  alewife_rdc dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_valid       (afe_valid),
    .afe_sample      (afe_sample),
    .afe_vga_code    (afe_vga_code),
    .afe_offset_code (afe_offset_code),
    .det_valid       (det_valid),
    .det_sample      (det_sample),
    .det_bit         (det_bit),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // Control outputs, checked in every clk cycle once both resets are released.
  // det_sample, det_bit and hrdata are data qualified by det_valid and
  // hreadyout, and det_sample follows the tables, whose contents are unknown.
  logic checking = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   valid_cycles = 0;
  int   data_unknown_cycles = 0;
  int   failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      // Icarus 13 returns 1 from $isunknown of this concatenation even when
      // every bit is known, so the reduction XOR detects X and Z here.
      if ((^{det_valid, hreadyout, hresp, afe_vga_code, afe_offset_code}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= PRINT_LIMIT)
          $display("UNKNOWN %0t det_valid=%b hreadyout=%b hresp=%b afe_vga_code=%b afe_offset_code=%b",
                   $time, det_valid, hreadyout, hresp, afe_vga_code, afe_offset_code);
      end
      if (det_valid === 1'b1)
        valid_cycles++;
      if ((^{det_sample, det_bit}) === 1'bx)
        data_unknown_cycles++;
    end
  end

  // Stimulus
  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [2:0] size, input logic expect_error);
    int waited;

    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    hwrite = write;
    hsize = size;
    hclk_cycles(1);

    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : '0;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      hclk_cycles(1);
      waited++;
    end

    if (waited == WAIT_LIMIT) begin
      failures++;
      $display("HUNG %0t transfer to 0x%04h never ended", $time, addr);
    end else if (hresp !== expect_error) begin
      failures++;
      $display("RESPONSE %0t transfer to 0x%04h ended with hresp=%b", $time, addr, hresp);
    end
    hclk_cycles(1);
  endtask

  task automatic write_word(input logic [15:0] addr, input logic [31:0] data);
    ahb_transfer(1'b1, addr, data, 3'd2, 1'b0);
  endtask

  task automatic read_word(input logic [15:0] addr, input logic expect_error);
    ahb_transfer(1'b0, addr, '0, 3'd2, expect_error);
  endtask

  task automatic stream(input int cycles);
    logic [31:0] random;

    for (int i = 0; i < cycles; i++) begin
      random = $urandom;
      afe_valid = (random[3:0] != 4'd0);
      afe_sample = {random[31:26], random[25:20], random[19:14], random[13:8]};
      clk_cycles(1);
    end
    afe_valid = 1'b0;
    afe_sample = '0;
  endtask

  // Host traffic while the stream runs. The table word is written and read
  // back while the host owns the tables, then table_en hands the tables, still
  // unknown elsewhere, to the datapath, and a host table access must end with
  // ERROR.
  task automatic host_traffic();
    write_word(TL_GAIN, 32'h0000_0840);
    write_word(GAIN_MU, 32'h0000_0808);
    read_word(STATUS, 1'b0);
    read_word(PHASE, 1'b0);
    write_word(TABLE_WORD, 32'h0010_fff0);
    read_word(TABLE_WORD, 1'b0);
    write_word(FIR_COEF + 16'h4, 32'h0000_0010);
    write_word(CTRL, 32'h0000_0001);
    read_word(TABLE_WORD, 1'b1);
    ahb_transfer(1'b0, VGA_CODE, '0, 3'd1, 1'b1);
    ahb_transfer(1'b0, 16'h0006, '0, 3'd2, 1'b1);
    read_word(16'h1000, 1'b1);
    write_word(OFFSET_CODE, 32'h0000_0003);
    read_word(VGA_CODE, 1'b0);
    write_word(CTRL, 32'h0000_0004);
  endtask

  // Sequence
  int unsigned seed = 1;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets from time 0 for their minimum lengths
    hclk_cycles(FABRIC_RESET_CYCLES);
    hresetn = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2.0);
    rst_n = 1'b1;
    checking = 1'b1;

    // Quiet AFE and bus
    clk_cycles(IDLE_CYCLES);

    // Samples and host transfers
    fork
      stream(TRAFFIC_CYCLES);
      begin
        hclk_cycles(3);
        host_traffic();
      end
    join
    clk_cycles(DRAIN_CYCLES);

    if (valid_cycles == 0) begin
      failures++;
      $display("STALLED det_valid never rose during the stream");
    end
    $display("RESULT checked=%0d unknown=%0d valid=%0d data_unknown=%0d failures=%0d",
             checked_cycles, unknown_cycles, valid_cycles, data_unknown_cycles, failures);
    $finish;
  end

endmodule
