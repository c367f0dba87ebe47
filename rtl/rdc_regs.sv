// Register file and table host access on clk, the core end of the AHB crossing.
//
// Once the synchronized req is seen we copy the holding registers, and nothing
// here reads them again. The access is decoded and done on the next edge, or
// waits for table_busy to fall and then sends one host pulse to the tables. The
// response is registered before ack rises, and ack falls once req is seen low.
module rdc_regs
  import rdc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       req,
  input  logic [15:0]                hold_addr,
  input  logic [31:0]                hold_wdata,
  input  logic                       hold_write,
  output logic                       ack,
  output logic                       ack_err,
  output logic [31:0]                ack_rdata,
  output logic                       table_en,
  output logic                       fir_freeze,
  output logic                       table_freeze,
  output logic                       timing_freeze,
  output logic                       vga_freeze,
  output logic                       offset_freeze,
  output logic [7:0]                 target_a,
  output logic signed [2:0]          target_g0,
  output logic signed [2:0]          target_g1,
  output logic signed [2:0]          target_g2,
  output logic signed [11:0]         bin_th0,
  output logic signed [11:0]         bin_th1,
  output logic signed [11:0]         bin_th2,
  output logic [7:0]                 table_mu,
  output logic [2:0]                 fir_mu,
  output logic [FIR_TAPS-1:0]        fir_mask,
  output logic [7:0]                 tl_kp,
  output logic [7:0]                 tl_ki,
  output logic [7:0]                 vga_mu,
  output logic [7:0]                 off_mu,
  output logic                       phase_write,
  output logic signed [7:0]          phase_value,
  output logic                       vga_write,
  output logic [7:0]                 vga_value,
  output logic                       offset_write,
  output logic signed [5:0]          offset_value,
  output logic [FIR_TAPS-1:0]        coef_write,
  output logic signed [9:0]          coef_value,
  input  logic                       slow_clock_event,
  input  logic                       skip_pending,
  input  logic                       table_busy,
  input  logic signed [7:0]          phase,
  input  logic [7:0]                 vga_code,
  input  logic signed [5:0]          offset_code,
  input  logic [FIR_TAPS-1:0][9:0]   fir_coef,
  output logic                       host_read,
  output logic                       host_write,
  output logic [3:0]                 host_table,
  output logic [5:0]                 host_entry,
  output logic                       host_half,
  output logic [31:0]                host_wdata,
  input  logic [63:0]                host_rdata
);

  // Register words, offset / 4
  localparam logic [5:0] CTRL = 6'd0;
  localparam logic [5:0] STATUS = 6'd1;
  localparam logic [5:0] TARGET = 6'd2;
  localparam logic [5:0] BIN_TH0 = 6'd3;
  localparam logic [5:0] BIN_TH1 = 6'd4;
  localparam logic [5:0] BIN_TH2 = 6'd5;
  localparam logic [5:0] TABLE_MU = 6'd6;
  localparam logic [5:0] FIR_MU = 6'd7;
  localparam logic [5:0] FIR_MASK = 6'd8;
  localparam logic [5:0] TL_GAIN = 6'd9;
  localparam logic [5:0] GAIN_MU = 6'd10;
  localparam logic [5:0] PHASE = 6'd11;
  localparam logic [5:0] VGA_CODE = 6'd12;
  localparam logic [5:0] OFFSET_CODE = 6'd13;

  // Taps 1 and 2 are held from reset
  localparam logic [FIR_TAPS-1:0] FIR_MASK_RESET = ~FIR_TAPS'(6);

  localparam logic signed [7:0] PHASE_LOW = 8'(PHASE_MIN);
  localparam logic signed [7:0] PHASE_HIGH = 8'(PHASE_MAX);

  // ack stays high for at least eight cycles, two hclk periods. A fabric reset
  // can drop req before ack rises, and the slave must still see this ack before
  // it loads the holding registers again.
  localparam int ACK_HOLD = 7;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_WAIT,
    TABLE_PULSE,
    TABLE_DATA,
    RESPOND,
    DONE
  } state_t;

  state_t state;

  logic              req_sync;
  logic              start;
  logic [15:2]       access_addr;
  logic [31:0]       access_wdata;
  logic              access_write;
  logic [5:0]        word;
  logic              register_page;
  logic              coef_page;
  logic              table_page;
  logic              listed;
  logic              register_write;
  logic              coef_write_enable;
  logic [31:0]       read_value;
  logic              slow_clock;
  logic [2:0]        ack_hold;
  logic signed [7:0] phase_written;

  // Request from hclk
  rdc_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  assign start = (state == IDLE) & req_sync;

  // Copy of the holding registers, taken only on a new request
  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= hold_addr[15:2];
      access_wdata <= hold_wdata;
      access_write <= hold_write;
    end
  end

  // Decode
  assign word = access_addr[7:2];
  assign register_page = access_addr[15:8] == 8'h00;
  assign coef_page = access_addr[15:8] == 8'h01;
  assign table_page = access_addr[15:13] == 3'b001;
  assign listed = (register_page & (word <= OFFSET_CODE)) | (coef_page & (word < 6'(FIR_TAPS)));
  assign register_write = (state == DECODE) & access_write & register_page;
  assign coef_write_enable = (state == DECODE) & access_write & coef_page;

  // Control state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ack <= 1'b0;
      ack_hold <= '0;
      host_read <= 1'b0;
      host_write <= 1'b0;
    end else begin
      host_read <= 1'b0;
      host_write <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_page & ~table_en) begin
            state <= TABLE_WAIT;
          end else begin
            state <= RESPOND;
          end
        end
        TABLE_WAIT: begin
          if (!table_busy) begin
            host_read <= ~access_write;
            host_write <= access_write;
            state <= TABLE_PULSE;
          end
        end
        TABLE_PULSE: begin
          if (access_write) begin
            state <= RESPOND;
          end else begin
            state <= TABLE_DATA;
          end
        end
        TABLE_DATA: begin
          state <= RESPOND;
        end
        RESPOND: begin
          ack <= 1'b1;
          ack_hold <= 3'(ACK_HOLD);
          state <= DONE;
        end
        default: begin
          if (ack_hold != 3'd0) begin
            ack_hold <= ack_hold - 3'd1;
          end else if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Table wait never taken
  // An access is decoded at least ten cycles after table_en last fell, and a
  // core reset clears table_en and the update flags together, so table_busy
  // must already be low when the wait state is entered.
  always @(posedge clk) begin
    if (!rst && state == TABLE_WAIT) begin
      table_wait_idle: assert (!table_busy)
        else $error("table access waited for an update in flight");
    end
  end

  // Response
  // Neither register has a reset, so a response that has crossed to hclk
  // stays valid through a core reset.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      ack_err <= ~listed & ~(table_page & ~table_en);
      ack_rdata <= read_value;
    end else if (state == TABLE_DATA) begin
      ack_rdata <= access_addr[2] ? host_rdata[63:32] : host_rdata[31:0];
    end
  end

  // Register read
  always_comb begin
    read_value = '0;
    if (coef_page) begin
      for (int t = 0; t < FIR_TAPS; t++) begin
        if (word == 6'(t)) begin
          read_value[9:0] = fir_coef[t];
        end
      end
    end else begin
      case (word)
        CTRL: read_value[5:0] = {offset_freeze, vga_freeze, timing_freeze, table_freeze, fir_freeze, table_en};
        STATUS: read_value[2:0] = {table_busy, skip_pending, slow_clock};
        TARGET: read_value[18:0] = {target_g2, 1'b0, target_g1, 1'b0, target_g0, target_a};
        BIN_TH0: read_value[11:0] = bin_th0;
        BIN_TH1: read_value[11:0] = bin_th1;
        BIN_TH2: read_value[11:0] = bin_th2;
        TABLE_MU: read_value[7:0] = table_mu;
        FIR_MU: read_value[2:0] = fir_mu;
        FIR_MASK: read_value[FIR_TAPS-1:0] = fir_mask;
        TL_GAIN: read_value[15:0] = {tl_ki, tl_kp};
        GAIN_MU: read_value[15:0] = {off_mu, vga_mu};
        PHASE: read_value[7:0] = phase;
        VGA_CODE: read_value[7:0] = vga_code;
        OFFSET_CODE: read_value[5:0] = offset_code;
        default: read_value = '0;
      endcase
    end
  end

  // Register write
  always_ff @(posedge clk) begin
    if (rst) begin
      table_en <= 1'b0;
      fir_freeze <= 1'b0;
      table_freeze <= 1'b0;
      timing_freeze <= 1'b0;
      vga_freeze <= 1'b0;
      offset_freeze <= 1'b0;
      target_a <= 8'd64;
      target_g0 <= 3'sd1;
      target_g1 <= 3'sd2;
      target_g2 <= 3'sd1;
      bin_th0 <= -12'sd128;
      bin_th1 <= 12'sd0;
      bin_th2 <= 12'sd128;
      table_mu <= 8'd4;
      fir_mu <= 3'd0;
      fir_mask <= FIR_MASK_RESET;
      tl_kp <= 8'd64;
      tl_ki <= 8'd4;
      vga_mu <= 8'd4;
      off_mu <= 8'd4;
    end else if (register_write) begin
      case (word)
        CTRL: begin
          table_en <= access_wdata[0];
          fir_freeze <= access_wdata[1];
          table_freeze <= access_wdata[2];
          timing_freeze <= access_wdata[3];
          vga_freeze <= access_wdata[4];
          offset_freeze <= access_wdata[5];
        end
        TARGET: begin
          target_a <= access_wdata[7:0];
          target_g0 <= access_wdata[10:8];
          target_g1 <= access_wdata[14:12];
          target_g2 <= access_wdata[18:16];
        end
        BIN_TH0: bin_th0 <= access_wdata[11:0];
        BIN_TH1: bin_th1 <= access_wdata[11:0];
        BIN_TH2: bin_th2 <= access_wdata[11:0];
        TABLE_MU: table_mu <= access_wdata[7:0];
        FIR_MU: fir_mu <= access_wdata[2:0];
        FIR_MASK: fir_mask <= access_wdata[FIR_TAPS-1:0];
        TL_GAIN: begin
          tl_kp <= access_wdata[7:0];
          tl_ki <= access_wdata[15:8];
        end
        GAIN_MU: begin
          vga_mu <= access_wdata[7:0];
          off_mu <= access_wdata[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky slow_clock
  // A new event wins over a write of 1 on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      slow_clock <= 1'b0;
    end else if (slow_clock_event) begin
      slow_clock <= 1'b1;
    end else if (register_write & (word == STATUS) & access_wdata[0]) begin
      slow_clock <= 1'b0;
    end
  end

  // Loop overrides, one-cycle pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_write <= 1'b0;
      vga_write <= 1'b0;
      offset_write <= 1'b0;
      coef_write <= '0;
    end else begin
      phase_write <= register_write & (word == PHASE);
      vga_write <= register_write & (word == VGA_CODE);
      offset_write <= register_write & (word == OFFSET_CODE);
      for (int t = 0; t < FIR_TAPS; t++) begin
        coef_write[t] <= coef_write_enable & (word == 6'(t));
      end
    end
  end

  // Override values, held in the access copy until the next request
  assign phase_written = access_wdata[7:0];

  always_comb begin
    if (phase_written < PHASE_LOW) begin
      phase_value = PHASE_LOW;
    end else if (phase_written > PHASE_HIGH) begin
      phase_value = PHASE_HIGH;
    end else begin
      phase_value = phase_written;
    end
  end

  assign vga_value = access_wdata[7:0];
  assign offset_value = access_wdata[5:0];
  assign coef_value = access_wdata[9:0];

  // Table port
  assign host_table = access_addr[12:9];
  assign host_entry = access_addr[8:3];
  assign host_half = access_addr[2];
  assign host_wdata = access_wdata;

endmodule
