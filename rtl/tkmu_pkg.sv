// ---------------------------------------------------------------------------
// tkmu_pkg.sv : shared constants of the sorter and its tiles
// ---------------------------------------------------------------------------

// Constants here also serve the top, so unused ones are expected in a tile
// verilator lint_off UNUSEDPARAM
package tkmu_pkg;

  // ------------------------------------------------------------------------
  // Array size and scan
  // ------------------------------------------------------------------------

  localparam int SLOTS       = 1;
  localparam int TILES       = 16;
  localparam int LANES       = 4;
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS  = 8;

  // ------------------------------------------------------------------------
  // Reset and pipeline timing (cycles)
  // ------------------------------------------------------------------------

  localparam int RESET_ACCEPT_CYCLE  = 8;
  localparam int TILE_R3_TO_LOOP     = 6;
  localparam int TILE_LOOP_TO_RESULT = 2;

  // ------------------------------------------------------------------------
  // Track and muon word
  // ------------------------------------------------------------------------

  localparam int WORD_WIDTH     = 64;
  localparam int PT_LSB         = 0;
  localparam int PT_WIDTH       = 14;
  localparam int CHARGE_BIT     = 14;
  localparam int PHI_LSB        = 15;
  localparam int PHI_WIDTH      = 13;
  localparam int ETA_LSB        = 28;
  localparam int ETA_WIDTH      = 12;
  localparam int Z0_LSB         = 40;
  localparam int Z0_WIDTH       = 10;
  localparam int QUALITY_LSB    = 50;
  localparam int QUALITY_WIDTH  = 4;
  localparam int TAG_LSB        = 54;
  localparam int TAG_WIDTH      = 4;
  localparam int FIRST_BIT      = 58;
  localparam int EMPTY_BIT      = 59;
  localparam int CONFIG_BIT     = 63;

  // ------------------------------------------------------------------------
  // Broadcast lane {valid, index, fields}
  // ------------------------------------------------------------------------

  localparam int LANE_WIDTH      = 64;
  localparam int LANE_INDEX_LSB  = 54;
  localparam int INDEX_WIDTH     = 9;
  localparam int LANE_VALID_BIT  = 63;

  // ------------------------------------------------------------------------
  // Configuration word and registers
  // ------------------------------------------------------------------------

  localparam int CFG_ADDRESS_LSB   = 52;
  localparam int CFG_ADDRESS_WIDTH = 2;
  localparam int CFG_MATCH         = 0;
  localparam int CFG_ISO           = 1;
  localparam int CFG_THR           = 2;

  localparam int CFG_MATCH_WIDTH   = 30;
  localparam int ETA_WIN_LSB       = 0;
  localparam int PHI_WIN_LSB       = 9;
  localparam int WINDOW_WIDTH      = 9;
  localparam int W_ETA_LSB         = 18;
  localparam int W_PHI_LSB         = 22;
  localparam int CURV_W_LSB        = 26;
  localparam int WEIGHT_WIDTH      = 4;

  localparam int CFG_ISO_WIDTH     = 29;
  localparam int CONE_R2_LSB       = 0;
  localparam int CONE_R2_WIDTH     = 19;
  localparam int Z0_WIN_LSB        = 19;
  localparam int Z0_WIN_WIDTH      = 10;

  localparam int CFG_THR_WIDTH     = 22;
  localparam int ISO_THR_LSB       = 0;
  localparam int ISO_THR_WIDTH     = 16;
  localparam int ISO_R_LSB         = 16;
  localparam int ISO_R_WIDTH       = 6;

  // ------------------------------------------------------------------------
  // Arithmetic
  // ------------------------------------------------------------------------

  localparam int CURV_SCALE_SHIFT = 8;
  localparam int ISO_REL_SHIFT    = 6;
  localparam int ISO_SUM_WIDTH    = 16;
  localparam int COST_WIDTH       = 23;

  // ------------------------------------------------------------------------
  // Tile result word
  // ------------------------------------------------------------------------

  localparam int RESULT_WIDTH       = 48;
  localparam int RESULT_MUON_WIDTH  = 44;
  localparam int RESULT_QUALITY_LSB = 40;
  localparam int RESULT_MATCHED_BIT = 44;
  localparam int RESULT_ISO_ABS_BIT = 45;
  localparam int RESULT_ISO_REL_BIT = 46;
  localparam int RESULT_PRESENT_BIT = 47;

  // ------------------------------------------------------------------------
  // Output word
  // ------------------------------------------------------------------------

  localparam int OUT_INDEX_LSB    = 40;
  localparam int OUT_INDEX_WIDTH  = 5;
  localparam int OUT_MATCHED_BIT  = 45;
  localparam int OUT_ISO_ABS_BIT  = 46;
  localparam int OUT_ISO_REL_BIT  = 47;
  localparam int OUT_PRESENT_BIT  = 48;

endpackage
// verilator lint_on UNUSEDPARAM
