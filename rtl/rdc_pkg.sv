// Alewife-RDC sizes and constants
package rdc_pkg;

  // Sizing parameter, 6 to 10
  localparam int FIR_TAPS = 6;

  // Lanes and tables
  localparam int LANES = 4;
  localparam int LAGS = 4;
  localparam int TABLES = LANES * LAGS;
  localparam int ENTRY_W = 6;
  localparam int WORD_W = 64;
  localparam int HALF_W = 32;
  localparam int CORR_W = 16;
  localparam int BIN_W = 2;
  localparam int DEC_W = 3 * LANES;

  // Sample path
  localparam int ADC_W = 6;
  localparam int HISTORY = 3 * LANES;
  localparam int PHASE_W = 8;
  localparam int ICOEF_W = 8;
  localparam int IPROD_W = ADC_W + ICOEF_W;
  localparam int U_W = 8;
  localparam int COEF_W = 10;
  localparam int FPROD_W = COEF_W + U_W;
  localparam int WINDOW = FIR_TAPS + 3;
  localparam int YLIN_W = 12;
  localparam int S_W = 5;
  localparam int D_W = 13;
  localparam int ELIN_W = 14;
  localparam int ERASE_W = 10;
  localparam int REFERENCE_LAG = 9;
  localparam int PAIR_W = CORR_W + 1;
  localparam int DET_W = 10;

  // FIR LMS
  localparam int E5_W = 5;
  localparam int Q_W = E5_W + U_W;
  localparam int FIR_ACC_W = 22;
  localparam int FIR_FRAC = FIR_ACC_W - COEF_W;
  localparam int MAIN_TAP = 2;
  localparam int MAIN_TAP_RESET = 256;

  // Timing loop
  localparam int Z_W = 21;
  localparam int STEP_W = 13;
  localparam int INTEG_W = 24;
  localparam int PACC_W = 16;
  localparam int PACC_MAX = 16383;
  localparam int PACC_MIN = -24576;
  localparam int PACC_WRAP = 32768;
  localparam int PHASE_MAX = 63;
  localparam int PHASE_MIN = -96;

  // Gain and offset loops
  localparam int GAIN_ERR_W = 16;
  localparam int GE_W = 20;
  localparam int CODE_FRAC = 12;
  localparam int VGA_ACC_W = 8 + CODE_FRAC;
  localparam int OFF_ACC_W = 6 + CODE_FRAC;
  localparam int VGA_CODE_W = 8;
  localparam int OFF_CODE_W = 6;
  localparam int VGA_CODE_RESET = 128;

endpackage
