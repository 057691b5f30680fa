// ============================================================================
// vls_pkg.sv : shared sizes, field positions and codes
// ============================================================================

package vls_pkg;

  // Sizes
  localparam int LANES       = 4;
  localparam int ENTRIES     = 32;
  localparam int SLOTS       = 64;
  localparam int CREDITS     = 16;
  localparam int SCAN_CHAINS = 36;

  // Widths
  localparam int ADDR_W   = 30;
  localparam int CMD_W    = 29;
  localparam int FE_TAG_W = 6;
  localparam int TAG_W    = 7;
  localparam int LINE_W   = 512;
  localparam int BEAT_W   = 320;
  localparam int WORD_W   = 160;
  localparam int DATA_W   = 128;
  localparam int CHECK_W  = 32;

  // Lane pipeline depths
  localparam int DEC_LATENCY = 5;
  localparam int ENC_LATENCY = 1;

  // Response status
  localparam logic [1:0] ST_OK            = 2'd0;
  localparam logic [1:0] ST_CORRECTED     = 2'd1;
  localparam logic [1:0] ST_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] ST_MAP_ERROR     = 2'd3;

  // Map entry states
  localparam logic [1:0] MAP_UNPAIRED   = 2'd0;
  localparam logic [1:0] MAP_CONVERTING = 2'd1;
  localparam logic [1:0] MAP_PAIRED     = 2'd2;

  // Map entry fields
  localparam int MAP_STATE_LO    = 0;
  localparam int MAP_BUDDY_LO    = 2;
  localparam int MAP_DEVICE_LO   = 7;
  localparam int MAP_BOUNDARY_LO = 11;
  localparam int MAP_WINDOW_LO   = 25;
  localparam int MAP_PENDING     = 28;
  localparam int MAP_PARITY      = 31;

  // Error log kinds
  localparam logic [1:0] LOG_UNCORRECTABLE = 2'd0;
  localparam logic [1:0] LOG_STRAY         = 2'd1;
  localparam logic [1:0] LOG_PARITY        = 2'd2;
  localparam logic [1:0] LOG_CONVERSION    = 2'd3;

endpackage
