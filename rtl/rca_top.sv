// ============================================================================
// rca_top.sv
// Delegated-region consistency agent, top level
// ============================================================================

module rca_top
  import rca_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hclk,
  input  logic                          ahb_hresetn,

  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // fabric notification ports, one a slice
  input  logic [SLICES-1:0]             fab_ntf_valid,
  output logic [SLICES-1:0]             fab_ntf_ready,
  input  logic [SLICES*LINE_W-1:0]      fab_ntf_addr,
  input  logic [SLICES*REGION_W-1:0]    fab_ntf_region,
  input  logic [SLICES*EPOCH_W-1:0]     fab_ntf_epoch,

  // fabric completion ports, one a slice
  input  logic [SLICES-1:0]             fab_cpl_valid,
  output logic [SLICES-1:0]             fab_cpl_ready,
  input  logic [SLICES*REGION_W-1:0]    fab_cpl_region,
  input  logic [SLICES*EPOCH_W-1:0]     fab_cpl_epoch,

  // delegation messages from the host link
  input  logic                          hl_dlg_valid,
  output logic                          hl_dlg_ready,
  input  logic [1:0]                    hl_dlg_type,
  input  logic [REGION_W-1:0]           hl_dlg_region,
  input  logic [BASE_W-1:0]             hl_dlg_base,
  input  logic [SIZE_W-1:0]             hl_dlg_size,
  input  logic [EPOCH_W-1:0]            hl_dlg_epoch,
  input  logic [TAG_W-1:0]              hl_dlg_tag,

  // egress toward the host link, two lanes
  output logic [1:0]                    hl_wb_valid,
  input  logic                          hl_wb_ready,
  output logic [1:0]                    hl_wb_kind,
  output logic [2*BLOCK_W-1:0]          hl_wb_block,
  output logic [2*LINES-1:0]            hl_wb_mask,
  output logic [2*REGION_W-1:0]         hl_wb_region,
  output logic [2*EPOCH_W-1:0]          hl_wb_epoch,
  output logic [2*TAG_W-1:0]            hl_wb_tag,

  // AHB-Lite configuration slave
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_irq
);

endmodule
