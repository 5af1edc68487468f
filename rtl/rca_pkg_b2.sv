// ============================================================================
// rca_pkg_b2.sv
// Written by scripts/derive_b2.py from rtl/rca_pkg.sv, the base's file; do not edit.
// Shared sizes, encodings and record widths
// ============================================================================

package rca_pkg;

  // ---------------------------------------------------------------------------
  // Agent sizes
  // ---------------------------------------------------------------------------
  localparam int SLICES        = 8;
  localparam int BANKS         = 2;
  localparam int BANK_BITS     = $clog2(BANKS);
  localparam int SETS          = 256;
  localparam int SET_BITS      = 8;
  localparam int WAYS          = 4;
  localparam int LINES         = 32;
  localparam int MERGE_ENTRIES = 4;
  localparam int REGIONS       = 32;

  // ---------------------------------------------------------------------------
  // Field widths
  // ---------------------------------------------------------------------------
  localparam int LINE_W     = 40;
  localparam int BLOCK_W    = 35;
  localparam int REGION_W   = 5;
  localparam int EPOCH_W    = 8;
  localparam int TAG_W      = 32;
  localparam int BASE_W     = 30;
  localparam int SIZE_W     = 6;
  localparam int COUNT_W    = 10;
  localparam int WAY_TAG_W  = 23;
  localparam int ERR_CODE_W = 4;

  // ---------------------------------------------------------------------------
  // Address map of a line address
  // ---------------------------------------------------------------------------
  localparam int LINE_LSB  = 0;
  localparam int SLICE_LSB = 5;
  localparam int BANK_LSB  = 8;
  localparam int SET_LSB   = BANK_LSB + BANK_BITS;
  localparam int TAG_LSB   = SET_LSB + SET_BITS;
  localparam int TAG_USED  = LINE_W - TAG_LSB;

  // ---------------------------------------------------------------------------
  // Delegation message types
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MSG_DELEGATE = 2'd0;
  localparam logic [1:0] MSG_CLOSE    = 2'd1;
  localparam logic [1:0] MSG_REVOKE   = 2'd2;
  localparam logic [1:0] MSG_ACK      = 2'd3;

  // ---------------------------------------------------------------------------
  // Egress record kinds
  // ---------------------------------------------------------------------------
  localparam logic REC_WRITEBACK = 1'b0;
  localparam logic REC_CLOSED    = 1'b1;

  // ---------------------------------------------------------------------------
  // Error codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] ERR_NONE          = 4'd0;
  localparam logic [3:0] ERR_NOT_DELEGATED = 4'd1;
  localparam logic [3:0] ERR_RANGE         = 4'd2;
  localparam logic [3:0] ERR_EPOCH         = 4'd3;
  localparam logic [3:0] ERR_SLICE         = 4'd4;
  localparam logic [3:0] ERR_CPL_ZERO      = 4'd5;
  localparam logic [3:0] ERR_LATE          = 4'd6;
  localparam logic [3:0] ERR_MSG_STATE     = 4'd8;
  localparam logic [3:0] ERR_DRAIN         = 4'd9;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int SLICE_CHAINS     = 8;
  localparam int TOP_CLK_CHAINS   = 6;
  localparam int TOP_HCLK_CHAINS  = 1;
  localparam int SCAN_CHAINS      = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

endpackage
