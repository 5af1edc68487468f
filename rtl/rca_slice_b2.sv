// ============================================================================
// rca_slice_b2.sv
// Written by scripts/derive_b2.py from rtl/rca_slice.sv, the base's file; do not edit.
// One address-interleaved slice of the agent
// ============================================================================

module rca_slice_b2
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
  output logic                    init_done,

  // slice number, tied at the top
  input  logic [2:0]              slice_id
);

  // --------------------------------------------------------------------------
  // Bank count check
  // --------------------------------------------------------------------------

  // The address map has a bank field of one or two bits. Any other bank
  // count instantiates a module that does not exist, which stops elaboration.
  if ((BANKS != 2) && (BANKS != 4)) begin : g_banks_check
    rca_slice_banks_must_be_2_or_4 u_banks_must_be_2_or_4 ();
  end

  // --------------------------------------------------------------------------
  // Reset copy
  // --------------------------------------------------------------------------

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Region shadow
  // --------------------------------------------------------------------------

  logic [REGIONS-1:0]              live;
  logic [REGIONS-1:0][BASE_W-1:0]  base;
  logic [REGIONS-1:0][SIZE_W-1:0]  size;
  logic [REGIONS-1:0][EPOCH_W-1:0] open_epoch;
  logic [REGIONS-1:0]              closing;
  logic [REGIONS-1:0][EPOCH_W-1:0] closing_epoch;
  logic [REGIONS-1:0]              walk_begun;
  logic [REGIONS-1:0]              begun_parity;
  logic                            walk_start;
  logic [REGION_W-1:0]             walk_region;
  logic                            walk_parity;

  rca_slice_shadow u_shadow (
    .clk              (clk),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .bc_valid         (bc_valid),
    .bc_region        (bc_region),
    .bc_live          (bc_live),
    .bc_base          (bc_base),
    .bc_size          (bc_size),
    .bc_open_epoch    (bc_open_epoch),
    .bc_closing       (bc_closing),
    .bc_closing_epoch (bc_closing_epoch),
    .wk_valid         (wk_valid),
    .wk_region        (wk_region),
    .wk_parity        (wk_parity),
    .live             (live),
    .base             (base),
    .size             (size),
    .open_epoch       (open_epoch),
    .closing          (closing),
    .closing_epoch    (closing_epoch),
    .walk_begun       (walk_begun),
    .begun_parity     (begun_parity),
    .walk_start       (walk_start),
    .walk_region      (walk_region),
    .walk_parity      (walk_parity)
  );

  // --------------------------------------------------------------------------
  // E0 ports and in-flight counters
  // --------------------------------------------------------------------------

  logic                near_full;
  logic                head_valid;
  logic                head_hold;
  logic [LINE_W-1:0]   head_addr;
  logic [REGION_W-1:0] head_region;
  logic [EPOCH_W-1:0]  head_epoch;
  logic                head_late;
  logic                head_quick;
  logic                inc_valid;
  logic [REGION_W-1:0] inc_region;
  logic                inc_parity;
  logic                dec_valid;
  logic [REGION_W-1:0] dec_region;
  logic [EPOCH_W-1:0]  dec_epoch;
  logic                dec_zero;
  logic                port_pending;

  rca_slice_front u_front (
    .clk            (clk),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .near_full      (near_full),
    .walk_begun     (walk_begun),
    .begun_parity   (begun_parity),
    .walk_region    (walk_region),
    .walk_parity    (walk_parity),
    .fab_ntf_valid  (fab_ntf_valid),
    .fab_ntf_ready  (fab_ntf_ready),
    .fab_ntf_addr   (fab_ntf_addr),
    .fab_ntf_region (fab_ntf_region),
    .fab_ntf_epoch  (fab_ntf_epoch),
    .fab_cpl_valid  (fab_cpl_valid),
    .fab_cpl_ready  (fab_cpl_ready),
    .fab_cpl_region (fab_cpl_region),
    .fab_cpl_epoch  (fab_cpl_epoch),
    .head_valid     (head_valid),
    .head_hold      (head_hold),
    .head_addr      (head_addr),
    .head_region    (head_region),
    .head_epoch     (head_epoch),
    .head_late      (head_late),
    .head_quick     (head_quick),
    .inc_valid      (inc_valid),
    .inc_region     (inc_region),
    .inc_parity     (inc_parity),
    .dec_valid      (dec_valid),
    .dec_region     (dec_region),
    .dec_epoch      (dec_epoch),
    .front_pending  (port_pending)
  );

  rca_slice_counters u_counters (
    .clk        (clk),
    .rst_n_q    (rst_n_q),
    .scan_en    (scan_en),
    .inc_valid  (inc_valid),
    .inc_region (inc_region),
    .inc_parity (inc_parity),
    .dec_valid  (dec_valid),
    .dec_region (dec_region),
    .dec_parity (dec_epoch[0]),
    .dec_zero   (dec_zero),
    .cl_region  (cl_region),
    .cl_parity  (cl_parity),
    .cl_zero    (cl_zero),
    .near_full  (near_full)
  );

  // --------------------------------------------------------------------------
  // E1 check
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]     bank_ready;
  logic                 e1_valid;
  logic [BANK_BITS-1:0] e1_bank;
  logic [SET_BITS-1:0]  e1_set;
  logic [WAY_TAG_W-1:0] e1_tag;
  logic [4:0]           e1_line;
  logic [REGION_W-1:0]  e1_region;
  logic                 e1_parity;
  logic                 e1_quick;

  rca_slice_check u_check (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .slice_id      (slice_id),
    .head_valid    (head_valid),
    .head_hold     (head_hold),
    .head_addr     (head_addr),
    .head_region   (head_region),
    .head_epoch    (head_epoch),
    .head_late     (head_late),
    .head_quick    (head_quick),
    .live          (live),
    .base          (base),
    .size          (size),
    .open_epoch    (open_epoch),
    .closing       (closing),
    .closing_epoch (closing_epoch),
    .bank_ready    (bank_ready),
    .e1_valid      (e1_valid),
    .e1_bank       (e1_bank),
    .e1_set        (e1_set),
    .e1_tag        (e1_tag),
    .e1_line       (e1_line),
    .e1_region     (e1_region),
    .e1_parity     (e1_parity),
    .e1_quick      (e1_quick),
    .cpl_error     (dec_zero),
    .cpl_region    (dec_region),
    .cpl_epoch     (dec_epoch),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_region    (err_region),
    .err_epoch     (err_epoch),
    .err_second    (err_second)
  );

  // Entries of the walk's region and parity that were accepted before it
  // began and have not yet left E1
  logic front_pending;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      front_pending <= 1'b0;
    end
    else begin
      front_pending <= port_pending | (e1_valid & (e1_region == walk_region) & (e1_parity == walk_parity));
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                rec_valid;
  logic [BANKS-1:0]                rec_full;
  logic [BANKS-1:0][BLOCK_W-1:0]   rec_block;
  logic [BANKS-1:0][LINES-1:0]     rec_mask;
  logic [BANKS-1:0][REGION_W-1:0]  rec_region;
  logic [BANKS-1:0]                rec_parity;
  logic [BANKS-1:0]                rec_walk;
  logic [BANKS-1:0]                walk_done;
  logic [BANKS-1:0]                bank_init_done;
  logic                            walk_end;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rca_slice_bank #(
      .BANK (b)
    ) u_bank (
      .clk           (clk),
      .rst_n_q       (rst_n_q),
      .scan_en       (scan_en),
      .slice_id      (slice_id),
      .e1_valid      (e1_valid),
      .e1_bank       (e1_bank),
      .e1_set        (e1_set),
      .e1_tag        (e1_tag),
      .e1_line       (e1_line),
      .e1_region     (e1_region),
      .e1_parity     (e1_parity),
      .e1_quick      (e1_quick),
      .e2_ready      (bank_ready[b]),
      .walk_start    (walk_start),
      .walk_region   (walk_region),
      .walk_parity   (walk_parity),
      .front_pending (front_pending),
      .walk_end      (walk_end),
      .walk_done     (walk_done[b]),
      .rec_valid     (rec_valid[b]),
      .rec_full      (rec_full[b]),
      .rec_block     (rec_block[b]),
      .rec_mask      (rec_mask[b]),
      .rec_region    (rec_region[b]),
      .rec_parity    (rec_parity[b]),
      .rec_walk      (rec_walk[b]),
      .init_done     (bank_init_done[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_done <= 1'b0;
    end
    else begin
      init_done <= &bank_init_done;
    end
  end

  // --------------------------------------------------------------------------
  // Writeback queue
  // --------------------------------------------------------------------------

  rca_slice_wbq u_wbq (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_full      (rec_full),
    .rec_block     (rec_block),
    .rec_mask      (rec_mask),
    .rec_region    (rec_region),
    .rec_parity    (rec_parity),
    .rec_walk      (rec_walk),
    .walk_start    (walk_start),
    .walk_region   (walk_region),
    .walk_parity   (walk_parity),
    .walk_done     (walk_done),
    .walk_end      (walk_end),
    .live          (live),
    .open_epoch    (open_epoch),
    .closing_epoch (closing_epoch),
    .wb_valid      (wb_valid),
    .wb_ready      (wb_ready),
    .wb_marker     (wb_marker),
    .wb_block      (wb_block),
    .wb_mask       (wb_mask),
    .wb_region     (wb_region),
    .wb_epoch      (wb_epoch),
    .ev_evict      (ev_evict)
  );

endmodule
