// ============================================================================
// rca_top_1300.sv
// Written by scripts/derive_1300.py from rtl/rca_top.sv, the base's file; do not edit.
// Delegated-region consistency agent, top level
// ============================================================================

module rca_top_1300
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


  localparam int REC_W = 1 + EPOCH_W + REGION_W + LINES + BLOCK_W;

  // Reset copies: host-link block, west merge, east merge, registers
  localparam int RST_HOST = 0;
  localparam int RST_WEST = 1;
  localparam int RST_EAST = 2;
  localparam int RST_REGS = 3;

  logic [3:0]        top_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  // ---------------------------------------------------------------------------
  // Slice spine signals
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                bc_valid;
  logic [SLICES-1:0][REGION_W-1:0]  bc_region;
  logic [SLICES-1:0]                bc_live;
  logic [SLICES-1:0][BASE_W-1:0]    bc_base;
  logic [SLICES-1:0][SIZE_W-1:0]    bc_size;
  logic [SLICES-1:0][EPOCH_W-1:0]   bc_open_epoch;
  logic [SLICES-1:0]                bc_closing;
  logic [SLICES-1:0][EPOCH_W-1:0]   bc_closing_epoch;
  logic [SLICES-1:0]                wk_valid;
  logic [SLICES-1:0][REGION_W-1:0]  wk_region;
  logic [SLICES-1:0]                wk_parity;
  logic [SLICES-1:0][REGION_W-1:0]  cl_region;
  logic [SLICES-1:0]                cl_parity;
  logic [SLICES-1:0]                cl_zero;

  logic [SLICES-1:0]                wb_valid;
  logic [SLICES-1:0]                wb_ready;
  logic [SLICES-1:0]                wb_marker;
  logic [SLICES-1:0][BLOCK_W-1:0]   wb_block;
  logic [SLICES-1:0][LINES-1:0]     wb_mask;
  logic [SLICES-1:0][REGION_W-1:0]  wb_region;
  logic [SLICES-1:0][EPOCH_W-1:0]   wb_epoch;

  logic [SLICES-1:0]                 err_valid;
  logic [SLICES-1:0][ERR_CODE_W-1:0] err_code;
  logic [SLICES-1:0][REGION_W-1:0]   err_region;
  logic [SLICES-1:0][EPOCH_W-1:0]    err_epoch;
  logic [SLICES-1:0]                 err_second;
  logic [SLICES-1:0]                 ev_evict;
  logic [SLICES-1:0]                 init_done;

  // ---------------------------------------------------------------------------
  // Host-link block signals
  // ---------------------------------------------------------------------------
  logic                msg_valid;
  logic [1:0]          msg_type;
  logic [REGION_W-1:0] msg_region;
  logic [BASE_W-1:0]   msg_base;
  logic [SIZE_W-1:0]   msg_size;
  logic [EPOCH_W-1:0]  msg_epoch;
  logic [TAG_W-1:0]    msg_tag;
  logic                agent_ready;

  logic                queue_push;
  logic [REGION_W-1:0] queue_region;
  logic [REGION_W-1:0] close_region;
  logic                close_start;
  logic                close_free;
  logic [EPOCH_W-1:0]  close_epoch;

  logic                table_err_valid;
  logic [REGION_W-1:0] table_err_region;
  logic [EPOCH_W-1:0]  table_err_epoch;
  logic                ack_err_valid;
  logic [REGION_W-1:0] ack_err_region;
  logic [EPOCH_W-1:0]  ack_err_epoch;
  logic                drain_err_valid;
  logic [REGION_W-1:0] drain_err_region;

  logic                source_bc_load;
  logic [REGION_W-1:0] source_bc_region;
  logic                source_bc_live;
  logic [BASE_W-1:0]   source_bc_base;
  logic [SIZE_W-1:0]   source_bc_size;
  logic [EPOCH_W-1:0]  source_bc_open_epoch;
  logic                source_bc_closing;
  logic [EPOCH_W-1:0]  source_bc_closing_epoch;
  logic                source_wk_load;
  logic [REGION_W-1:0] source_wk_region;
  logic                source_wk_parity;
  logic [REGION_W-1:0] source_cl_region;
  logic                source_cl_parity;
  logic                cl_zero_all;

  logic [2:0]          markers;
  logic [TAG_W-1:0]    next_tag;
  logic [TAG_W-1:0]    acked_tag;
  logic                closed_req;
  logic [REGION_W-1:0] closed_region;
  logic [EPOCH_W-1:0]  closed_epoch;
  logic                closed_grant;
  logic                close_busy;
  logic                drain_wait;
  logic                drain_event;
  logic                closed_event;

  // ---------------------------------------------------------------------------
  // Merge signals
  // ---------------------------------------------------------------------------
  logic [1:0]            west_pair_valid;
  logic [1:0][REC_W-1:0] west_pair_record;
  logic [1:0]            west_credit;
  logic [1:0]            west_head_valid;
  logic [1:0][REC_W-1:0] west_head_record;
  logic [1:0]            west_pop;
  logic [1:0]            east_pair_valid;
  logic [1:0][REC_W-1:0] east_pair_record;
  logic [1:0]            east_credit;
  logic [1:0]            east_head_valid;
  logic [1:0][REC_W-1:0] east_head_record;
  logic [1:0]            east_pop;

  logic                     egress_accept;
  logic [1:0]               lane_valid;
  logic                     lane_closed;
  logic [1:0][BLOCK_W-1:0]  lane_block;
  logic [1:0][LINES-1:0]    lane_mask;
  logic [1:0][REGION_W-1:0] lane_region;
  logic [1:0][EPOCH_W-1:0]  lane_epoch;
  logic [1:0][TAG_W-1:0]    lane_tag;
  logic [1:0]               sent_writeback;
  logic                     sent_closed;

  // ---------------------------------------------------------------------------
  // Register signals
  // ---------------------------------------------------------------------------
  logic                req;
  logic                req_write;
  logic [11:2]         req_addr;
  logic [31:0]         req_wdata;
  logic                ack;
  logic                ack_ok;
  logic [31:0]         ack_rdata;
  logic                access_valid;
  logic                access_write;
  logic [11:2]         access_addr;
  logic [31:0]         access_wdata;
  logic [31:0]         access_rdata;
  logic                irq_level;
  logic                drain_write;
  logic [REGION_W-1:0] drain_value;
  logic                err_clear;
  logic                error_event;
  logic [31:0]         err_first;
  logic [31:0]         err_count;
  logic [REGION_W-1:0] rt_index;
  logic [1:0]          rt_state;
  logic                rt_closing;
  logic [EPOCH_W-1:0]  rt_open_epoch;
  logic [EPOCH_W-1:0]  rt_closing_epoch;
  logic [BASE_W-1:0]   rt_base;
  logic [SIZE_W-1:0]   rt_size;

  // ---------------------------------------------------------------------------
  // Resets and scan
  // ---------------------------------------------------------------------------
  rca_reset_tree #(
    .TOP_COPIES (4)
  ) u_reset_tree (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .top_rst_n   (top_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // The top's own chains are stitched in layout, so their outputs stay low.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  rca_slice_1300 u_slice_0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0]),
    .fab_ntf_valid    (fab_ntf_valid[0]),
    .fab_ntf_ready    (fab_ntf_ready[0]),
    .fab_ntf_addr     (fab_ntf_addr[0*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[0*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[0*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[0]),
    .fab_cpl_ready    (fab_cpl_ready[0]),
    .fab_cpl_region   (fab_cpl_region[0*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[0*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[0]),
    .bc_region        (bc_region[0]),
    .bc_live          (bc_live[0]),
    .bc_base          (bc_base[0]),
    .bc_size          (bc_size[0]),
    .bc_open_epoch    (bc_open_epoch[0]),
    .bc_closing       (bc_closing[0]),
    .bc_closing_epoch (bc_closing_epoch[0]),
    .wk_valid         (wk_valid[0]),
    .wk_region        (wk_region[0]),
    .wk_parity        (wk_parity[0]),
    .cl_region        (cl_region[0]),
    .cl_parity        (cl_parity[0]),
    .cl_zero          (cl_zero[0]),
    .wb_valid         (wb_valid[0]),
    .wb_ready         (wb_ready[0]),
    .wb_marker        (wb_marker[0]),
    .wb_block         (wb_block[0]),
    .wb_mask          (wb_mask[0]),
    .wb_region        (wb_region[0]),
    .wb_epoch         (wb_epoch[0]),
    .err_valid        (err_valid[0]),
    .err_code         (err_code[0]),
    .err_region       (err_region[0]),
    .err_epoch        (err_epoch[0]),
    .err_second       (err_second[0]),
    .ev_evict         (ev_evict[0]),
    .init_done        (init_done[0]),
    .slice_id         (3'd0)
  );

  rca_slice_1300 u_slice_1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8]),
    .fab_ntf_valid    (fab_ntf_valid[1]),
    .fab_ntf_ready    (fab_ntf_ready[1]),
    .fab_ntf_addr     (fab_ntf_addr[1*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[1*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[1*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[1]),
    .fab_cpl_ready    (fab_cpl_ready[1]),
    .fab_cpl_region   (fab_cpl_region[1*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[1*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[1]),
    .bc_region        (bc_region[1]),
    .bc_live          (bc_live[1]),
    .bc_base          (bc_base[1]),
    .bc_size          (bc_size[1]),
    .bc_open_epoch    (bc_open_epoch[1]),
    .bc_closing       (bc_closing[1]),
    .bc_closing_epoch (bc_closing_epoch[1]),
    .wk_valid         (wk_valid[1]),
    .wk_region        (wk_region[1]),
    .wk_parity        (wk_parity[1]),
    .cl_region        (cl_region[1]),
    .cl_parity        (cl_parity[1]),
    .cl_zero          (cl_zero[1]),
    .wb_valid         (wb_valid[1]),
    .wb_ready         (wb_ready[1]),
    .wb_marker        (wb_marker[1]),
    .wb_block         (wb_block[1]),
    .wb_mask          (wb_mask[1]),
    .wb_region        (wb_region[1]),
    .wb_epoch         (wb_epoch[1]),
    .err_valid        (err_valid[1]),
    .err_code         (err_code[1]),
    .err_region       (err_region[1]),
    .err_epoch        (err_epoch[1]),
    .err_second       (err_second[1]),
    .ev_evict         (ev_evict[1]),
    .init_done        (init_done[1]),
    .slice_id         (3'd1)
  );

  rca_slice_1300 u_slice_2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16]),
    .fab_ntf_valid    (fab_ntf_valid[2]),
    .fab_ntf_ready    (fab_ntf_ready[2]),
    .fab_ntf_addr     (fab_ntf_addr[2*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[2*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[2*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[2]),
    .fab_cpl_ready    (fab_cpl_ready[2]),
    .fab_cpl_region   (fab_cpl_region[2*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[2*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[2]),
    .bc_region        (bc_region[2]),
    .bc_live          (bc_live[2]),
    .bc_base          (bc_base[2]),
    .bc_size          (bc_size[2]),
    .bc_open_epoch    (bc_open_epoch[2]),
    .bc_closing       (bc_closing[2]),
    .bc_closing_epoch (bc_closing_epoch[2]),
    .wk_valid         (wk_valid[2]),
    .wk_region        (wk_region[2]),
    .wk_parity        (wk_parity[2]),
    .cl_region        (cl_region[2]),
    .cl_parity        (cl_parity[2]),
    .cl_zero          (cl_zero[2]),
    .wb_valid         (wb_valid[2]),
    .wb_ready         (wb_ready[2]),
    .wb_marker        (wb_marker[2]),
    .wb_block         (wb_block[2]),
    .wb_mask          (wb_mask[2]),
    .wb_region        (wb_region[2]),
    .wb_epoch         (wb_epoch[2]),
    .err_valid        (err_valid[2]),
    .err_code         (err_code[2]),
    .err_region       (err_region[2]),
    .err_epoch        (err_epoch[2]),
    .err_second       (err_second[2]),
    .ev_evict         (ev_evict[2]),
    .init_done        (init_done[2]),
    .slice_id         (3'd2)
  );

  rca_slice_1300 u_slice_3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24]),
    .fab_ntf_valid    (fab_ntf_valid[3]),
    .fab_ntf_ready    (fab_ntf_ready[3]),
    .fab_ntf_addr     (fab_ntf_addr[3*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[3*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[3*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[3]),
    .fab_cpl_ready    (fab_cpl_ready[3]),
    .fab_cpl_region   (fab_cpl_region[3*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[3*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[3]),
    .bc_region        (bc_region[3]),
    .bc_live          (bc_live[3]),
    .bc_base          (bc_base[3]),
    .bc_size          (bc_size[3]),
    .bc_open_epoch    (bc_open_epoch[3]),
    .bc_closing       (bc_closing[3]),
    .bc_closing_epoch (bc_closing_epoch[3]),
    .wk_valid         (wk_valid[3]),
    .wk_region        (wk_region[3]),
    .wk_parity        (wk_parity[3]),
    .cl_region        (cl_region[3]),
    .cl_parity        (cl_parity[3]),
    .cl_zero          (cl_zero[3]),
    .wb_valid         (wb_valid[3]),
    .wb_ready         (wb_ready[3]),
    .wb_marker        (wb_marker[3]),
    .wb_block         (wb_block[3]),
    .wb_mask          (wb_mask[3]),
    .wb_region        (wb_region[3]),
    .wb_epoch         (wb_epoch[3]),
    .err_valid        (err_valid[3]),
    .err_code         (err_code[3]),
    .err_region       (err_region[3]),
    .err_epoch        (err_epoch[3]),
    .err_second       (err_second[3]),
    .ev_evict         (ev_evict[3]),
    .init_done        (init_done[3]),
    .slice_id         (3'd3)
  );

  rca_slice_1300 u_slice_4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32]),
    .fab_ntf_valid    (fab_ntf_valid[4]),
    .fab_ntf_ready    (fab_ntf_ready[4]),
    .fab_ntf_addr     (fab_ntf_addr[4*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[4*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[4*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[4]),
    .fab_cpl_ready    (fab_cpl_ready[4]),
    .fab_cpl_region   (fab_cpl_region[4*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[4*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[4]),
    .bc_region        (bc_region[4]),
    .bc_live          (bc_live[4]),
    .bc_base          (bc_base[4]),
    .bc_size          (bc_size[4]),
    .bc_open_epoch    (bc_open_epoch[4]),
    .bc_closing       (bc_closing[4]),
    .bc_closing_epoch (bc_closing_epoch[4]),
    .wk_valid         (wk_valid[4]),
    .wk_region        (wk_region[4]),
    .wk_parity        (wk_parity[4]),
    .cl_region        (cl_region[4]),
    .cl_parity        (cl_parity[4]),
    .cl_zero          (cl_zero[4]),
    .wb_valid         (wb_valid[4]),
    .wb_ready         (wb_ready[4]),
    .wb_marker        (wb_marker[4]),
    .wb_block         (wb_block[4]),
    .wb_mask          (wb_mask[4]),
    .wb_region        (wb_region[4]),
    .wb_epoch         (wb_epoch[4]),
    .err_valid        (err_valid[4]),
    .err_code         (err_code[4]),
    .err_region       (err_region[4]),
    .err_epoch        (err_epoch[4]),
    .err_second       (err_second[4]),
    .ev_evict         (ev_evict[4]),
    .init_done        (init_done[4]),
    .slice_id         (3'd4)
  );

  rca_slice_1300 u_slice_5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40]),
    .fab_ntf_valid    (fab_ntf_valid[5]),
    .fab_ntf_ready    (fab_ntf_ready[5]),
    .fab_ntf_addr     (fab_ntf_addr[5*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[5*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[5*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[5]),
    .fab_cpl_ready    (fab_cpl_ready[5]),
    .fab_cpl_region   (fab_cpl_region[5*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[5*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[5]),
    .bc_region        (bc_region[5]),
    .bc_live          (bc_live[5]),
    .bc_base          (bc_base[5]),
    .bc_size          (bc_size[5]),
    .bc_open_epoch    (bc_open_epoch[5]),
    .bc_closing       (bc_closing[5]),
    .bc_closing_epoch (bc_closing_epoch[5]),
    .wk_valid         (wk_valid[5]),
    .wk_region        (wk_region[5]),
    .wk_parity        (wk_parity[5]),
    .cl_region        (cl_region[5]),
    .cl_parity        (cl_parity[5]),
    .cl_zero          (cl_zero[5]),
    .wb_valid         (wb_valid[5]),
    .wb_ready         (wb_ready[5]),
    .wb_marker        (wb_marker[5]),
    .wb_block         (wb_block[5]),
    .wb_mask          (wb_mask[5]),
    .wb_region        (wb_region[5]),
    .wb_epoch         (wb_epoch[5]),
    .err_valid        (err_valid[5]),
    .err_code         (err_code[5]),
    .err_region       (err_region[5]),
    .err_epoch        (err_epoch[5]),
    .err_second       (err_second[5]),
    .ev_evict         (ev_evict[5]),
    .init_done        (init_done[5]),
    .slice_id         (3'd5)
  );

  rca_slice_1300 u_slice_6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48]),
    .fab_ntf_valid    (fab_ntf_valid[6]),
    .fab_ntf_ready    (fab_ntf_ready[6]),
    .fab_ntf_addr     (fab_ntf_addr[6*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[6*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[6*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[6]),
    .fab_cpl_ready    (fab_cpl_ready[6]),
    .fab_cpl_region   (fab_cpl_region[6*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[6*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[6]),
    .bc_region        (bc_region[6]),
    .bc_live          (bc_live[6]),
    .bc_base          (bc_base[6]),
    .bc_size          (bc_size[6]),
    .bc_open_epoch    (bc_open_epoch[6]),
    .bc_closing       (bc_closing[6]),
    .bc_closing_epoch (bc_closing_epoch[6]),
    .wk_valid         (wk_valid[6]),
    .wk_region        (wk_region[6]),
    .wk_parity        (wk_parity[6]),
    .cl_region        (cl_region[6]),
    .cl_parity        (cl_parity[6]),
    .cl_zero          (cl_zero[6]),
    .wb_valid         (wb_valid[6]),
    .wb_ready         (wb_ready[6]),
    .wb_marker        (wb_marker[6]),
    .wb_block         (wb_block[6]),
    .wb_mask          (wb_mask[6]),
    .wb_region        (wb_region[6]),
    .wb_epoch         (wb_epoch[6]),
    .err_valid        (err_valid[6]),
    .err_code         (err_code[6]),
    .err_region       (err_region[6]),
    .err_epoch        (err_epoch[6]),
    .err_second       (err_second[6]),
    .ev_evict         (ev_evict[6]),
    .init_done        (init_done[6]),
    .slice_id         (3'd6)
  );

  rca_slice_1300 u_slice_7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56]),
    .fab_ntf_valid    (fab_ntf_valid[7]),
    .fab_ntf_ready    (fab_ntf_ready[7]),
    .fab_ntf_addr     (fab_ntf_addr[7*LINE_W +: LINE_W]),
    .fab_ntf_region   (fab_ntf_region[7*REGION_W +: REGION_W]),
    .fab_ntf_epoch    (fab_ntf_epoch[7*EPOCH_W +: EPOCH_W]),
    .fab_cpl_valid    (fab_cpl_valid[7]),
    .fab_cpl_ready    (fab_cpl_ready[7]),
    .fab_cpl_region   (fab_cpl_region[7*REGION_W +: REGION_W]),
    .fab_cpl_epoch    (fab_cpl_epoch[7*EPOCH_W +: EPOCH_W]),
    .bc_valid         (bc_valid[7]),
    .bc_region        (bc_region[7]),
    .bc_live          (bc_live[7]),
    .bc_base          (bc_base[7]),
    .bc_size          (bc_size[7]),
    .bc_open_epoch    (bc_open_epoch[7]),
    .bc_closing       (bc_closing[7]),
    .bc_closing_epoch (bc_closing_epoch[7]),
    .wk_valid         (wk_valid[7]),
    .wk_region        (wk_region[7]),
    .wk_parity        (wk_parity[7]),
    .cl_region        (cl_region[7]),
    .cl_parity        (cl_parity[7]),
    .cl_zero          (cl_zero[7]),
    .wb_valid         (wb_valid[7]),
    .wb_ready         (wb_ready[7]),
    .wb_marker        (wb_marker[7]),
    .wb_block         (wb_block[7]),
    .wb_mask          (wb_mask[7]),
    .wb_region        (wb_region[7]),
    .wb_epoch         (wb_epoch[7]),
    .err_valid        (err_valid[7]),
    .err_code         (err_code[7]),
    .err_region       (err_region[7]),
    .err_epoch        (err_epoch[7]),
    .err_second       (err_second[7]),
    .ev_evict         (ev_evict[7]),
    .init_done        (init_done[7]),
    .slice_id         (3'd7)
  );

  // ---------------------------------------------------------------------------
  // Delegation ingress, region table and close engine
  // ---------------------------------------------------------------------------
  rca_dlg_ingress u_dlg_ingress (
    .clk             (clk),
    .rst_n           (top_rst_n[RST_HOST]),
    .slice_init_done (init_done),
    .init_done       (agent_ready),
    .hl_dlg_valid    (hl_dlg_valid),
    .hl_dlg_ready    (hl_dlg_ready),
    .hl_dlg_type     (hl_dlg_type),
    .hl_dlg_region   (hl_dlg_region),
    .hl_dlg_base     (hl_dlg_base),
    .hl_dlg_size     (hl_dlg_size),
    .hl_dlg_epoch    (hl_dlg_epoch),
    .hl_dlg_tag      (hl_dlg_tag),
    .msg_valid       (msg_valid),
    .msg_type        (msg_type),
    .msg_region      (msg_region),
    .msg_base        (msg_base),
    .msg_size        (msg_size),
    .msg_epoch       (msg_epoch),
    .msg_tag         (msg_tag)
  );

  rca_region_table u_region_table (
    .clk                (clk),
    .rst_n              (top_rst_n[RST_HOST]),
    .scan_en            (scan_en),
    .msg_valid          (msg_valid),
    .msg_type           (msg_type),
    .msg_region         (msg_region),
    .msg_base           (msg_base),
    .msg_size           (msg_size),
    .msg_epoch          (msg_epoch),
    .queue_push         (queue_push),
    .queue_region       (queue_region),
    .close_region       (close_region),
    .close_start        (close_start),
    .close_free         (close_free),
    .closed_req         (closed_req),
    .close_epoch        (close_epoch),
    .view_index         (rt_index),
    .view_state         (rt_state),
    .view_closing       (rt_closing),
    .view_open_epoch    (rt_open_epoch),
    .view_closing_epoch (rt_closing_epoch),
    .view_base          (rt_base),
    .view_size          (rt_size),
    .err_valid          (table_err_valid),
    .err_region         (table_err_region),
    .err_epoch          (table_err_epoch),
    .bc_load            (source_bc_load),
    .bc_region          (source_bc_region),
    .bc_live            (source_bc_live),
    .bc_base            (source_bc_base),
    .bc_size            (source_bc_size),
    .bc_open_epoch      (source_bc_open_epoch),
    .bc_closing         (source_bc_closing),
    .bc_closing_epoch   (source_bc_closing_epoch)
  );

  rca_close_engine u_close_engine (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_HOST]),
    .scan_en       (scan_en),
    .queue_push    (queue_push),
    .queue_region  (queue_region),
    .msg_valid     (msg_valid),
    .msg_type      (msg_type),
    .close_region  (close_region),
    .close_start   (close_start),
    .close_free    (close_free),
    .close_epoch   (close_epoch),
    .drain_write   (drain_write),
    .drain_value   (drain_value),
    .cl_region     (source_cl_region),
    .cl_parity     (source_cl_parity),
    .cl_zero_all   (cl_zero_all),
    .wk_load       (source_wk_load),
    .wk_region     (source_wk_region),
    .wk_parity     (source_wk_parity),
    .markers       (markers),
    .next_tag      (next_tag),
    .acked_tag     (acked_tag),
    .closed_req    (closed_req),
    .closed_region (closed_region),
    .closed_epoch  (closed_epoch),
    .closed_grant  (closed_grant),
    .busy          (close_busy),
    .drain_wait    (drain_wait),
    .drain_request (drain_event),
    .closed_event  (closed_event),
    .err_valid     (drain_err_valid),
    .err_region    (drain_err_region)
  );

  rca_broadcast u_broadcast (
    .clk                    (clk),
    .rst_n                  (top_rst_n[RST_HOST]),
    .scan_en                (scan_en),
    .msg_valid              (msg_valid),
    .close_busy             (close_busy),
    .bc_load                (source_bc_load),
    .bc_region              (source_bc_region),
    .bc_live                (source_bc_live),
    .bc_base                (source_bc_base),
    .bc_size                (source_bc_size),
    .bc_open_epoch          (source_bc_open_epoch),
    .bc_closing             (source_bc_closing),
    .bc_closing_epoch       (source_bc_closing_epoch),
    .wk_load                (source_wk_load),
    .wk_region              (source_wk_region),
    .wk_parity              (source_wk_parity),
    .cl_region              (source_cl_region),
    .cl_parity              (source_cl_parity),
    .cl_zero_all            (cl_zero_all),
    .slice_bc_valid         (bc_valid),
    .slice_bc_region        (bc_region),
    .slice_bc_live          (bc_live),
    .slice_bc_base          (bc_base),
    .slice_bc_size          (bc_size),
    .slice_bc_open_epoch    (bc_open_epoch),
    .slice_bc_closing       (bc_closing),
    .slice_bc_closing_epoch (bc_closing_epoch),
    .slice_wk_valid         (wk_valid),
    .slice_wk_region        (wk_region),
    .slice_wk_parity        (wk_parity),
    .slice_cl_region        (cl_region),
    .slice_cl_parity        (cl_parity),
    .slice_cl_zero          (cl_zero)
  );

  // ---------------------------------------------------------------------------
  // Writeback merge, sequence stage and egress
  // ---------------------------------------------------------------------------
  rca_half_merge u_west_merge (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_WEST]),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid[3:0]),
    .wb_ready      (wb_ready[3:0]),
    .wb_marker     (wb_marker[3:0]),
    .wb_block      (wb_block[3:0]),
    .wb_mask       (wb_mask[3:0]),
    .wb_region     (wb_region[3:0]),
    .wb_epoch      (wb_epoch[3:0]),
    .out_valid     (west_pair_valid),
    .out_record    (west_pair_record),
    .credit_return (west_credit)
  );

  rca_half_merge u_east_merge (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_EAST]),
    .scan_en       (scan_en),
    .wb_valid      (wb_valid[7:4]),
    .wb_ready      (wb_ready[7:4]),
    .wb_marker     (wb_marker[7:4]),
    .wb_block      (wb_block[7:4]),
    .wb_mask       (wb_mask[7:4]),
    .wb_region     (wb_region[7:4]),
    .wb_epoch      (wb_epoch[7:4]),
    .out_valid     (east_pair_valid),
    .out_record    (east_pair_record),
    .credit_return (east_credit)
  );

  rca_head_queue u_west_queue (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_HOST]),
    .scan_en       (scan_en),
    .push_valid    (west_pair_valid),
    .push_record   (west_pair_record),
    .head_valid    (west_head_valid),
    .head_record   (west_head_record),
    .pop           (west_pop),
    .credit_return (west_credit)
  );

  rca_head_queue u_east_queue (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_HOST]),
    .scan_en       (scan_en),
    .push_valid    (east_pair_valid),
    .push_record   (east_pair_record),
    .head_valid    (east_head_valid),
    .head_record   (east_head_record),
    .pop           (east_pop),
    .credit_return (east_credit)
  );

  rca_sequence u_sequence (
    .clk           (clk),
    .rst_n         (top_rst_n[RST_HOST]),
    .scan_en       (scan_en),
    .west_valid    (west_head_valid),
    .west_record   (west_head_record),
    .west_pop      (west_pop),
    .east_valid    (east_head_valid),
    .east_record   (east_head_record),
    .east_pop      (east_pop),
    .closed_req    (closed_req),
    .closed_region (closed_region),
    .closed_epoch  (closed_epoch),
    .closed_grant  (closed_grant),
    .markers       (markers),
    .msg_valid     (msg_valid),
    .msg_type      (msg_type),
    .msg_region    (msg_region),
    .msg_epoch     (msg_epoch),
    .msg_tag       (msg_tag),
    .egress_accept (egress_accept),
    .lane_valid    (lane_valid),
    .lane_closed   (lane_closed),
    .lane_block    (lane_block),
    .lane_mask     (lane_mask),
    .lane_region   (lane_region),
    .lane_epoch    (lane_epoch),
    .lane_tag      (lane_tag),
    .next_tag      (next_tag),
    .acked_tag     (acked_tag),
    .err_valid     (ack_err_valid),
    .err_region    (ack_err_region),
    .err_epoch     (ack_err_epoch)
  );

  rca_egress u_egress (
    .clk            (clk),
    .rst_n          (top_rst_n[RST_HOST]),
    .scan_en        (scan_en),
    .accept         (egress_accept),
    .lane_valid     (lane_valid),
    .lane_closed    (lane_closed),
    .lane_block     (lane_block),
    .lane_mask      (lane_mask),
    .lane_region    (lane_region),
    .lane_epoch     (lane_epoch),
    .lane_tag       (lane_tag),
    .hl_wb_valid    (hl_wb_valid),
    .hl_wb_ready    (hl_wb_ready),
    .hl_wb_kind     (hl_wb_kind),
    .hl_wb_block    (hl_wb_block),
    .hl_wb_mask     (hl_wb_mask),
    .hl_wb_region   (hl_wb_region),
    .hl_wb_epoch    (hl_wb_epoch),
    .hl_wb_tag      (hl_wb_tag),
    .sent_writeback (sent_writeback),
    .sent_closed    (sent_closed)
  );

  // ---------------------------------------------------------------------------
  // Errors and registers
  // ---------------------------------------------------------------------------
  // The table and the ACK check report one message each, never in one cycle.
  rca_error_log u_error_log (
    .clk              (clk),
    .rst_n            (top_rst_n[RST_REGS]),
    .scan_en          (scan_en),
    .slice_err_valid  (err_valid),
    .slice_err_second (err_second),
    .slice_err_code   (err_code),
    .slice_err_region (err_region),
    .slice_err_epoch  (err_epoch),
    .msg_err_valid    (table_err_valid || ack_err_valid),
    .msg_err_region   (table_err_valid ? table_err_region : ack_err_region),
    .msg_err_epoch    (table_err_valid ? table_err_epoch : ack_err_epoch),
    .drain_err_valid  (drain_err_valid),
    .drain_err_region (drain_err_region),
    .clear            (err_clear),
    .error_event      (error_event),
    .err_first        (err_first),
    .err_count        (err_count)
  );

  // Accepted notifications
  logic [SLICES-1:0] ntf_accepted;

  rca_fabric_events u_fabric_events (
    .clk           (clk),
    .fab_ntf_valid (fab_ntf_valid),
    .fab_ntf_ready (fab_ntf_ready),
    .ntf_accepted  (ntf_accepted)
  );

  rca_regs u_regs (
    .clk              (clk),
    .rst_n            (top_rst_n[RST_REGS]),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .init_done        (agent_ready),
    .close_busy       (close_busy),
    .drain_wait       (drain_wait),
    .close_region     (close_region),
    .closed_event     (closed_event),
    .drain_event      (drain_event),
    .error_event      (error_event),
    .irq_level        (irq_level),
    .drain_write      (drain_write),
    .drain_value      (drain_value),
    .err_clear        (err_clear),
    .err_first        (err_first),
    .err_count        (err_count),
    .ntf_accepted     (ntf_accepted),
    .slice_evict      (ev_evict),
    .sent_writeback   (sent_writeback),
    .sent_closed      (sent_closed),
    .rt_index         (rt_index),
    .rt_state         (rt_state),
    .rt_closing       (rt_closing),
    .rt_open_epoch    (rt_open_epoch),
    .rt_closing_epoch (rt_closing_epoch),
    .rt_base          (rt_base),
    .rt_size          (rt_size),
    .seq_next         (next_tag),
    .seq_acked        (acked_tag)
  );

  rca_reg_crossing u_reg_crossing (
    .clk          (clk),
    .rst_n        (top_rst_n[RST_REGS]),
    .scan_en      (scan_en),
    .alive        (agent_ready),
    .req          (req),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_ok       (ack_ok),
    .ack_rdata    (ack_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite slave
  // ---------------------------------------------------------------------------
  rca_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .alive         (agent_ready),
    .irq_level     (irq_level),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_ok        (ack_ok),
    .ack_rdata     (ack_rdata)
  );

endmodule
