// ============================================================================
// check_care_bit0.sv
// Range check with bit 0 of the region size inverted at care[27]
// ============================================================================

// The mutant check of the top draws "here_size[0] inverted in
// 'here_size <= SIZE_W'(j + 16)'" at j = 27, the compare with 43. This
// harness drives the slice's check and a copy with that inversion from the
// same inputs and asserts that every output is the same in every cycle.
module check_care_bit0
  import rca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n_q,
  input  logic [2:0]                         slice_id,
  input  logic                               head_valid,
  input  logic [LINE_W-1:0]                  head_addr,
  input  logic [REGION_W-1:0]                head_region,
  input  logic [EPOCH_W-1:0]                 head_epoch,
  input  logic                               head_late,
  input  logic                               head_quick,
  input  logic [REGIONS-1:0]                 live,
  input  logic [REGIONS-1:0][BASE_W-1:0]     base,
  input  logic [REGIONS-1:0][SIZE_W-1:0]     size,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    open_epoch,
  input  logic [REGIONS-1:0]                 closing,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    closing_epoch,
  input  logic [BANKS-1:0]                   bank_ready,
  input  logic                               cpl_error,
  input  logic [REGION_W-1:0]                cpl_region,
  input  logic [EPOCH_W-1:0]                 cpl_epoch
);

  localparam int OUT_W = 1 + 1 + BANK_BITS + SET_BITS + WAY_TAG_W + 5 + REGION_W + 1 + 1
                       + 1 + ERR_CODE_W + REGION_W + EPOCH_W + 1;

  logic [OUT_W-1:0] out_a;
  logic [OUT_W-1:0] out_b;

  rca_slice_check u_a (
    .clk (clk), .rst_n_q (rst_n_q), .slice_id (slice_id),
    .head_valid (head_valid), .head_hold (out_a[0]), .head_addr (head_addr),
    .head_region (head_region), .head_epoch (head_epoch), .head_late (head_late),
    .head_quick (head_quick), .live (live), .base (base), .size (size),
    .open_epoch (open_epoch), .closing (closing), .closing_epoch (closing_epoch),
    .bank_ready (bank_ready),
    .e1_valid (out_a[1]), .e1_bank (out_a[2 +: BANK_BITS]),
    .e1_set (out_a[2 + BANK_BITS +: SET_BITS]),
    .e1_tag (out_a[2 + BANK_BITS + SET_BITS +: WAY_TAG_W]),
    .e1_line (out_a[2 + BANK_BITS + SET_BITS + WAY_TAG_W +: 5]),
    .e1_region (out_a[7 + BANK_BITS + SET_BITS + WAY_TAG_W +: REGION_W]),
    .e1_parity (out_a[7 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .e1_quick (out_a[8 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .cpl_error (cpl_error), .cpl_region (cpl_region), .cpl_epoch (cpl_epoch),
    .err_valid (out_a[9 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .err_code (out_a[10 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W +: ERR_CODE_W]),
    .err_region (out_a[10 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W + ERR_CODE_W +: REGION_W]),
    .err_epoch (out_a[10 + BANK_BITS + SET_BITS + WAY_TAG_W + 2 * REGION_W + ERR_CODE_W +: EPOCH_W]),
    .err_second (out_a[10 + BANK_BITS + SET_BITS + WAY_TAG_W + 2 * REGION_W + ERR_CODE_W + EPOCH_W])
  );

  rca_slice_check_bit0 u_b (
    .clk (clk), .rst_n_q (rst_n_q), .slice_id (slice_id),
    .head_valid (head_valid), .head_hold (out_b[0]), .head_addr (head_addr),
    .head_region (head_region), .head_epoch (head_epoch), .head_late (head_late),
    .head_quick (head_quick), .live (live), .base (base), .size (size),
    .open_epoch (open_epoch), .closing (closing), .closing_epoch (closing_epoch),
    .bank_ready (bank_ready),
    .e1_valid (out_b[1]), .e1_bank (out_b[2 +: BANK_BITS]),
    .e1_set (out_b[2 + BANK_BITS +: SET_BITS]),
    .e1_tag (out_b[2 + BANK_BITS + SET_BITS +: WAY_TAG_W]),
    .e1_line (out_b[2 + BANK_BITS + SET_BITS + WAY_TAG_W +: 5]),
    .e1_region (out_b[7 + BANK_BITS + SET_BITS + WAY_TAG_W +: REGION_W]),
    .e1_parity (out_b[7 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .e1_quick (out_b[8 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .cpl_error (cpl_error), .cpl_region (cpl_region), .cpl_epoch (cpl_epoch),
    .err_valid (out_b[9 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W]),
    .err_code (out_b[10 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W +: ERR_CODE_W]),
    .err_region (out_b[10 + BANK_BITS + SET_BITS + WAY_TAG_W + REGION_W + ERR_CODE_W +: REGION_W]),
    .err_epoch (out_b[10 + BANK_BITS + SET_BITS + WAY_TAG_W + 2 * REGION_W + ERR_CODE_W +: EPOCH_W]),
    .err_second (out_b[10 + BANK_BITS + SET_BITS + WAY_TAG_W + 2 * REGION_W + ERR_CODE_W + EPOCH_W])
  );

  // both start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n_q);

  // every output, in every cycle
  always_comb if (started) assert (out_a == out_b);

endmodule
