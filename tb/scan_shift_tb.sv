`timescale 1ns/1ps

// Scan shift flush of an alewife_rdc netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  // hclk rises 2 ns after clk. A chain that crossed from one clock to the
  // other without a lockup would then gain or lose a bit and show a wrong
  // length, rather than pass by the luck of equal edges.
  localparam real CLK_RISE = 2.0;
  localparam real HCLK_RISE = 4.0;
  localparam real CLK_FALL = 7.0;
  localparam real HCLK_FALL = 9.0;
  localparam real SAMPLE = 9.5;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [7:0]  afe_vga_code;
  logic [5:0]  afe_offset_code;
  logic        det_valid;
  logic [39:0] det_sample;
  logic [3:0]  det_bit;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Shift mode, with both resets released and the functional inputs held
  alewife_rdc dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .afe_valid       (1'b0),
    .afe_sample      (24'h000000),
    .afe_vga_code    (afe_vga_code),
    .afe_offset_code (afe_offset_code),
    .det_valid       (det_valid),
    .det_sample      (det_sample),
    .det_bit         (det_bit),
    .hclk            (hclk),
    .hresetn         (1'b1),
    .hsel            (1'b0),
    .haddr           (16'h0000),
    .htrans          (2'b00),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'b0011),
    .hwdata          (32'h00000000),
    .hready          (1'b1),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  int cycles;

  // Scan outputs printed once a cycle, after both rising edges
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR give +pattern=FILE and +cycles=N");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR cycles %0d outside 1 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(CLK_RISE);
      clk = 1'b1;
      #(HCLK_RISE - CLK_RISE);
      hclk = 1'b1;
      #(CLK_FALL - HCLK_RISE);
      clk = 1'b0;
      #(HCLK_FALL - CLK_FALL);
      hclk = 1'b0;
      #(SAMPLE - HCLK_FALL);
      $display("OUT %0d %b", cycle, scan_out);
      #(PERIOD - SAMPLE);
    end
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
