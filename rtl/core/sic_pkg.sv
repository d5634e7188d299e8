// Canceller core constants

package sic_pkg;

  // Frame
  localparam int N             = 1024;
  localparam int TONES         = 612;
  localparam int HALF_TONES    = 306;
  localparam int PILOTS        = 153;
  localparam int PILOT_SPACING = 4;
  localparam int LAST_PILOT    = 608;
  localparam int SYMBOLS       = 14;
  localparam int SLOT_SAMPLES  = 15360;
  localparam int PREFIX_FIRST  = 88;
  localparam int PREFIX        = 72;
  localparam int MAX_SLOTS     = 80;

  // Pilot word, I and Q of +-8,192
  localparam logic [15:0] PILOT_PLUS  = 16'sd8192;
  localparam logic [15:0] PILOT_MINUS = -16'sd8192;

  // Estimator
  localparam int MAX_WINDOW = 16;
  localparam int ACC_WIDTH  = 24;
  localparam int G01_WIDTH  = 7;

  // Fusion and coefficient formats
  localparam int COEF_WIDTH = 18;
  localparam int COEF_FRAC  = 15;

  // Window offset and subband limits
  localparam int MAX_WINDOW_OFFSET = 72;

  // Clock ratios of the units
  localparam int SLOW_DIV = 8;
  localparam int FAST_DIV = 2;

  // Steps
  typedef enum logic [1:0] {
    STEP_IDLE     = 2'd0,
    STEP_MODULATE = 2'd1,
    STEP_CANCEL   = 2'd2
  } step_t;

  // Register addresses
  localparam logic [11:0] REG_CORE_ID       = 12'h000;
  localparam logic [11:0] REG_CORE_CTRL     = 12'h004;
  localparam logic [11:0] REG_CORE_STATUS   = 12'h008;
  localparam logic [11:0] REG_GUARD_MASK    = 12'h010;
  localparam logic [11:0] REG_WINDOW_LEN    = 12'h014;
  localparam logic [11:0] REG_LAMBDA_INV    = 12'h018;
  localparam logic [11:0] REG_NOISE_INV     = 12'h01C;
  localparam logic [11:0] REG_P_INIT        = 12'h020;
  localparam logic [11:0] REG_P_MIN         = 12'h024;
  localparam logic [11:0] REG_P_MAX         = 12'h028;
  localparam logic [11:0] REG_WINDOW_OFFSET = 12'h02C;
  localparam logic [11:0] REG_SUBBAND_START = 12'h030;
  localparam logic [11:0] REG_SUBBAND_LEN   = 12'h034;
  localparam logic [11:0] REG_PROBE_SEL     = 12'h038;
  localparam logic [11:0] REG_SLOTS_DONE    = 12'h040;
  localparam logic [11:0] REG_WINDOWS_DONE  = 12'h044;
  localparam logic [11:0] REG_COEF_STATE    = 12'h048;
  localparam logic [11:0] REG_FUSION_CYCLES = 12'h04C;

  // Register reset values
  localparam logic [31:0] CORE_ID_VALUE         = 32'h5C1C_0001;
  localparam logic [13:0] GUARD_MASK_RESET      = 14'h0001;
  localparam logic [4:0]  WINDOW_LEN_RESET      = 5'd2;
  localparam logic [17:0] LAMBDA_INV_RESET      = 18'h2052C;
  localparam logic [15:0] NOISE_INV_RESET       = 16'h1000;
  localparam logic [30:0] P_INIT_RESET          = 31'h0100_0000;
  localparam logic [30:0] P_MIN_RESET           = 31'h0000_0010;
  localparam logic [30:0] P_MAX_RESET           = 31'h1000_0000;
  localparam logic [6:0]  WINDOW_OFFSET_RESET   = 7'd8;
  localparam logic [9:0]  SUBBAND_START_RESET   = 10'd255;
  localparam logic [9:0]  SUBBAND_LEN_RESET     = 10'd102;

  // Settings copied at modulate start
  typedef struct packed {
    logic [13:0] guard_mask;
    logic [4:0]  window_len;
    logic [17:0] lambda_inv;
    logic [15:0] noise_inv;
    logic [30:0] p_min;
    logic [30:0] p_max;
    logic [6:0]  window_offset;
    logic [9:0]  subband_start;
    logic [9:0]  subband_len;
    logic [6:0]  slots;
  } shadow_t;

endpackage
