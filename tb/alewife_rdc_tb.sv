`timescale 1ns/1ps

// Register map and small helpers of the alewife_rdc testbench
package rdc_tb_pkg;

  // Register offsets
  localparam logic [15:0] CTRL        = 16'h0000;
  localparam logic [15:0] STATUS      = 16'h0004;
  localparam logic [15:0] TARGET      = 16'h0008;
  localparam logic [15:0] BIN_TH0     = 16'h000C;
  localparam logic [15:0] BIN_TH1     = 16'h0010;
  localparam logic [15:0] BIN_TH2     = 16'h0014;
  localparam logic [15:0] TABLE_MU    = 16'h0018;
  localparam logic [15:0] FIR_MU      = 16'h001C;
  localparam logic [15:0] FIR_MASK    = 16'h0020;
  localparam logic [15:0] TL_GAIN     = 16'h0024;
  localparam logic [15:0] GAIN_MU     = 16'h0028;
  localparam logic [15:0] PHASE       = 16'h002C;
  localparam logic [15:0] VGA_CODE    = 16'h0030;
  localparam logic [15:0] OFFSET_CODE = 16'h0034;
  localparam logic [15:0] FIR_COEF    = 16'h0100;
  localparam logic [15:0] TABLE_BASE  = 16'h2000;

  localparam int PLAIN_REGS = 14;
  localparam int MAX_TAPS = 10;

  // CTRL bits
  localparam logic [31:0] TABLE_EN      = 32'h01;
  localparam logic [31:0] FIR_FREEZE    = 32'h02;
  localparam logic [31:0] TABLE_FREEZE  = 32'h04;
  localparam logic [31:0] TIMING_FREEZE = 32'h08;
  localparam logic [31:0] VGA_FREEZE    = 32'h10;
  localparam logic [31:0] OFFSET_FREEZE = 32'h20;

  // AHB encodings
  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;
  localparam logic [2:0] SINGLE = 3'b000;
  localparam logic [2:0] INCR   = 3'b001;
  localparam logic [2:0] INCR4  = 3'b011;
  localparam logic [2:0] WORD   = 3'd2;

  // Offset of register index 0 .. PLAIN_REGS + taps - 1
  function automatic logic [15:0] reg_offset(int index);
    if (index < PLAIN_REGS)
      return 16'(4 * index);
    return FIR_COEF + 16'(4 * (index - PLAIN_REGS));
  endfunction

  function automatic string reg_name(logic [15:0] offset);
    case (offset)
      CTRL:        return "CTRL";
      STATUS:      return "STATUS";
      TARGET:      return "TARGET";
      BIN_TH0:     return "BIN_TH0";
      BIN_TH1:     return "BIN_TH1";
      BIN_TH2:     return "BIN_TH2";
      TABLE_MU:    return "TABLE_MU";
      FIR_MU:      return "FIR_MU";
      FIR_MASK:    return "FIR_MASK";
      TL_GAIN:     return "TL_GAIN";
      GAIN_MU:     return "GAIN_MU";
      PHASE:       return "PHASE";
      VGA_CODE:    return "VGA_CODE";
      OFFSET_CODE: return "OFFSET_CODE";
      default:     return $sformatf("FIR_COEF[%0d]", (offset - FIR_COEF) / 4);
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(logic [15:0] offset, int taps);
    case (offset)
      CTRL:        return 32'h3F;
      STATUS:      return 32'h0;
      TARGET:      return 32'h777FF;
      BIN_TH0:     return 32'hFFF;
      BIN_TH1:     return 32'hFFF;
      BIN_TH2:     return 32'hFFF;
      TABLE_MU:    return 32'hFF;
      FIR_MU:      return 32'h7;
      FIR_MASK:    return (32'h1 << taps) - 1;
      TL_GAIN:     return 32'hFFFF;
      GAIN_MU:     return 32'hFFFF;
      PHASE:       return 32'hFF;
      VGA_CODE:    return 32'hFF;
      OFFSET_CODE: return 32'h3F;
      default:     return 32'h3FF;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(logic [15:0] offset, int taps);
    case (offset)
      TARGET:      return 32'h12140;
      BIN_TH0:     return 32'hF80;
      BIN_TH2:     return 32'h080;
      TABLE_MU:    return 32'h4;
      FIR_MASK:    return ((32'h1 << taps) - 1) & ~32'h6;
      TL_GAIN:     return 32'h0440;
      GAIN_MU:     return 32'h0404;
      VGA_CODE:    return 32'h80;
      FIR_COEF + 16'h8: return 32'h100;
      default:     return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] phase_clamp(logic [31:0] data);
    logic signed [7:0] value;
    value = data[7:0];
    if (value < -8'sd96)
      value = -8'sd96;
    else if (value > 8'sd63)
      value = 8'sd63;
    return {24'h0, value};
  endfunction

  // Read-back value of a register after a host write, given its old value
  function automatic logic [31:0] reg_written(logic [15:0] offset, logic [31:0] old, logic [31:0] data, int taps);
    if (offset == STATUS)
      return old & ~(data & 32'h1);
    if (offset == PHASE)
      return phase_clamp(data);
    return data & reg_mask(offset, taps);
  endfunction

  function automatic logic [15:0] table_addr(int lane, int lag, int entry, int half);
    return TABLE_BASE | 16'(lane << 11) | 16'(lag << 9) | 16'(entry << 3) | 16'(half << 2);
  endfunction

  function automatic int table_word(int lane, int lag, int entry, int half);
    return (((lane * 4 + lag) * 64 + entry) * 2) + half;
  endfunction

  // xorshift32, so that the stimulus does not depend on the simulator's seed
  function automatic logic [31:0] shuffle(logic [31:0] x);
    x = (x == 0) ? 32'h1 : x;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

endpackage

// Self-checking testbench of alewife_rdc. The case runs replay the reference
// model's test cases and compare every detector output and both AFE codes. The
// other runs are directed tests of the AHB map, the resets and table ownership,
// whose expected values follow from the port and register rules alone.
module alewife_rdc_tb;
  import rdc_tb_pkg::*;

  localparam real HCLK_PERIOD = 4.0;
  localparam real HCLK_PHASE = 0.37;
  localparam real HCLK_DRIVE = 0.2;

  localparam int SCRIPT_MAX = 32768;
  localparam int STREAM_MAX = 131072;
  localparam int RECORD_MAX = 4096;
  localparam int WAIT_LIMIT = 200;
  localparam int FAIL_LIMIT = 200;
  localparam int PRINT_LIMIT = 40;
  localparam int S_LENGTH = 200;
  localparam int CORE_RESET_MIN = 32;
  localparam int FABRIC_RESET_MIN = 2;
  localparam int FORWARD_LATENCY = 9;

  // Reset values reach the outputs at the third clk edge after rst_n falls
  localparam int CORE_RESET_ACTS = 3;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_CUT, RESP_HUNG} resp_t;

  // Clocks
  real clk_period = 1.0;
  real clk_drive = 0.2;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    clk_drive = 0.2 * clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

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
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = WORD;
  logic [2:0]  hburst = SINGLE;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // hready comes back from our own slave unless another slave holds the bus
  logic hready_forced = 1'b0;
  logic hready_force_value = 1'b1;
  assign hready = hready_forced ? hready_force_value : hreadyout;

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
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Verdict
  int fail_count = 0;
  int transfers_ended = 0;
  int outputs_seen = 0;
  int clk_edge = 0;
  bit checks_on = 1'b0;
  string test_name = "workload";

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= PRINT_LIMIT)
      $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    checks_on = 1'b0;
    #1;
    $display("test %s: %0d AHB transfers, %0d det_valid cycles, %0d clk cycles", test_name, transfers_ended,
             outputs_seen, clk_edge);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", fail_count, test_name);
    $finish;
  endtask

  always @(posedge clk)
    if (fail_count > FAIL_LIMIT) begin
      $display("stopping after %0d failures", fail_count);
      finish_run();
    end

  // Edge counters and reset distances
  int core_since_fall = 0;
  int core_since_rise = 1000;
  int fabric_since_fall = 0;
  int fabric_since_rise = 1000;

  always @(negedge rst_n) begin
    core_since_fall = 0;
    fabric_since_fall = 0;
  end

  always @(posedge rst_n) begin
    core_since_rise = 0;
    fabric_since_rise = 0;
  end

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
    if (!rst_n)
      core_since_fall <= core_since_fall + 1;
    else if (core_since_rise < 1000)
      core_since_rise <= core_since_rise + 1;
  end

  // Which blocks were offered at which edge, for the det_valid check
  logic [63:0] offered = '0;

  always @(posedge clk)
    offered <= {offered[62:0], afe_valid};

  // Outputs seen in the middle of each clk cycle
  logic [63:0] record_word [0:RECORD_MAX-1];
  int          record_edge [0:RECORD_MAX-1];
  int          record_count = 0;
  bit          record_on = 1'b0;
  int          record_base = 0;
  logic [13:0] record_codes [0:RECORD_MAX-1];
  int          record_cycles = 0;

  function automatic logic [63:0] port_word();
    return {6'b0, det_bit, det_sample, afe_vga_code, afe_offset_code};
  endfunction

  function automatic string word_difference(logic [63:0] expected, logic [63:0] seen);
    string text = "";
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[14 + 10 * lane +: 10] !== seen[14 + 10 * lane +: 10])
        text = {text, $sformatf(" det_sample[%0d] expected %0d seen %0d;", lane,
                                $signed(expected[14 + 10 * lane +: 10]), $signed(seen[14 + 10 * lane +: 10]))};
      if (expected[54 + lane] !== seen[54 + lane])
        text = {text, $sformatf(" det_bit[%0d] expected %0d seen %0d;", lane, expected[54 + lane], seen[54 + lane])};
    end
    if (expected[58] !== seen[58])
      text = {text, $sformatf(" det_valid expected %0d seen %0d;", expected[58], seen[58])};
    if (expected[13:6] !== seen[13:6])
      text = {text, $sformatf(" afe_vga_code expected %0d seen %0d;", expected[13:6], seen[13:6])};
    if (expected[5:0] !== seen[5:0])
      text = {text, $sformatf(" afe_offset_code expected %0d seen %0d;", $signed(expected[5:0]), $signed(seen[5:0]))};
    return text;
  endfunction

  always @(negedge clk) begin
    if (checks_on) begin
      logic in_reset;
      logic quiet;

      assert (!$isunknown({det_valid, det_sample, det_bit, afe_vga_code, afe_offset_code}))
      else fail("unknown value on det_valid, det_sample, det_bit or the AFE codes");

      // Reset values on the outputs
      in_reset = (!rst_n && core_since_fall >= CORE_RESET_ACTS) || (rst_n && core_since_rise <= 2);
      quiet = in_reset || (rst_n && core_since_rise <= 2 + FORWARD_LATENCY);
      if (quiet && det_valid)
        fail($sformatf("det_valid high %0d clk edges after rst_n %s", rst_n ? core_since_rise : core_since_fall,
                       rst_n ? "rose" : "fell"));
      if (in_reset && (det_sample !== '0 || det_bit !== '0))
        fail($sformatf("det_sample %h det_bit %b in reset, %0d clk edges after rst_n %s", det_sample, det_bit,
                       rst_n ? core_since_rise : core_since_fall, rst_n ? "rose" : "fell"));
      if (quiet && (afe_vga_code !== 8'd128 || afe_offset_code !== 6'd0))
        fail($sformatf("codes %0d and %0d, expected 128 and 0, %0d clk edges after rst_n %s", afe_vga_code,
                       $signed(afe_offset_code), rst_n ? core_since_rise : core_since_fall, rst_n ? "rose" : "fell"));

      // An output needs a block offered nine edges before
      if (det_valid && !offered[FORWARD_LATENCY])
        fail($sformatf("det_valid at clk edge %0d without a block offered at edge %0d", clk_edge,
                       clk_edge - FORWARD_LATENCY));

      if (det_valid) begin
        outputs_seen++;
        if (record_on && record_count < RECORD_MAX) begin
          record_word[record_count] = port_word();
          record_edge[record_count] = clk_edge - record_base;
          record_count++;
        end
      end

      // Codes in every cycle of a recording
      if (record_on && clk_edge >= record_base && clk_edge - record_base < RECORD_MAX) begin
        record_codes[clk_edge - record_base] = {afe_vga_code, afe_offset_code};
        record_cycles = clk_edge - record_base + 1;
      end
    end
  end

  // Protocol rules on clk
  logic core_reset_window;
  assign core_reset_window = !rst_n || core_since_rise <= 3;

  a_det_hold: assert property (@(posedge clk) disable iff (!checks_on || core_reset_window)
                               !det_valid |-> ($stable(det_sample) && $stable(det_bit)))
  else fail("det_sample or det_bit changed while det_valid was low");

  // Sampled AHB signals, taken mid-cycle so that they are what the next rising edge sees
  logic        s_hreadyout = 1'b1;
  logic        s_hresp = 1'b0;
  logic [31:0] s_hrdata = '0;
  logic        s_hready = 1'b1;
  logic        s_hresetn = 1'b0;
  logic        s_hsel = 1'b0;
  logic [1:0]  s_htrans = IDLE;
  logic [15:0] s_haddr = '0;

  always @(negedge hclk) begin
    s_hreadyout = hreadyout;
    s_hresp = hresp;
    s_hrdata = hrdata;
    s_hready = hready;
    s_hresetn = hresetn;
    s_hsel = hsel;
    s_htrans = htrans;
    s_haddr = haddr;
  end

  // Bus monitor
  bit   data_phase = 1'b0;
  bit   data_must_error = 1'b0;
  int   data_waits = 0;
  logic [15:0] data_addr = '0;

  function automatic bit core_copy_asserted();
    return (!rst_n && fabric_since_fall >= 3) || (rst_n && fabric_since_rise <= 2);
  endfunction

  always @(posedge hclk) begin
    if (!rst_n)
      fabric_since_fall = fabric_since_fall + 1;
    else if (fabric_since_rise < 1000)
      fabric_since_rise = fabric_since_rise + 1;

    if (!checks_on || !s_hresetn) begin
      data_phase = 1'b0;
      data_must_error = 1'b0;
      data_waits = 0;
    end else if (s_hready) begin
      if (data_phase) begin
        transfers_ended++;
        if (data_must_error && !s_hresp)
          fail($sformatf("transfer to %h ended OKAY while the slave saw the core in reset", data_addr));
      end else if (!s_hreadyout || s_hresp) begin
        fail($sformatf("hreadyout %b hresp %b without a transfer in its data phase", s_hreadyout, s_hresp));
      end
      data_phase = s_hsel && s_htrans[1];
      data_addr = s_haddr;
      data_waits = 0;
      data_must_error = data_phase && core_copy_asserted();
    end else if (data_phase) begin
      data_waits++;
      if (data_waits == WAIT_LIMIT)
        fail($sformatf("transfer to %h waits more than %0d hclk cycles", data_addr, WAIT_LIMIT));
      if (core_copy_asserted())
        data_must_error = 1'b1;
    end else if (!s_hreadyout || s_hresp) begin
      fail($sformatf("hreadyout %b hresp %b while another slave holds the bus", s_hreadyout, s_hresp));
    end

    if (checks_on)
      assert (!$isunknown({hreadyout, hresp}))
      else fail("unknown value on hreadyout or hresp");
  end

  // Protocol rules on hclk
  a_error_second: assert property (@(posedge hclk) disable iff (!checks_on || !hresetn)
                                   (hresp && !hreadyout) |=> (hresp && hreadyout))
  else fail("ERROR response without its second cycle");

  a_error_first: assert property (@(posedge hclk) disable iff (!checks_on || !hresetn)
                                  (hresp && hreadyout) |-> $past(hresp && !hreadyout))
  else fail("ERROR response without its first cycle");

  a_fabric_reset_idle: assert property (@(posedge hclk) disable iff (!checks_on)
                                        $past(!hresetn) |-> (hreadyout && !hresp))
  else fail("slave not idle after a rising hclk edge with hresetn low");

  // AHB master
  real hclk_aligned_at = -1.0;
  real clk_aligned_at = -1.0;
  real address_taken_at = 0.0;
  real transfer_ended_at = 0.0;
  real address_presented_at = 0.0;
  bit  address_flag = 1'b0;

  task automatic hclk_tick();
    @(posedge hclk);
    #(HCLK_DRIVE);
    hclk_aligned_at = $realtime;
  endtask

  task automatic hclk_align();
    if ($realtime != hclk_aligned_at)
      hclk_tick();
  endtask

  task automatic clk_tick();
    @(posedge clk);
    #(clk_drive);
    clk_aligned_at = $realtime;
  endtask

  task automatic clk_align();
    if ($realtime != clk_aligned_at)
      clk_tick();
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    haddr = '0;
    hsize = WORD;
    hburst = SINGLE;
  endtask

  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output resp_t resp);
    int waits = 0;
    hclk_align();
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = SINGLE;
    rdata = '0;
    address_presented_at = $realtime;
    address_flag = 1'b1;
    do begin
      hclk_tick();
      if (!s_hresetn) begin
        bus_idle();
        resp = RESP_CUT;
        return;
      end
    end while (!s_hready);
    address_taken_at = $realtime - HCLK_DRIVE;
    bus_idle();
    hwdata = wdata;
    forever begin
      hclk_tick();
      if (!s_hresetn) begin
        resp = RESP_CUT;
        return;
      end
      if (s_hreadyout) begin
        resp = s_hresp ? RESP_ERROR : RESP_OKAY;
        rdata = s_hrdata;
        transfer_ended_at = $realtime - HCLK_DRIVE;
        return;
      end
      waits++;
      if (waits > WAIT_LIMIT + 10) begin
        resp = RESP_HUNG;
        return;
      end
    end
  endtask

  function automatic string resp_name(resp_t resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_CUT:   return "cut by hresetn";
      default:    return "no response";
    endcase
  endfunction

  function automatic string resp_letter(resp_t resp);
    case (resp)
      RESP_OKAY:  return "O";
      RESP_ERROR: return "E";
      RESP_CUT:   return "C";
      default:    return "H";
    endcase
  endfunction

  function automatic string addr_name(logic [15:0] addr);
    if (addr >= TABLE_BASE && addr < 16'h4000)
      return $sformatf("table lane %0d lag %0d entry %0d half %0d", addr[12:11], addr[10:9], addr[8:3], addr[2]);
    if (addr < 16'h0038 || (addr >= FIR_COEF && addr < FIR_COEF + 4 * MAX_TAPS))
      return reg_name(addr);
    return $sformatf("%h", addr);
  endfunction

  task automatic write_okay(input logic [15:0] addr, input logic [31:0] data, input string what = "");
    logic [31:0] unused;
    resp_t resp;
    ahb_transfer(1'b1, addr, data, WORD, unused, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%swrite of %h to %s ended %s, expected OKAY", what, data, addr_name(addr), resp_name(resp)));
  endtask

  task automatic read_okay(input logic [15:0] addr, output logic [31:0] data, input string what = "");
    resp_t resp;
    ahb_transfer(1'b0, addr, '0, WORD, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%sread of %s ended %s, expected OKAY", what, addr_name(addr), resp_name(resp)));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected, input string what = "");
    logic [31:0] data;
    resp_t resp;
    ahb_transfer(1'b0, addr, '0, WORD, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%sread of %s ended %s, expected OKAY", what, addr_name(addr), resp_name(resp)));
    else if (data !== expected)
      fail($sformatf("%sread of %s returned %h, expected %h", what, addr_name(addr), data, expected));
  endtask

  task automatic access_error(input logic write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [2:0] size, input string what = "");
    logic [31:0] unused;
    resp_t resp;
    ahb_transfer(write, addr, data, size, unused, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("%s%s of %s with hsize %0d ended %s, expected ERROR", what, write ? "write" : "read",
                     addr_name(addr), size, resp_name(resp)));
  endtask

  // Pipelined transfers, one beat per entry; a BUSY cycle may come before a beat
  logic        beat_write [0:31];
  logic [15:0] beat_addr  [0:31];
  logic [31:0] beat_wdata [0:31];
  logic [1:0]  beat_trans [0:31];
  bit          beat_busy  [0:31];
  logic [31:0] beat_rdata [0:31];
  resp_t       beat_resp  [0:31];

  task automatic ahb_pipeline(input int count, input logic [2:0] burst);
    int presented = 0;
    int in_data = -1;
    bit presenting_busy = 1'b0;
    int waits = 0;

    hclk_align();
    for (int i = 0; i < count; i++)
      beat_resp[i] = RESP_HUNG;
    hburst = burst;
    hsel = 1'b1;
    haddr = beat_addr[0];
    hwrite = beat_write[0];
    htrans = beat_trans[0];
    hsize = WORD;

    forever begin
      hclk_tick();
      if (!s_hresetn) begin
        bus_idle();
        return;
      end
      if (!s_hready) begin
        if (++waits > WAIT_LIMIT + 10) begin
          bus_idle();
          return;
        end
        continue;
      end
      waits = 0;

      if (in_data >= 0) begin
        beat_resp[in_data] = s_hresp ? RESP_ERROR : RESP_OKAY;
        beat_rdata[in_data] = s_hrdata;
      end
      in_data = (presented < count && !presenting_busy) ? presented : -1;
      if (in_data >= 0) begin
        hwdata = beat_wdata[in_data];
        presented++;
      end

      if (presented >= count) begin
        bus_idle();
        if (in_data < 0)
          return;
      end else if (beat_busy[presented] && !presenting_busy) begin
        presenting_busy = 1'b1;
        htrans = BUSY;
        haddr = beat_addr[presented];
        hwrite = beat_write[presented];
      end else begin
        presenting_busy = 1'b0;
        htrans = beat_trans[presented];
        haddr = beat_addr[presented];
        hwrite = beat_write[presented];
      end
    end
  endtask

  // Register shadow
  int          taps = 8;
  logic [31:0] shadow [0:PLAIN_REGS + MAX_TAPS - 1];
  bit          shadow_either [0:PLAIN_REGS + MAX_TAPS - 1];
  logic [31:0] shadow_other [0:PLAIN_REGS + MAX_TAPS - 1];

  function automatic int reg_index(logic [15:0] offset);
    if (offset >= FIR_COEF)
      return PLAIN_REGS + (offset - FIR_COEF) / 4;
    return offset / 4;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < PLAIN_REGS + MAX_TAPS; i++) begin
      shadow[i] = reg_reset(reg_offset(i), taps);
      shadow_either[i] = 1'b0;
    end
  endfunction

  task automatic write_shadowed(input logic [15:0] offset, input logic [31:0] data, input string what = "");
    int index = reg_index(offset);
    write_okay(offset, data, what);
    shadow[index] = reg_written(offset, shadow[index], data, taps);
  endtask

  // Reads every register and compares it with the shadow; adaptive registers only when asked
  task automatic check_registers(input string what, input bit adaptive = 1'b1);
    for (int i = 0; i < PLAIN_REGS + taps; i++) begin
      logic [15:0] offset = reg_offset(i);
      logic [31:0] data;
      bit moving = offset == STATUS || offset == PHASE || offset == VGA_CODE || offset == OFFSET_CODE ||
                   offset >= FIR_COEF;
      if (moving && !adaptive)
        continue;
      read_okay(offset, data, what);
      if (data !== shadow[i] && !(shadow_either[i] && data === shadow_other[i]))
        fail($sformatf("%sread of %s returned %h, expected %h%s", what, reg_name(offset), data, shadow[i],
                       shadow_either[i] ? $sformatf(" or %h", shadow_other[i]) : ""));
      shadow[i] = data;
      shadow_either[i] = 1'b0;
    end
  endtask

  // FIR_TAPS from the map: the first FIR_COEF offset that answers ERROR
  task automatic find_taps();
    logic [31:0] data;
    resp_t resp;
    taps = 0;
    for (int t = 0; t <= MAX_TAPS; t++) begin
      ahb_transfer(1'b0, FIR_COEF + 16'(4 * t), '0, WORD, data, resp);
      if (resp != RESP_OKAY)
        break;
      taps++;
    end
    if (taps < 6 || taps > MAX_TAPS)
      fail($sformatf("FIR_COEF answers OKAY for %0d taps, expected 6 to 10", taps));
    if (taps > MAX_TAPS)
      taps = MAX_TAPS;
    $display("FIR_COEF map shows %0d taps", taps);
  endtask

  // Table shadow
  logic [31:0] table_shadow [0:2047];
  bit          table_known  [0:2047];
  bit          table_either [0:2047];
  logic [31:0] table_other  [0:2047];

  function automatic logic [31:0] table_pattern(int lane, int lag, int entry, int half, int salt);
    return shuffle(32'(table_word(lane, lag, entry, half)) * 32'h9E3779B1 + 32'(salt));
  endfunction

  task automatic table_write(input int lane, input int lag, input int entry, input int half,
                             input logic [31:0] data, input string what = "");
    int word = table_word(lane, lag, entry, half);
    write_okay(table_addr(lane, lag, entry, half), data, what);
    table_shadow[word] = data;
    table_known[word] = 1'b1;
    table_either[word] = 1'b0;
  endtask

  task automatic table_check(input int lane, input int lag, input int entry, input int half, input string what = "");
    int word = table_word(lane, lag, entry, half);
    logic [31:0] data;
    if (!table_known[word])
      return;
    read_okay(table_addr(lane, lag, entry, half), data, what);
    if (data !== table_shadow[word] && !(table_either[word] && data === table_other[word]))
      fail($sformatf("%sread of %s returned %h, expected %h%s", what,
                     addr_name(table_addr(lane, lag, entry, half)), data, table_shadow[word],
                     table_either[word] ? $sformatf(" or %h", table_other[word]) : ""));
    table_shadow[word] = data;
    table_either[word] = 1'b0;
  endtask

  // The entry, its other half, the same entry in every other table and the entries one address bit away
  task automatic table_check_around(input int lane, input int lag, input int entry, input string what);
    for (int table_index = 0; table_index < 16; table_index++)
      for (int half = 0; half < 2; half++)
        table_check(table_index / 4, table_index % 4, entry, half, what);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      for (int half = 0; half < 2; half++)
        table_check(lane, lag, entry ^ (1 << bit_index), half, what);
  endtask

  task automatic table_preload_around(input int lane, input int lag, input int entry, input int salt);
    for (int table_index = 0; table_index < 16; table_index++)
      for (int half = 0; half < 2; half++)
        table_write(table_index / 4, table_index % 4, entry, half, table_pattern(table_index / 4, table_index % 4, entry, half, salt));
    for (int bit_index = 0; bit_index < 6; bit_index++)
      for (int half = 0; half < 2; half++)
        table_write(lane, lag, entry ^ (1 << bit_index), half, table_pattern(lane, lag, entry ^ (1 << bit_index), half, salt));
  endtask

  // Resets
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    bus_idle();
    repeat (cycles) @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    hclk_aligned_at = $realtime;
  endtask

  // Reset drivers beside the test sequence
  // Side processes are always blocks started by a flag rather than forks. Verilator's
  // coverage build splits the large initial process and then fails to compile a fork in it.
  bit core_reset_go = 1'b0;
  int core_reset_cycles = 0;
  bit fabric_reset_go = 1'b0;
  int fabric_reset_cycles = 0;

  always begin
    wait (core_reset_go);
    core_reset(core_reset_cycles);
    core_reset_go = 1'b0;
  end

  always begin
    wait (fabric_reset_go);
    fabric_reset(fabric_reset_cycles);
    fabric_reset_go = 1'b0;
  end

  task automatic start_core_reset(input int cycles);
    core_reset_cycles = cycles;
    core_reset_go = 1'b1;
  endtask

  task automatic start_fabric_reset(input int cycles);
    fabric_reset_cycles = cycles;
    fabric_reset_go = 1'b1;
  endtask

  task automatic wait_resets();
    wait (!core_reset_go && !fabric_reset_go);
  endtask

  task automatic both_resets(input int core_cycles, input int fabric_cycles);
    start_core_reset(core_cycles);
    start_fabric_reset(fabric_cycles);
    wait_resets();
  endtask

  // Both resets, then the slave's release in hclk
  task automatic reset_all(input int core_cycles = 40, input int fabric_cycles = 4);
    afe_valid = 1'b0;
    both_resets(core_cycles, fabric_cycles);
    repeat (4) hclk_tick();
    shadow_reset();
  endtask

  // Stimulus S, the same after every reset, so that the outputs can be compared between resets
  logic [23:0] s_block [0:S_LENGTH-1];
  logic [63:0] reference_word [0:RECORD_MAX-1];
  int          reference_edge [0:RECORD_MAX-1];
  int          reference_count = 0;
  logic [13:0] reference_codes [0:RECORD_MAX-1];
  int          reference_cycles = 0;

  function automatic void make_s();
    logic [31:0] state = 32'h5EED_0001;
    for (int i = 0; i < S_LENGTH; i++) begin
      state = shuffle(state);
      s_block[i] = state[23:0];
    end
  endfunction

  function automatic void record_start(int base);
    record_count = 0;
    record_cycles = 0;
    record_base = base;
    record_on = 1'b1;
  endfunction

  // S from the current clk cycle on; the first block is captured at the next edge
  task automatic drive_s();
    clk_align();
    record_start(clk_edge + 1);
    for (int i = 0; i < S_LENGTH; i++) begin
      afe_valid = 1'b1;
      afe_sample = s_block[i];
      clk_tick();
    end
    afe_valid = 1'b0;
    repeat (2 * FORWARD_LATENCY) clk_tick();
    record_on = 1'b0;
  endtask

  task automatic keep_as_reference();
    reference_count = record_count;
    for (int i = 0; i < record_count; i++) begin
      reference_word[i] = record_word[i];
      reference_edge[i] = record_edge[i];
    end
    reference_cycles = record_cycles;
    for (int i = 0; i < record_cycles; i++)
      reference_codes[i] = record_codes[i];
    if (reference_count < S_LENGTH / 2)
      fail($sformatf("only %0d outputs for the %0d blocks of the reference stimulus", reference_count, S_LENGTH));
  endtask

  task automatic compare_with_reference(input string what);
    int shown = 0;
    if (record_count != reference_count)
      fail($sformatf("%s: %0d outputs, the reference run after a full reset gave %0d", what, record_count,
                     reference_count));
    for (int i = 0; i < record_count && i < reference_count; i++) begin
      if (record_word[i] !== reference_word[i] || record_edge[i] != reference_edge[i]) begin
        if (shown++ < 4)
          fail($sformatf("%s: output %0d at stream cycle %0d, reference at cycle %0d:%s", what, i, record_edge[i],
                         reference_edge[i], word_difference(reference_word[i], record_word[i])));
      end
    end

    // The codes cycle by cycle, including those before the first step
    if (record_cycles != reference_cycles)
      fail($sformatf("%s: codes recorded for %0d cycles, the reference for %0d", what, record_cycles,
                     reference_cycles));
    shown = 0;
    for (int i = 0; i < record_cycles && i < reference_cycles; i++) begin
      if (record_codes[i] !== reference_codes[i]) begin
        if (shown++ < 4)
          fail($sformatf("%s: codes %0d and %0d at stream cycle %0d, the reference has %0d and %0d", what,
                         record_codes[i][13:6], $signed(record_codes[i][5:0]), i, reference_codes[i][13:6],
                         $signed(reference_codes[i][5:0])));
      end
    end
  endtask

  // Random blocks with gaps on clk, and random register writes on hclk, until traffic_stop
  bit traffic_stop = 1'b0;
  bit bus_hold = 1'b0;
  logic [31:0] traffic_seed = 32'h1234_5678;

  task automatic random_blocks();
    logic [31:0] state = traffic_seed;
    clk_align();
    while (!traffic_stop) begin
      state = shuffle(state);
      afe_valid = state[31:29] != 3'b000;
      afe_sample = state[23:0];
      clk_tick();
    end
    afe_valid = 1'b0;
  endtask

  // Writes that leave the map usable: no freeze of the table, small step sizes
  task automatic random_writes();
    logic [31:0] state = traffic_seed ^ 32'hA5A5_0F0F;
    while (!traffic_stop) begin
      logic [15:0] offset;
      logic [31:0] data;
      logic [31:0] unused;
      resp_t resp;
      int index;
      if (bus_hold) begin
        hclk_tick();
        continue;
      end
      state = shuffle(state);
      index = int'(state[7:0]) % (PLAIN_REGS + taps);
      offset = reg_offset(index);
      state = shuffle(state);
      data = state;
      if (offset == STATUS)
        continue;
      if (offset == CTRL)
        data = data & 32'h39;
      if (offset == TABLE_MU || offset == GAIN_MU || offset == TL_GAIN)
        data = data & 32'h0707;
      ahb_transfer(1'b1, offset, data, WORD, unused, resp);
      if (resp == RESP_OKAY)
        shadow[index] = reg_written(offset, shadow[index], data, taps);
      else if (resp == RESP_CUT) begin
        shadow_other[index] = reg_written(offset, shadow[index], data, taps);
        shadow_either[index] = 1'b1;
      end else if (resp == RESP_HUNG)
        fail($sformatf("random write to %s hangs", reg_name(offset)));
    end
  endtask

  // A constant block of +20 in every lane, recorded like S
  task automatic drive_constant(input int count);
    clk_align();
    record_start(clk_edge + 1);
    for (int i = 0; i < count; i++) begin
      afe_valid = 1'b1;
      afe_sample = {4{6'd20}};
      clk_tick();
    end
    afe_valid = 1'b0;
    repeat (2 * FORWARD_LATENCY) clk_tick();
    record_on = 1'b0;
  endtask

  // Block and bus drivers beside the test sequence
  typedef enum int {BLOCKS_IDLE, BLOCKS_RANDOM, BLOCKS_S, BLOCKS_CONSTANT} blocks_t;

  blocks_t     blocks_mode = BLOCKS_IDLE;
  int          constant_count = 0;
  bit          random_writes_go = 1'b0;
  bit          side_write_go = 1'b0;
  logic [15:0] side_write_addr = '0;
  logic [31:0] side_write_data = '0;
  logic [31:0] side_write_unused;
  resp_t       side_write_resp = RESP_HUNG;

  always begin
    wait (blocks_mode != BLOCKS_IDLE);
    case (blocks_mode)
      BLOCKS_RANDOM: random_blocks();
      BLOCKS_S:      drive_s();
      default:       drive_constant(constant_count);
    endcase
    blocks_mode = BLOCKS_IDLE;
  end

  always begin
    wait (random_writes_go);
    random_writes();
    random_writes_go = 1'b0;
  end

  always begin
    wait (side_write_go);
    ahb_transfer(1'b1, side_write_addr, side_write_data, WORD, side_write_unused, side_write_resp);
    side_write_go = 1'b0;
  end

  task automatic wait_blocks();
    wait (blocks_mode == BLOCKS_IDLE);
  endtask

  task automatic start_side_write(input logic [15:0] addr, input logic [31:0] data);
    side_write_addr = addr;
    side_write_data = data;
    side_write_resp = RESP_HUNG;
    side_write_go = 1'b1;
  endtask

  // Test-case files
  logic [63:0] script_mem [0:SCRIPT_MAX-1];
  logic [91:0] stream_mem [0:STREAM_MAX-1];
  logic [63:0] seen_mem [0:STREAM_MAX-1];
  logic [63:0] loop_seen [0:STREAM_MAX-1];
  logic [63:0] reference_seen [0:STREAM_MAX-1];
  int          stream_count = 0;
  int          stream_pointer = 0;
  string       case_name = "";
  int          case_mismatches = 0;
  bit          case_compare = 1'b1;
  int          altered_line = -1;
  logic [15:0] case_writes [$];
  real         best_throughput = -1.0;
  int          best_stream = 0;

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // The number after key in the comment lines at the top of a file, or -1
  function automatic int header_number(string path, string key);
    int handle = $fopen(path, "r");
    string text;
    int number = -1;
    if (handle == 0)
      return -1;
    while (!$feof(handle) && number < 0) begin
      void'($fgets(text, handle));
      if (text.len() < 2 || text.substr(0, 1) != "//")
        break;
      for (int i = 0; i + key.len() <= text.len(); i++)
        if (text.substr(i, i + key.len() - 1) == key) begin
          void'($sscanf(text.substr(i + key.len(), text.len() - 1), "%d", number));
          break;
        end
    end
    $fclose(handle);
    return number;
  endfunction

  task automatic load_case(input string name, output bit loaded);
    string base = {"tests/cases/", name};
    loaded = 1'b0;
    foreach (script_mem[i])
      script_mem[i] = '1;
    foreach (stream_mem[i])
      stream_mem[i] = '1;
    if (!file_exists({base, ".script.hex"}) || !file_exists({base, ".stream.hex"})) begin
      fail($sformatf("case %s: its files are missing from tests/cases", name));
      return;
    end
    $readmemh({base, ".script.hex"}, script_mem);
    $readmemh({base, ".stream.hex"}, stream_mem);
    stream_count = 0;
    while (stream_count < STREAM_MAX && stream_mem[stream_count][91:88] != 4'hF)
      stream_count++;
    loaded = 1'b1;
  endtask

  // Line i drives the inputs of the i-th clk edge; the outputs after that edge must match it
  task automatic case_stream(input int count);
    int first_output = -1;
    int last_output = -1;
    int outputs = 0;
    clk_align();
    if (stream_pointer + count > stream_count) begin
      fail($sformatf("case %s: STREAM of %0d lines runs past the %0d lines of the file", case_name, count,
                     stream_count));
      count = stream_count - stream_pointer;
    end
    for (int i = 0; i < count; i++) begin
      logic [91:0] line = stream_mem[stream_pointer];
      logic [23:0] sample = line[87:64];
      logic [63:0] expected = {5'b0, line[60], line[19:16], line[59:20], line[15:8], line[5:0]};
      logic [63:0] seen;
      // Lane 0 moves by 24 LSB, within the 6-bit range, for the forward-latency pass
      if (stream_pointer == altered_line)
        sample[5:0] = $signed(sample[5:0]) >= 0 ? sample[5:0] - 6'd24 : sample[5:0] + 6'd24;
      afe_valid = line[88];
      afe_sample = sample;
      clk_tick();
      seen = {5'b0, det_valid, det_bit, det_sample, afe_vga_code, afe_offset_code};
      seen_mem[stream_pointer] = seen;
      if (case_compare && seen !== expected) begin
        case_mismatches++;
        fail($sformatf("case %s: stream line %0d (clk edge %0d):%s", case_name, stream_pointer, clk_edge,
                       word_difference(expected, seen)));
      end
      if (det_valid) begin
        outputs++;
        if (first_output < 0)
          first_output = i;
        last_output = i;
      end
      stream_pointer++;
    end
    afe_valid = 1'b0;

    // Throughput from the first to the last output of the stream
    if (outputs > 0 && count > best_stream) begin
      best_stream = count;
      best_throughput = 4.0 * outputs / (last_output - first_output + 1);
    end
  endtask

  task automatic run_case(input string name, output bit ran);
    bit loaded;
    int line = 0;
    int lines_streamed = 0;
    load_case(name, loaded);
    ran = 1'b0;
    if (!loaded)
      return;
    case_name = name;
    case_mismatches = 0;
    stream_pointer = 0;
    best_stream = 0;
    best_throughput = -1.0;
    case_writes.delete();
    forever begin
      logic [63:0] word = script_mem[line];
      logic [3:0] op = word[59:56];
      logic [2:0] size = word[54:52];
      logic expect_error = word[48];
      logic [15:0] addr = word[47:32];
      logic [31:0] data = word[31:0];
      logic [31:0] read_data;
      resp_t resp;
      string where = $sformatf("case %s script step %0d: ", name, line);
      if (line >= SCRIPT_MAX || word[63:60] != 4'h0) begin
        fail($sformatf("case %s: the script has no END", name));
        break;
      end
      if (op == 4'd0)
        break;
      case (op)
        4'd1: begin
          afe_valid = 1'b0;
          core_reset(CORE_RESET_MIN);
          repeat (4) hclk_tick();
        end
        4'd2: case_stream(int'(data));
        4'd3, 4'd4: begin
          ahb_transfer(op == 4'd3, addr, data, size, read_data, resp);
          if (resp != (expect_error ? RESP_ERROR : RESP_OKAY))
            fail($sformatf("%s%s of %s with hsize %0d ended %s, expected %s", where, op == 4'd3 ? "write" : "read",
                           addr_name(addr), size, resp_name(resp), expect_error ? "ERROR" : "OKAY"));
          else if (op == 4'd4 && !expect_error && read_data !== data)
            fail($sformatf("%sread of %s returned %h, expected %h", where, addr_name(addr), read_data, data));
          if (op == 4'd3 && resp == RESP_OKAY)
            case_writes.push_back(addr);
        end
        4'd5: begin
          find_taps();
          if (taps != int'(data)) begin
            fail($sformatf("case %s was written for FIR_TAPS = %0d, the design has %0d", name, data, taps));
            break;
          end
        end
        default: begin
          fail($sformatf("%sunknown operation %0d", where, op));
          break;
        end
      endcase
      line++;
    end
    afe_valid = 1'b0;
    if (stream_pointer != stream_count)
      fail($sformatf("case %s: the script streams %0d of the %0d lines", name, stream_pointer, stream_count));
    $display("case %s: %0d script steps, %0d stream lines, %0d mismatching", name, line, stream_pointer,
             case_mismatches);
    ran = 1'b1;
  endtask

  function automatic bit case_wrote(logic [15:0] addr);
    foreach (case_writes[i])
      if (case_writes[i] == addr)
        return 1'b1;
    return 1'b0;
  endfunction

  // Test: workload, and runs of one or more cases named in +test, separated by commas
  task automatic test_cases(input string names);
    int start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        string name = names.substr(start, i - 1);
        bit ran;
        start = i + 1;
        run_case(name, ran);
        if (!ran)
          continue;
        if (name == "workload") begin
          if (best_throughput < 0.0)
            fail("workload: no stream with outputs to measure the throughput");
          else
            $display("FIGURE samples_per_cycle %0.4f", best_throughput);
        end
        if (name == "longrun") begin
          // The adapt mask holds the main tap and its pre-cursor from reset
          if (!case_wrote(FIR_MASK) && !case_wrote(FIR_COEF + 16'h4))
            read_check(FIR_COEF + 16'h4, reg_reset(FIR_COEF + 16'h4, taps), "longrun, held pre-cursor: ");
          if (!case_wrote(FIR_MASK) && !case_wrote(FIR_COEF + 16'h8))
            read_check(FIR_COEF + 16'h8, reg_reset(FIR_COEF + 16'h8, taps), "longrun, held main tap: ");
        end
      end
    end
  endtask

  // Test: loop latency
  function automatic int first_difference(int from, int count);
    for (int i = from; i < count; i++)
      if (seen_mem[i][58:14] !== reference_seen[i][58:14])
        return i;
    return -1;
  endfunction

  // The loop and loop-gain-zero cases carry the same perturbed sample. A third pass
  // of the gain-zero case with that sample moved again shows the first output the
  // sample reaches, so the forward latency is measured at the ports as well.
  task automatic test_latency();
    bit ran;
    int perturbed;
    int loop_count;
    int reaction;
    int forward_line;
    int forward;

    perturbed = header_number("tests/cases/latency_loop.script.hex", "perturbed sample on stream line");
    if (perturbed < 0)
      perturbed = header_number("tests/cases/latency_loop.stream.hex", "perturbed sample on stream line");

    run_case("latency_loop", ran);
    if (!ran)
      return;
    loop_count = stream_count;
    for (int i = 0; i < loop_count; i++)
      loop_seen[i] = seen_mem[i];

    run_case("latency_ref", ran);
    if (!ran)
      return;
    for (int i = 0; i < stream_count; i++)
      reference_seen[i] = seen_mem[i];
    if (stream_count != loop_count)
      fail($sformatf("latency: latency_loop has %0d stream lines, latency_ref %0d", loop_count, stream_count));

    if (perturbed < 0 || perturbed >= stream_count) begin
      fail("latency: the header of latency_loop names no perturbed stream line");
      return;
    end

    case_compare = 1'b0;
    altered_line = perturbed;
    run_case("latency_ref", ran);
    case_compare = 1'b1;
    altered_line = -1;
    forward_line = first_difference(perturbed, stream_count);

    for (int i = 0; i < loop_count; i++)
      seen_mem[i] = loop_seen[i];
    reaction = first_difference(perturbed, loop_count);

    if (forward_line < 0 || reaction < 0) begin
      fail($sformatf("latency: no differing output (forward line %0d, loop line %0d)", forward_line, reaction));
      return;
    end
    forward = forward_line - perturbed;
    $display("latency: perturbed sample on stream line %0d, first output it reaches %0d lines later", perturbed,
             forward);
    $display("latency: first output changed by the loop %0d lines after the perturbed sample", reaction - perturbed);
    if (forward < FORWARD_LATENCY)
      fail($sformatf("latency: forward latency %0d cycles, below the %0d of the detector registers", forward,
                     FORWARD_LATENCY));
    $display("FIGURE loop_latency_cycles %0d", reaction - perturbed - forward);
  endtask

  // Test: AHB map
  task automatic test_registers_reset();
    find_taps();
    shadow_reset();
    check_registers("reset value: ");
    if (afe_vga_code !== 8'd128 || afe_offset_code !== 6'd0)
      fail($sformatf("codes %0d and %0d on the ports after reset, expected 128 and 0", afe_vga_code,
                     $signed(afe_offset_code)));
  endtask

  task automatic test_register_access();
    logic [31:0] patterns [0:4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001};
    logic [31:0] phases [0:8] = '{32'h80, 32'h9F, 32'hA0, 32'hA1, 32'h3F, 32'h40, 32'h7F, 32'hFF, 32'hFFFF_FF40};

    for (int i = 0; i < PLAIN_REGS + taps; i++) begin
      logic [15:0] offset = reg_offset(i);
      foreach (patterns[p]) begin
        write_shadowed(offset, patterns[p], "register access: ");
        read_check(offset, shadow[i], "register access: ");
        if (offset == VGA_CODE || offset == OFFSET_CODE) begin
          repeat (2) hclk_tick();
          if (afe_vga_code !== shadow[reg_index(VGA_CODE)][7:0] || afe_offset_code !== shadow[reg_index(OFFSET_CODE)][5:0])
            fail($sformatf("codes %0d and %0d on the ports after a host write of %h to %s", afe_vga_code,
                           $signed(afe_offset_code), patterns[p], reg_name(offset)));
        end
      end
      write_shadowed(offset, reg_reset(offset, taps), "register access: ");
      check_registers($sformatf("after writes to %s: ", reg_name(offset)));
    end

    foreach (phases[p]) begin
      write_shadowed(PHASE, phases[p], "PHASE clamp: ");
      read_check(PHASE, phase_clamp(phases[p]), $sformatf("PHASE clamp of %h: ", phases[p]));
    end
    write_shadowed(PHASE, 32'h0);
  endtask

  task automatic test_map_errors();
    logic [15:0] unlisted [0:17] = '{16'h0038, 16'h003C, 16'h0040, 16'h0080, 16'h00FC, 16'h0100 + 16'(4 * MAX_TAPS),
                                     16'h0200, 16'h0800, 16'h0FFC, 16'h1000, 16'h1004, 16'h1800, 16'h1FFC,
                                     16'h4000, 16'h4004, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unlisted[i]) begin
      access_error(1'b1, unlisted[i], 32'hFFFF_FFFF, WORD, "unlisted offset: ");
      access_error(1'b0, unlisted[i], '0, WORD, "unlisted offset: ");
    end
    for (int t = taps; t < MAX_TAPS; t++) begin
      access_error(1'b1, FIR_COEF + 16'(4 * t), 32'h155, WORD, "unlisted FIR_COEF offset: ");
      access_error(1'b0, FIR_COEF + 16'(4 * t), '0, WORD, "unlisted FIR_COEF offset: ");
    end

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      access_error(1'b1, TARGET, 32'h0007_7000, 3'(size), "size: ");
      access_error(1'b0, TARGET, '0, 3'(size), "size: ");
      access_error(1'b1, table_addr(1, 2, 3, 0), 32'hDEAD_BEEF, 3'(size), "size: ");
    end
    for (int offset = 1; offset < 4; offset++) begin
      access_error(1'b1, TARGET + 16'(offset), 32'h0007_7000, WORD, "unaligned: ");
      access_error(1'b0, TARGET + 16'(offset), '0, WORD, "unaligned: ");
      access_error(1'b1, table_addr(1, 2, 3, 0) + 16'(offset), 32'hDEAD_BEEF, WORD, "unaligned: ");
    end
    check_registers("after ERROR transfers: ");
  endtask

  task automatic test_bus_cycles();
    // IDLE and BUSY with hsel high; the monitor wants zero-wait OKAY
    hclk_align();
    hsel = 1'b1;
    haddr = TARGET;
    hwrite = 1'b1;
    htrans = IDLE;
    repeat (3) hclk_tick();
    htrans = BUSY;
    repeat (3) hclk_tick();
    hwdata = 32'hFFFF_FFFF;
    htrans = IDLE;
    hclk_tick();
    bus_idle();

    // A NONSEQ write with hsel low, and one that another slave holds with hready low
    hsel = 1'b0;
    haddr = TARGET;
    hwrite = 1'b1;
    htrans = NONSEQ;
    hclk_tick();
    hwdata = 32'h0007_7777;
    hsel = 1'b1;
    hready_forced = 1'b1;
    hready_force_value = 1'b0;
    repeat (3) hclk_tick();
    hsel = 1'b0;
    hready_force_value = 1'b1;
    hclk_tick();
    hready_forced = 1'b0;
    bus_idle();
    hclk_tick();
    check_registers("after transfers that were not taken: ", 1'b0);

    // Back to back: a write, then a read of the same register in the next address phase
    for (int i = 0; i < 4; i++) begin
      beat_write[i] = i % 2 == 0;
      beat_addr[i] = i < 2 ? BIN_TH1 : TABLE_MU;
      beat_wdata[i] = i < 2 ? 32'h0000_0ABC : 32'h0000_0033;
      beat_trans[i] = NONSEQ;
      beat_busy[i] = 1'b0;
    end
    ahb_pipeline(4, SINGLE);
    for (int i = 0; i < 4; i++)
      if (beat_resp[i] != RESP_OKAY)
        fail($sformatf("back-to-back beat %0d ended %s", i, resp_name(beat_resp[i])));
    if (beat_rdata[1] !== 32'h0000_0ABC || beat_rdata[3] !== 32'h0000_0033)
      fail($sformatf("read right after a write returned %h and %h, expected 00000abc and 00000033",
                     beat_rdata[1], beat_rdata[3]));
    shadow[reg_index(BIN_TH1)] = 32'h0000_0ABC;
    shadow[reg_index(TABLE_MU)] = 32'h0000_0033;

    // An ERROR beat followed at once by a valid one
    beat_write[0] = 1'b1;
    beat_addr[0] = 16'h1000;
    beat_wdata[0] = 32'h1;
    beat_trans[0] = NONSEQ;
    beat_busy[0] = 1'b0;
    beat_write[1] = 1'b1;
    beat_addr[1] = BIN_TH2;
    beat_wdata[1] = 32'h0000_0321;
    beat_trans[1] = NONSEQ;
    beat_busy[1] = 1'b0;
    ahb_pipeline(2, SINGLE);
    if (beat_resp[0] != RESP_ERROR || beat_resp[1] != RESP_OKAY)
      fail($sformatf("ERROR beat then valid beat ended %s and %s", resp_name(beat_resp[0]), resp_name(beat_resp[1])));
    shadow[reg_index(BIN_TH2)] = 32'h0000_0321;
    check_registers("after back-to-back transfers: ", 1'b0);
  endtask

  task automatic test_bursts();
    // INCR4 writes to the first four coefficients with a BUSY cycle, then an INCR4 read
    for (int i = 0; i < 4; i++) begin
      beat_write[i] = 1'b1;
      beat_addr[i] = FIR_COEF + 16'(4 * i);
      beat_wdata[i] = 32'h0000_0100 + 32'(37 * i + 5);
      beat_trans[i] = i == 0 ? NONSEQ : SEQ;
      beat_busy[i] = i == 2;
    end
    ahb_pipeline(4, INCR4);
    for (int i = 0; i < 4; i++) begin
      if (beat_resp[i] != RESP_OKAY)
        fail($sformatf("INCR4 write beat %0d ended %s", i, resp_name(beat_resp[i])));
      shadow[PLAIN_REGS + i] = beat_wdata[i] & 32'h3FF;
    end
    for (int i = 0; i < 4; i++) begin
      beat_write[i] = 1'b0;
      beat_busy[i] = i == 1;
    end
    ahb_pipeline(4, INCR4);
    for (int i = 0; i < 4; i++)
      if (beat_resp[i] != RESP_OKAY || beat_rdata[i] !== shadow[PLAIN_REGS + i])
        fail($sformatf("INCR4 read beat %0d ended %s with %h, expected OKAY with %h", i, resp_name(beat_resp[i]),
                       beat_rdata[i], shadow[PLAIN_REGS + i]));

    // INCR read of the whole register block
    for (int i = 0; i < PLAIN_REGS; i++) begin
      beat_write[i] = 1'b0;
      beat_addr[i] = reg_offset(i);
      beat_trans[i] = i == 0 ? NONSEQ : SEQ;
      beat_busy[i] = 1'b0;
    end
    ahb_pipeline(PLAIN_REGS, INCR);
    for (int i = 0; i < PLAIN_REGS; i++)
      if (beat_resp[i] != RESP_OKAY || beat_rdata[i] !== shadow[i])
        fail($sformatf("INCR read of %s ended %s with %h, expected OKAY with %h", reg_name(reg_offset(i)),
                       resp_name(beat_resp[i]), beat_rdata[i], shadow[i]));

    for (int i = 0; i < 4; i++)
      write_shadowed(FIR_COEF + 16'(4 * i), reg_reset(FIR_COEF + 16'(4 * i), taps));
    check_registers("after bursts: ");
  endtask

  task automatic test_table_access();
    int entries [0:7] = '{0, 1, 2, 4, 8, 16, 32, 63};

    // Every table, entries one address bit apart, both halves
    for (int table_index = 0; table_index < 16; table_index++)
      foreach (entries[e])
        for (int half = 0; half < 2; half++)
          table_write(table_index / 4, table_index % 4, entries[e], half,
                      table_pattern(table_index / 4, table_index % 4, entries[e], half, 1));
    for (int table_index = 0; table_index < 16; table_index++)
      foreach (entries[e])
        for (int half = 0; half < 2; half++)
          table_check(table_index / 4, table_index % 4, entries[e], half, "table read-back: ");

    // A half write leaves the other half
    for (int table_index = 0; table_index < 16; table_index += 5) begin
      table_write(table_index / 4, table_index % 4, 8, 0, ~table_shadow[table_word(table_index / 4, table_index % 4, 8, 0)]);
      table_check(table_index / 4, table_index % 4, 8, 1, "other half after a half write: ");
      table_check(table_index / 4, table_index % 4, 8, 0, "written half: ");
      table_write(table_index / 4, table_index % 4, 16, 1, 32'hFFFF_0000);
      table_check(table_index / 4, table_index % 4, 16, 0, "other half after a half write: ");
      table_check(table_index / 4, table_index % 4, 16, 1, "written half: ");
    end

    // Other sizes and unaligned addresses leave the tables alone
    access_error(1'b1, table_addr(1, 2, 4, 1), 32'hDEAD_BEEF, 3'd0, "table, byte write: ");
    access_error(1'b1, table_addr(1, 2, 4, 1), 32'hDEAD_BEEF, 3'd3, "table, double-word write: ");
    access_error(1'b1, table_addr(1, 2, 4, 1) + 16'd2, 32'hDEAD_BEEF, WORD, "table, unaligned write: ");
    access_error(1'b0, table_addr(1, 2, 4, 1) + 16'd1, '0, WORD, "table, unaligned read: ");
    table_check(1, 2, 4, 1, "after ERROR writes to the entry: ");
    table_check(1, 2, 4, 0, "after ERROR writes to the entry: ");

    // With table_en at 1 a table access ends with ERROR and changes nothing
    write_shadowed(CTRL, TABLE_EN);
    for (int table_index = 0; table_index < 16; table_index += 3) begin
      access_error(1'b1, table_addr(table_index / 4, table_index % 4, 63, 0), 32'h0BAD_F00D, WORD, "table_en at 1: ");
      access_error(1'b1, table_addr(table_index / 4, table_index % 4, 63, 1), 32'h0BAD_F00D, WORD, "table_en at 1: ");
      access_error(1'b0, table_addr(table_index / 4, table_index % 4, 63, 1), '0, WORD, "table_en at 1: ");
    end
    write_shadowed(CTRL, 32'h0);
    for (int table_index = 0; table_index < 16; table_index++)
      for (int half = 0; half < 2; half++)
        table_check(table_index / 4, table_index % 4, 63, half, "after ERROR table transfers: ");
  endtask

  // A constant block gives the same window (entry 63) and bin 3 in every table, every cycle.
  // With the FIR and the loops frozen, y_lin is 320, an owning slot j sees every update
  // of slots j-3 and older, so y = 320 + (1600 - 16 max(0, j-2)) / 16, and each update
  // is -16 while y stays above d = 256.
  localparam logic [31:0] FROZEN = FIR_FREEZE | TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE;

  task automatic test_ownership();
    int stream_length = 200;
    int settle = 12;
    int owned_first = -1;
    int owned = 0;
    logic [31:0] during;
    logic [31:0] data;

    reset_all();
    for (int table_index = 0; table_index < 16; table_index++) begin
      table_write(table_index / 4, table_index % 4, 63, 1, {16'd1600, 16'h1234});
      table_write(table_index / 4, table_index % 4, 63, 0, 32'h0BEE_F00D);
      table_write(table_index / 4, table_index % 4, 62, 1, 32'h0000_0640);
    end
    write_shadowed(TABLE_MU, 32'd16);
    write_shadowed(CTRL, FROZEN);

    constant_count = stream_length;
    blocks_mode = BLOCKS_CONSTANT;
    repeat (10) hclk_tick();
    write_shadowed(CTRL, FROZEN | TABLE_EN, "ownership: ");
    write_shadowed(CTRL, FROZEN, "ownership: ");
    read_okay(table_addr(0, 0, 63, 1), during, "ownership, right after table_en fell: ");
    wait_blocks();

    // Outputs: no correction, then a contiguous run of owning slots, then no correction
    for (int k = settle; k < record_count; k++) begin
      logic [39:0] samples = record_word[k][53:14];
      int value = $signed(samples[9:0]);
      bit lanes_equal = samples[19:10] == samples[9:0] && samples[29:20] == samples[9:0] && samples[39:30] == samples[9:0];
      if (!lanes_equal || record_word[k][57:54] != 4'b1111) begin
        fail($sformatf("ownership: output %0d has lanes %h and bits %b, expected four equal lanes and 1111", k,
                       samples, record_word[k][57:54]));
        continue;
      end
      if (value != 320 && owned_first < 0)
        owned_first = k;
      if (owned_first >= 0 && value != 320) begin
        int j = k - owned_first;
        int expected = 420 - (j > 2 ? j - 2 : 0);
        if (owned_first + owned != k)
          fail($sformatf("ownership: output %0d carries a correction after uncorrected outputs", k));
        else if (value != expected)
          fail($sformatf("ownership: owning slot %0d (output %0d) gives %0d, expected %0d", j, k, value, expected));
        owned++;
      end
    end
    $display("ownership: %0d owning slots of %0d outputs", owned, record_count);
    if (owned == 0 || owned > 70)
      fail($sformatf("ownership: %0d owning slots, the test needs 1 to 70", owned));

    // Every table took exactly one -16 step per owning slot, in bin 3 only
    data = {16'(1600 - 16 * owned), 16'h1234};
    if (during !== data)
      fail($sformatf("ownership: read right after table_en fell returned %h, after the drain %h is expected", during, data));
    for (int table_index = 0; table_index < 16; table_index++) begin
      table_shadow[table_word(table_index / 4, table_index % 4, 63, 1)] = data;
      table_check(table_index / 4, table_index % 4, 63, 1, "ownership, updated entry: ");
      table_check(table_index / 4, table_index % 4, 63, 0, "ownership, other half: ");
      table_check(table_index / 4, table_index % 4, 62, 1, "ownership, other entry: ");
    end
  endtask

  task automatic test_ahb();
    test_registers_reset();
    test_register_access();
    test_map_errors();
    test_bus_cycles();
    test_bursts();
    test_table_access();
    test_ownership();
  endtask

  // Test: accumulator limits
  // A constant block of +31 gives u = 124 in every lane, and with tap 0 alone set, y_lin
  // depends on w[0] only. The error then keeps its sign in every slot, so each loop
  // that is not frozen pushes its accumulator against one limit for the whole stream.
  task automatic steady_blocks(input int count, input bit check_samples, input logic [9:0] sample,
                               input logic [3:0] bits, input logic [7:0] vga, input logic [5:0] offset,
                               input string what);
    int outputs = 0;
    clk_align();
    for (int i = 0; i < count + 2 * FORWARD_LATENCY; i++) begin
      afe_valid = i < count;
      afe_sample = {4{6'd31}};
      clk_tick();
      if (det_valid) begin
        outputs++;
        if (check_samples && (det_sample !== {4{sample}} || det_bit !== bits))
          fail($sformatf("%sdet_sample %h det_bit %b, expected %0d in every lane and %b", what, det_sample, det_bit,
                         $signed(sample), bits));
      end
      if (afe_vga_code !== vga || afe_offset_code !== offset)
        fail($sformatf("%scodes %0d and %0d, expected %0d and %0d", what, afe_vga_code, $signed(afe_offset_code),
                       vga, $signed(offset)));
    end
    afe_valid = 1'b0;
    if (outputs != count)
      fail($sformatf("%s%0d outputs for %0d blocks", what, outputs, count));
  endtask

  task automatic test_saturation();
    find_taps();
    shadow_reset();
    write_shadowed(CTRL, FROZEN);
    write_shadowed(FIR_COEF + 16'h8, 32'h0);
    write_shadowed(FIR_MASK, 32'h1);
    write_shadowed(FIR_MU, 32'h0);
    write_shadowed(GAIN_MU, 32'hFFFF);

    // Upper limits: w[0] = 511 gives y_lin = 990 below d = 1020 (A = 255)
    write_shadowed(TARGET, 32'h121FF);
    write_shadowed(FIR_COEF, 32'h1FF);
    write_shadowed(VGA_CODE, 32'hFF);
    write_shadowed(OFFSET_CODE, 32'h1F);
    steady_blocks(8, 1'b0, '0, '0, 8'd255, 6'd31, "upper limits, frozen: ");
    write_shadowed(CTRL, TIMING_FREEZE);
    steady_blocks(40, 1'b1, 10'd511, 4'b1111, 8'd255, 6'd31, "upper limits: ");
    read_check(FIR_COEF, 32'h1FF, "upper limits: ");
    read_check(VGA_CODE, 32'hFF, "upper limits: ");
    read_check(OFFSET_CODE, 32'h1F, "upper limits: ");

    // FIR lower limit: w[0] = -512 gives y_lin = -992 above d = -1020
    write_shadowed(CTRL, FROZEN);
    write_shadowed(FIR_COEF, 32'h200);
    steady_blocks(8, 1'b0, '0, '0, 8'd255, 6'd31, "FIR lower limit, frozen: ");
    write_shadowed(CTRL, TIMING_FREEZE | VGA_FREEZE | OFFSET_FREEZE);
    steady_blocks(40, 1'b1, 10'h200, 4'b0000, 8'd255, 6'd31, "FIR lower limit: ");
    read_check(FIR_COEF, 32'h200, "FIR lower limit: ");

    // Code lower limits: y_lin = 990 above d = 256 (A = 64)
    write_shadowed(CTRL, FROZEN);
    write_shadowed(TARGET, 32'h12140);
    write_shadowed(FIR_COEF, 32'h1FF);
    write_shadowed(VGA_CODE, 32'h0);
    write_shadowed(OFFSET_CODE, 32'h20);
    steady_blocks(8, 1'b0, '0, '0, 8'd0, 6'h20, "code lower limits, frozen: ");
    write_shadowed(CTRL, FIR_FREEZE | TIMING_FREEZE);
    steady_blocks(40, 1'b1, 10'd511, 4'b1111, 8'd0, 6'h20, "code lower limits: ");
    check_registers("after the limits: ");
  endtask

  // Test: resets of the core domain
  task automatic boot_reference();
    test_registers_reset();
    make_s();
    clk_align();
    repeat (20) clk_tick();
    drive_s();
    keep_as_reference();
  endtask

  // rst_n while blocks stream in; junk blocks go on through the reset and S starts at the third edge
  task automatic core_reset_in_traffic(input logic [31:0] seed);
    logic [31:0] state = seed;
    logic [13:0] codes_before;
    int code_steps = 0;
    clk_align();
    repeat (60) begin
      state = shuffle(state);
      afe_valid = 1'b1;
      afe_sample = state[23:0];
      codes_before = {afe_vga_code, afe_offset_code};
      clk_tick();
      if ({afe_vga_code, afe_offset_code} != codes_before)
        code_steps++;
    end

    // The gain and offset loops must be stepping when the reset comes
    if (code_steps < 10)
      fail($sformatf("bench: the codes changed in only %0d of the 60 cycles before rst_n", code_steps));
    #(0.1 * clk_period);
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN) begin
      state = shuffle(state);
      afe_sample = state[23:0];
      clk_tick();
    end
    #(0.1 * clk_period);
    rst_n = 1'b1;
    #(0.1 * clk_period);
    repeat (2) begin
      state = shuffle(state);
      afe_sample = state[23:0];
      clk_tick();
    end
    if (core_since_rise != 2)
      fail($sformatf("bench alignment: S starts %0d edges after rst_n rose", core_since_rise + 1));
    record_start(clk_edge + 1);
    for (int i = 0; i < S_LENGTH; i++) begin
      afe_sample = s_block[i];
      clk_tick();
    end
    afe_valid = 1'b0;
    repeat (2 * FORWARD_LATENCY) clk_tick();
    record_on = 1'b0;
    compare_with_reference("S from the third clk edge after rst_n, after junk blocks through the reset");
    repeat (3) hclk_tick();
    shadow_reset();
  endtask

  // The whole reset with afe_valid low, after the loops and codes have moved
  task automatic core_reset_without_blocks();
    resp_t resp;
    logic [31:0] data;
    write_shadowed(PHASE, 32'h28);
    write_shadowed(VGA_CODE, 32'd200);
    write_shadowed(OFFSET_CODE, 32'h2C);
    write_shadowed(TL_GAIN, 32'h0505);
    traffic_stop = 1'b0;
    traffic_seed = 32'h0BAD_CAFE;
    blocks_mode = BLOCKS_RANDOM;
    repeat (300) clk_tick();
    traffic_stop = 1'b1;
    wait_blocks();
    repeat (20) clk_tick();

    // Transfers while the core is in reset end with ERROR
    start_core_reset(CORE_RESET_MIN);
    @(negedge rst_n);
    repeat (2) hclk_tick();
    ahb_transfer(1'b1, TABLE_MU, 32'h77, WORD, data, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("write during rst_n ended %s, expected ERROR", resp_name(resp)));
    ahb_transfer(1'b0, TARGET, '0, WORD, data, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("read during rst_n ended %s, expected ERROR", resp_name(resp)));
    wait_resets();
    repeat (30) clk_tick();
    shadow_reset();
    if (afe_vga_code !== 8'd128 || afe_offset_code !== 6'd0)
      fail($sformatf("codes %0d and %0d after a reset with afe_valid low, expected 128 and 0", afe_vga_code,
                     $signed(afe_offset_code)));
    check_registers("after a reset with afe_valid low: ");
    drive_s();
    compare_with_reference("S after a reset with afe_valid low throughout");
  endtask

  // The first transfer performed after rst_n is the one sampled at the third hclk edge
  task automatic first_access_after_core_reset(input bit with_fabric);
    for (int k = 1; k <= 3; k++) begin
      logic [31:0] unused;
      resp_t resp;
      logic [31:0] value = 32'h40 + 32'(k);
      if (with_fabric)
        both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
      else
        core_reset(CORE_RESET_MIN);
      // The address goes out at once for k = 1, since the next hclk edge is the first after the rise
      #(0.05);
      hclk_aligned_at = $realtime;
      while (fabric_since_rise < k - 1)
        hclk_tick();
      ahb_transfer(1'b1, TABLE_MU, value, WORD, unused, resp);
      if (k < 3 && resp != RESP_ERROR)
        fail($sformatf("write sampled at hclk edge %0d after rst_n rose ended %s, expected ERROR", k, resp_name(resp)));
      if (k == 3 && resp != RESP_OKAY)
        fail($sformatf("write sampled at hclk edge %0d after rst_n rose ended %s, expected OKAY", k, resp_name(resp)));
      read_check(TABLE_MU, k == 3 ? value : 32'h4, $sformatf("after a write at hclk edge %0d after rst_n: ", k));
    end
    shadow_reset();
  endtask

  // The reset lands in each clk cycle of a register write or a table write
  task automatic sweep_core_reset(input bit table_target, input bit with_fabric);
    logic [15:0] addr = table_target ? table_addr(2, 1, 37, 1) : TARGET;
    int word = table_word(2, 1, 37, 1);
    int span;
    resp_t resp;
    string what;
    string outcomes;

    if (table_target)
      table_preload_around(2, 1, 37, 7);
    write_okay(addr, 32'h0005_5555);
    span = int'((transfer_ended_at - address_taken_at) / clk_period) + 3;
    if (table_target)
      table_shadow[word] = 32'h0005_5555;
    else
      write_shadowed(TARGET, 32'h12140);

    outcomes = "";
    for (int d = -3; d <= span; d++) begin
      logic [31:0] new_value = 32'h0003_0000 + 32'((d + 8) * 32'h111);
      what = $sformatf("%s at %0d clk cycles into a %s write: ", with_fabric ? "both resets" : "rst_n", d,
                       table_target ? "table" : "register");
      address_flag = 1'b0;
      start_side_write(addr, new_value);
      wait (address_flag);
      #(address_presented_at + HCLK_PERIOD - HCLK_DRIVE + d * clk_period + 0.3 - $realtime);
      rst_n = 1'b0;

      // hresetn follows just after the next hclk edge
      if (with_fabric)
        start_fabric_reset(FABRIC_RESET_MIN);
      repeat (CORE_RESET_MIN) @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b1;
      wait_resets();
      wait (!side_write_go);
      resp = side_write_resp;
      if (resp == RESP_HUNG)
        fail({what, "the transfer hangs"});
      outcomes = {outcomes, resp_letter(resp)};
      repeat (4) hclk_tick();
      shadow_reset();
      if (table_target) begin
        if (resp == RESP_OKAY)
          table_shadow[word] = new_value;
        else begin
          table_other[word] = new_value;
          table_either[word] = 1'b1;
        end
        table_check_around(2, 1, 37, what);
        read_check(CTRL, 32'h0, what);
      end else
        check_registers(what);
    end
    $display("%s during a %s write, start from -3 to +%0d clk cycles after its address edge: %s",
             with_fabric ? "both resets" : "rst_n alone", table_target ? "table" : "reg", span, outcomes);
  endtask

  // Random traffic, then one reset at the minimum length at a random moment
  task automatic reset_from_random_state(input logic [31:0] seed, input bit core, input bit fabric);
    int delay = 200 + int'(seed[7:0]) * 3;
    string what = $sformatf("%s at minimum length from random traffic (seed %h): ",
                            core && fabric ? "both resets" : core ? "rst_n" : "hresetn", seed);
    for (int i = 0; i < PLAIN_REGS + MAX_TAPS; i++)
      shadow_either[i] = 1'b0;
    write_shadowed(CTRL, TABLE_EN);
    traffic_stop = 1'b0;
    traffic_seed = seed;
    blocks_mode = BLOCKS_RANDOM;
    random_writes_go = 1'b1;
    repeat (delay) @(posedge clk);

    // Blocks and writes stop as a core reset starts, so that S after it starts from the reset state
    if (core)
      traffic_stop = 1'b1;
    else
      bus_hold = 1'b1;
    if (core && fabric)
      both_resets(CORE_RESET_MIN, FABRIC_RESET_MIN);
    else if (core)
      core_reset(CORE_RESET_MIN);
    else
      fabric_reset(FABRIC_RESET_MIN);
    if (!core) begin
      // The first transfer after hresetn is performed
      logic [31:0] unused;
      resp_t resp;
      ahb_transfer(1'b1, BIN_TH1, 32'h0000_0777, WORD, unused, resp);
      if (resp != RESP_OKAY)
        fail({what, $sformatf("the write in the first cycle after hresetn ended %s", resp_name(resp))});
      shadow[reg_index(BIN_TH1)] = 32'h777;
      shadow_either[reg_index(BIN_TH1)] = 1'b0;
      bus_hold = 1'b0;
      repeat (100) @(posedge clk);
    end
    traffic_stop = 1'b1;
    wait_blocks();
    wait (!random_writes_go);
    repeat (2 * FORWARD_LATENCY) clk_tick();
    repeat (4) hclk_tick();
    if (core) begin
      shadow_reset();
      check_registers(what);
      drive_s();
      compare_with_reference({what, "S after the following reset"});
    end else begin
      check_registers(what, 1'b0);
    end
  endtask

  task automatic test_resets_core();
    logic [31:0] data;
    boot_reference();

    // Tables keep their contents through rst_n
    for (int table_index = 0; table_index < 16; table_index++)
      for (int entry = 0; entry < 64; entry += 21)
        for (int half = 0; half < 2; half++)
          table_write(table_index / 4, table_index % 4, entry, half, table_pattern(table_index / 4, table_index % 4, entry, half, 3));
    write_shadowed(TARGET, 32'h0007_3050);
    write_shadowed(BIN_TH0, 32'h0000_0123);
    write_shadowed(GAIN_MU, 32'h0000_6060);
    write_shadowed(CTRL, FIR_FREEZE | TIMING_FREEZE);

    core_reset_in_traffic(32'hC0DE_0001);
    check_registers("after rst_n in traffic: ", 1'b0);
    for (int table_index = 0; table_index < 16; table_index++)
      for (int entry = 0; entry < 64; entry += 21)
        for (int half = 0; half < 2; half++)
          table_check(table_index / 4, table_index % 4, entry, half, "tables kept through rst_n: ");

    core_reset_without_blocks();
    first_access_after_core_reset(1'b0);
    sweep_core_reset(1'b0, 1'b0);
    sweep_core_reset(1'b1, 1'b0);
    reset_from_random_state(32'h0000_1357, 1'b1, 1'b0);
    reset_from_random_state(32'h0000_2468, 1'b1, 1'b0);
  endtask

  // Test: fabric reset alone and both resets
  task automatic fabric_reset_in_traffic();
    core_reset(CORE_RESET_MIN);
    repeat (4) hclk_tick();
    blocks_mode = BLOCKS_S;
    repeat (50) @(posedge clk);
    fabric_reset(FABRIC_RESET_MIN);
    repeat (60) @(posedge clk);
    fabric_reset(5);
    wait_blocks();
    compare_with_reference("S with hresetn pulsed while it streams");
    shadow_reset();
  endtask

  // hresetn lands in each hclk cycle of a write; the next transfer comes in the first cycle after it
  task automatic sweep_fabric_reset(input bit table_target);
    logic [15:0] addr = table_target ? table_addr(1, 3, 26, 0) : TARGET;
    int word = table_word(1, 3, 26, 0);
    int index = reg_index(TARGET);
    int span;
    logic [31:0] unused;
    resp_t resp;
    string outcomes = "";

    if (table_target)
      table_preload_around(1, 3, 26, 11);
    write_okay(addr, 32'h0006_6666);
    span = int'((transfer_ended_at - address_taken_at) / HCLK_PERIOD) + 2;
    if (table_target)
      table_shadow[word] = 32'h0006_6666;
    else
      shadow[index] = reg_written(TARGET, 0, 32'h0006_6666, taps);

    for (int h = 0; h <= span; h++) begin
      logic [31:0] new_value = 32'h0001_0000 + 32'(h * 32'h1111);
      logic [31:0] follow = 32'h0000_0100 + 32'(h);
      resp_t follow_resp;
      string what = $sformatf("hresetn %0d hclk cycles into a %s write: ", h, table_target ? "table" : "register");
      address_flag = 1'b0;
      start_side_write(addr, new_value);
      wait (address_flag);
      repeat (h) @(posedge hclk);
      #(HCLK_DRIVE);
      hresetn = 1'b0;
      repeat (FABRIC_RESET_MIN) @(posedge hclk);
      #(HCLK_DRIVE);
      hresetn = 1'b1;
      wait (!side_write_go);
      resp = side_write_resp;
      outcomes = {outcomes, resp_letter(resp)};

      // The transfer in the first cycle with hresetn high is performed
      hclk_aligned_at = $realtime;
      ahb_transfer(1'b1, BIN_TH1, follow, WORD, unused, follow_resp);
      if (follow_resp != RESP_OKAY)
        fail({what, $sformatf("the write in the first cycle after hresetn ended %s", resp_name(follow_resp))});
      shadow[reg_index(BIN_TH1)] = follow;
      if (table_target) begin
        if (resp == RESP_OKAY)
          table_shadow[word] = new_value;
        else if (resp != RESP_ERROR) begin
          table_other[word] = new_value;
          table_either[word] = 1'b1;
        end else
          fail({what, "the table write ended ERROR"});
        table_check_around(1, 3, 26, what);
        check_registers(what, 1'b0);
      end else begin
        if (resp == RESP_OKAY)
          shadow[index] = reg_written(TARGET, 0, new_value, taps);
        else begin
          shadow_other[index] = reg_written(TARGET, 0, new_value, taps);
          shadow_either[index] = 1'b1;
        end
        check_registers(what, 1'b0);
      end
    end
    $display("hresetn alone during a %s write, start from 0 to %0d hclk cycles after its address phase: %s",
             table_target ? "table" : "reg", span, outcomes);
  endtask

  // In test mode rst_n bypasses both synchronizers, so the flops reset at the first clk edge
  task automatic core_reset_in_test_mode();
    logic [31:0] state = 32'h7E57_0001;
    write_shadowed(VGA_CODE, 32'd77);
    write_shadowed(OFFSET_CODE, 32'h15);
    clk_align();
    repeat (30) begin
      state = shuffle(state);
      afe_valid = 1'b1;
      afe_sample = state[23:0];
      clk_tick();
    end
    #(0.1 * clk_period);
    test_mode = 1'b1;
    rst_n = 1'b0;
    for (int k = 1; k <= CORE_RESET_MIN; k++) begin
      state = shuffle(state);
      afe_sample = state[23:0];
      clk_tick();
      if (k <= 2 && (det_valid !== 1'b0 || det_sample !== '0 || det_bit !== '0 || afe_vga_code !== 8'd128 ||
                     afe_offset_code !== 6'd0))
        fail($sformatf("test mode: det_valid %b det_sample %h det_bit %b codes %0d and %0d at clk edge %0d after rst_n fell",
                       det_valid, det_sample, det_bit, afe_vga_code, $signed(afe_offset_code), k));

      // Both synchronizers hold the reset by now, so test mode can end without a release
      if (k == 12)
        test_mode = 1'b0;
    end
    #(0.1 * clk_period);
    rst_n = 1'b1;
    afe_valid = 1'b0;
    repeat (2 * FORWARD_LATENCY) clk_tick();
    repeat (4) hclk_tick();
    shadow_reset();
    check_registers("after rst_n in test mode: ");
    drive_s();
    compare_with_reference("S after rst_n in test mode");
  endtask

  task automatic test_resets_fabric();
    fabric_reset_in_traffic();
    sweep_fabric_reset(1'b0);
    sweep_fabric_reset(1'b1);
    reset_from_random_state(32'h0000_3579, 1'b0, 1'b1);
    first_access_after_core_reset(1'b1);
    sweep_core_reset(1'b0, 1'b1);
    sweep_core_reset(1'b1, 1'b1);
    reset_from_random_state(32'h0000_4680, 1'b1, 1'b1);
    core_reset_in_test_mode();
  endtask

  // Watchdog, in ns of simulated time
  initial begin
    real limit = 2.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish_run();
  end

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    shadow_reset();
    foreach (table_known[i]) begin
      table_known[i] = 1'b0;
      table_either[i] = 1'b0;
      table_shadow[i] = '0;
      table_other[i] = '0;
    end

    // Power-up reset; outputs are judged once it has acted
    start_core_reset(40);
    start_fabric_reset(4);
    repeat (8) @(posedge clk);
    checks_on = 1'b1;
    wait_resets();
    repeat (4) hclk_tick();

    case (test_name)
      "latency":        test_latency();
      "ahb":            test_ahb();
      "saturation":     test_saturation();
      "resets": begin
        test_resets_core();
        test_resets_fabric();
      end
      default:          test_cases(test_name);
    endcase
    finish_run();
  end

endmodule
