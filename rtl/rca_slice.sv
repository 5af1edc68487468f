// ============================================================================
// rca_slice.sv
// One address-interleaved slice of the agent
// ============================================================================

module rca_slice
  import rca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // fabric notification port
  input  logic                    fab_ntf_valid,
  output logic                    fab_ntf_ready,
  input  logic [LINE_W-1:0]       fab_ntf_addr,
  input  logic [REGION_W-1:0]     fab_ntf_region,
  input  logic [EPOCH_W-1:0]      fab_ntf_epoch,

  // fabric completion port
  input  logic                    fab_cpl_valid,
  output logic                    fab_cpl_ready,
  input  logic [REGION_W-1:0]     fab_cpl_region,
  input  logic [EPOCH_W-1:0]      fab_cpl_epoch,

  // region-state broadcast
  input  logic                    bc_valid,
  input  logic [REGION_W-1:0]     bc_region,
  input  logic                    bc_live,
  input  logic [BASE_W-1:0]       bc_base,
  input  logic [SIZE_W-1:0]       bc_size,
  input  logic [EPOCH_W-1:0]      bc_open_epoch,
  input  logic                    bc_closing,
  input  logic [EPOCH_W-1:0]      bc_closing_epoch,

  // walk command
  input  logic                    wk_valid,
  input  logic [REGION_W-1:0]     wk_region,
  input  logic                    wk_parity,

  // in-flight count query
  input  logic [REGION_W-1:0]     cl_region,
  input  logic                    cl_parity,
  output logic                    cl_zero,

  // writeback stream
  output logic                    wb_valid,
  input  logic                    wb_ready,
  output logic                    wb_marker,
  output logic [BLOCK_W-1:0]      wb_block,
  output logic [LINES-1:0]        wb_mask,
  output logic [REGION_W-1:0]     wb_region,
  output logic [EPOCH_W-1:0]      wb_epoch,

  // errors and events
  output logic                    err_valid,
  output logic [ERR_CODE_W-1:0]   err_code,
  output logic [REGION_W-1:0]     err_region,
  output logic [EPOCH_W-1:0]      err_epoch,
  output logic                    err_second,
  output logic                    ev_evict,
  output logic                    init_done
);

endmodule
