// Alewife-RDC read front end
module alewife_rdc
  import rdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        afe_valid,
  input  logic [23:0] afe_sample,
  output logic [7:0]  afe_vga_code,
  output logic [5:0]  afe_offset_code,
  output logic        det_valid,
  output logic [39:0] det_sample,
  output logic [3:0]  det_bit,
  input  logic        hclk,
  input  logic        hresetn,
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
  // Scan ports are connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic core_reset;

  // Host crossing
  logic        req;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        ack;
  logic        ack_err;
  logic [31:0] ack_rdata;

  // Control registers
  logic                      table_en;
  logic                      fir_freeze;
  logic                      table_freeze;
  logic                      timing_freeze;
  logic                      vga_freeze;
  logic                      offset_freeze;
  logic [7:0]                target_a;
  logic signed [2:0]         target_g0;
  logic signed [2:0]         target_g1;
  logic signed [2:0]         target_g2;
  logic signed [11:0]        bin_th0;
  logic signed [11:0]        bin_th1;
  logic signed [11:0]        bin_th2;
  logic [7:0]                table_mu;
  logic [2:0]                fir_mu;
  logic [FIR_TAPS-1:0]       fir_mask;
  logic [7:0]                tl_kp;
  logic [7:0]                tl_ki;
  logic [7:0]                vga_mu;
  logic [7:0]                off_mu;
  logic                      phase_write;
  logic signed [7:0]         phase_value;
  logic                      vga_write;
  logic [7:0]                vga_value;
  logic                      offset_write;
  logic signed [5:0]         offset_value;
  logic [FIR_TAPS-1:0]       coef_write;
  logic signed [9:0]         coef_value;
  logic                      slow_clock_event;
  logic                      skip_pending;
  logic                      table_busy;
  logic signed [7:0]         phase;
  logic [FIR_TAPS-1:0][9:0]  fir_coef;

  // Host table access
  logic              host_read;
  logic              host_write;
  logic [3:0]        host_table;
  logic [5:0]        host_entry;
  logic              host_half;
  logic [31:0]       host_wdata;
  logic [63:0]       host_rdata;
  logic [WORD_W-1:0] table_rdata [TABLES];
  logic [TABLES-1:0] table_busy_bus;

  // Datapath
  logic                            skip_taken;
  logic                            block_take;
  logic [HISTORY*ADC_W-1:0]        samples;
  logic                            interp_valid;
  logic signed [PHASE_W-1:0]       phase_next;
  logic                            phase_load;
  logic signed [U_W-1:0]           u [LANES];
  logic signed [COEF_W-1:0]        coef [FIR_TAPS];
  logic signed [YLIN_W-1:0]        y_lin [LANES];
  logic                            y_valid;
  logic signed [U_W-1:0]           window [WINDOW];
  logic [DEC_W-1:0]                decisions;
  logic signed [S_W-1:0]           s_sum [LANES];
  logic signed [D_W-1:0]           d [LANES];
  logic signed [ELIN_W-1:0]        e_lin [LANES];
  logic signed [YLIN_W-1:0]        y_lin5 [LANES];
  logic [BIN_W-1:0]                bin [LANES];
  logic signed [S_W:0]             s_diff [3];
  logic signed [ELIN_W-1:0]        erase_high;
  logic signed [ELIN_W-1:0]        erase_low;
  logic                            slot_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                lane_det_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [1:0]               error_sign [LANES];
  logic [VGA_CODE_W-1:0]           vga_code;
  logic signed [OFF_CODE_W-1:0]    offset_code;

  rdc_reset_sync u_reset_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (rst)
  );

  rdc_reset_sync u_reset_host (
    .clk         (hclk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst         (core_reset)
  );

  rdc_ahb_slave u_ahb_slave (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_reset (core_reset),
    .test_mode  (test_mode),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .req        (req),
    .hold_addr  (hold_addr),
    .hold_wdata (hold_wdata),
    .hold_write (hold_write),
    .ack        (ack),
    .ack_err    (ack_err),
    .ack_rdata  (ack_rdata)
  );

  rdc_regs u_regs (
    .clk              (clk),
    .rst              (rst),
    .req              (req),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .hold_write       (hold_write),
    .ack              (ack),
    .ack_err          (ack_err),
    .ack_rdata        (ack_rdata),
    .table_en         (table_en),
    .fir_freeze       (fir_freeze),
    .table_freeze     (table_freeze),
    .timing_freeze    (timing_freeze),
    .vga_freeze       (vga_freeze),
    .offset_freeze    (offset_freeze),
    .target_a         (target_a),
    .target_g0        (target_g0),
    .target_g1        (target_g1),
    .target_g2        (target_g2),
    .bin_th0          (bin_th0),
    .bin_th1          (bin_th1),
    .bin_th2          (bin_th2),
    .table_mu         (table_mu),
    .fir_mu           (fir_mu),
    .fir_mask         (fir_mask),
    .tl_kp            (tl_kp),
    .tl_ki            (tl_ki),
    .vga_mu           (vga_mu),
    .off_mu           (off_mu),
    .phase_write      (phase_write),
    .phase_value      (phase_value),
    .vga_write        (vga_write),
    .vga_value        (vga_value),
    .offset_write     (offset_write),
    .offset_value     (offset_value),
    .coef_write       (coef_write),
    .coef_value       (coef_value),
    .slow_clock_event (slow_clock_event),
    .skip_pending     (skip_pending),
    .table_busy       (table_busy),
    .phase            (phase),
    .vga_code         (afe_vga_code),
    .offset_code      (afe_offset_code),
    .fir_coef         (fir_coef),
    .host_read        (host_read),
    .host_write       (host_write),
    .host_table       (host_table),
    .host_entry       (host_entry),
    .host_half        (host_half),
    .host_wdata       (host_wdata),
    .host_rdata       (host_rdata)
  );

  // Table read-back and busy
  assign host_rdata = table_rdata[host_table];
  assign table_busy = |table_busy_bus;

  // Edge 0 and the codes
  rdc_afe_if u_afe_if (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .afe_valid       (afe_valid),
    .afe_sample      (afe_sample),
    .afe_vga_code    (afe_vga_code),
    .afe_offset_code (afe_offset_code),
    .vga_code        (vga_code),
    .offset_code     (offset_code),
    .skip_pending    (skip_pending),
    .skip_taken      (skip_taken),
    .block_take      (block_take),
    .samples         (samples),
    .interp_valid    (interp_valid)
  );

  // Edges c+3 to c+8, FIR, slicer and the loops on e_lin
  rdc_fir u_fir (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .u         (u),
    .u_valid   (interp_valid),
    .coef      (coef),
    .y_lin     (y_lin),
    .y_valid   (y_valid),
    .window    (window)
  );

  rdc_slicer u_slicer (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .y_lin     (y_lin),
    .y_valid   (y_valid),
    .target_a  (target_a),
    .target_g0 (target_g0),
    .target_g1 (target_g1),
    .target_g2 (target_g2),
    .bin_th0   (bin_th0),
    .bin_th1   (bin_th1),
    .bin_th2   (bin_th2),
    .decisions (decisions),
    .s_sum     (s_sum),
    .d         (d),
    .e_lin     (e_lin),
    .y_lin_out   (y_lin5),
    .bin         (bin),
    .s_diff      (s_diff),
    .erase_high  (erase_high),
    .erase_low   (erase_low),
    .valid       (slot_valid)
  );

  rdc_fir_lms u_fir_lms (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .window       (window),
    .window_valid (y_valid),
    .e_lin        (e_lin),
    .e_valid      (slot_valid),
    .erase_high   (erase_high),
    .erase_low    (erase_low),
    .fir_freeze   (fir_freeze),
    .fir_mu       (fir_mu),
    .fir_mask     (fir_mask),
    .coef_write   (coef_write),
    .coef_value   (coef_value),
    .coef         (coef)
  );

  for (genvar t = 0; t < FIR_TAPS; t++) begin : g_coef
    assign fir_coef[t] = coef[t];
  end

  rdc_gain_loop u_gain_loop (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .e_lin         (e_lin),
    .s_sum         (s_sum),
    .valid         (slot_valid),
    .vga_mu        (vga_mu),
    .off_mu        (off_mu),
    .vga_freeze    (vga_freeze),
    .offset_freeze (offset_freeze),
    .vga_write     (vga_write),
    .vga_value     (vga_value),
    .offset_write  (offset_write),
    .offset_value  (offset_value),
    .vga_code      (vga_code),
    .offset_code   (offset_code)
  );

  // Lanes, with the tables of lag 0 to 3 in each
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic signed [CORR_W-1:0] correction [LAGS];

    rdc_interp #(
      .LANE (l)
    ) u_interp (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .samples    (samples),
      .phase_next (phase_next),
      .phase_load (phase_load),
      .load       (block_take),
      .u          (u[l])
    );

    for (genvar k = 0; k < LAGS; k++) begin : g_lag
      rdc_vtable #(
        .LANE (l),
        .LAG  (k)
      ) u_vtable (
        .clk          (clk),
        .rst          (rst),
        .test_mode    (test_mode),
        .decisions    (decisions),
        .bin          (bin[l]),
        .valid        (slot_valid),
        .table_en     (table_en),
        .table_freeze (table_freeze),
        .table_mu     (table_mu),
        .error_sign   (error_sign[l]),
        .host_select  (host_table == 4'(l * LAGS + k)),
        .host_read    (host_read),
        .host_write   (host_write),
        .host_entry   (host_entry),
        .host_half    (host_half),
        .host_wdata   (host_wdata),
        .correction   (correction[k]),
        .busy         (table_busy_bus[l * LAGS + k]),
        .rdata        (table_rdata[l * LAGS + k])
      );
    end

    rdc_out u_out (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .y_lin      (y_lin5[l]),
      .d          (d[l]),
      .decision   (decisions[2 * LANES + l]),
      .valid      (slot_valid),
      .correction (correction),
      .det_sample (det_sample[DET_W * l +: DET_W]),
      .det_bit    (det_bit[l]),
      .det_valid  (lane_det_valid[l]),
      .error_sign (error_sign[l])
    );

  end

  // Every lane keeps its own valid pipeline, and lane 0 drives the port
  assign det_valid = lane_det_valid[0];

  // Edges c+6 to c+9, timing loop
  rdc_timing_loop u_timing_loop (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .e_lin            (e_lin),
    .s_sum            (s_sum),
    .s_diff           (s_diff),
    .valid            (slot_valid),
    .tl_kp            (tl_kp),
    .tl_ki            (tl_ki),
    .timing_freeze    (timing_freeze),
    .phase_write      (phase_write),
    .phase_value      (phase_value),
    .skip_taken       (skip_taken),
    .phase_next       (phase_next),
    .phase_load       (phase_load),
    .phase            (phase),
    .skip_pending     (skip_pending),
    .slow_clock_event (slow_clock_event)
  );

  assign scan_out = '0;

endmodule
