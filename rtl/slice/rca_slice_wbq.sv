// ============================================================================
// rca_slice_wbq.sv
// Writeback queue and walk marker
// ============================================================================

module rca_slice_wbq
  import rca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n_q,
  input  logic                               scan_en,

  input  logic [BANKS-1:0]                   rec_valid,
  output logic [BANKS-1:0]                   rec_full,
  input  logic [BANKS-1:0][BLOCK_W-1:0]      rec_block,
  input  logic [BANKS-1:0][LINES-1:0]        rec_mask,
  input  logic [BANKS-1:0][REGION_W-1:0]     rec_region,
  input  logic [BANKS-1:0]                   rec_parity,
  input  logic [BANKS-1:0]                   rec_walk,

  input  logic                               walk_start,
  input  logic [REGION_W-1:0]                walk_region,
  input  logic                               walk_parity,
  input  logic [BANKS-1:0]                   walk_done,
  output logic                               walk_end,

  input  logic [REGIONS-1:0]                 live,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    open_epoch,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    closing_epoch,

  output logic                               wb_valid,
  input  logic                               wb_ready,
  output logic                               wb_marker,
  output logic [BLOCK_W-1:0]                 wb_block,
  output logic [LINES-1:0]                   wb_mask,
  output logic [REGION_W-1:0]                wb_region,
  output logic [EPOCH_W-1:0]                 wb_epoch,
  output logic                               ev_evict
);

  // --------------------------------------------------------------------------
  // Two-entry queue per bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                head_valid;
  logic [BANKS-1:0][BLOCK_W-1:0]   head_block;
  logic [BANKS-1:0][LINES-1:0]     head_mask;
  logic [BANKS-1:0][REGION_W-1:0]  head_region;
  logic [BANKS-1:0]                head_parity;
  logic [BANKS-1:0]                head_walk;
  logic [BANKS-1:0]                walk_queued;
  logic [BANKS-1:0]                may_pop;
  logic [BANKS-1:0]                pop;

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [1:0]          count;
    logic                push;
    logic                first_clk;
    logic                second_clk;
    logic [BLOCK_W-1:0]  first_block;
    logic [LINES-1:0]    first_mask;
    logic [REGION_W-1:0] first_region;
    logic                first_parity;
    logic                first_walk;
    logic [BLOCK_W-1:0]  second_block;
    logic [LINES-1:0]    second_mask;
    logic [REGION_W-1:0] second_region;
    logic                second_parity;
    logic                second_walk;

    assign rec_full[b] = (count == 2'd2);
    assign push        = rec_valid[b] & !rec_full[b];

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        count <= '0;
      end
      else begin
        count <= count + {1'b0, push} - {1'b0, pop[b]};
      end
    end

    rca_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (!rst_n_q | may_pop[b] | (rec_valid[b] & (count == 2'd0))),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rca_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (!rst_n_q | (rec_valid[b] & (count == 2'd1))),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    // the first entry is the head
    always_ff @(posedge first_clk) begin
      if (!rst_n_q) begin
        first_block  <= '0;
        first_mask   <= '0;
        first_region <= '0;
        first_parity <= 1'b0;
        first_walk   <= 1'b0;
      end
      else if (pop[b]) begin
        first_block  <= (push & (count == 2'd1)) ? rec_block[b]  : second_block;
        first_mask   <= (push & (count == 2'd1)) ? rec_mask[b]   : second_mask;
        first_region <= (push & (count == 2'd1)) ? rec_region[b] : second_region;
        first_parity <= (push & (count == 2'd1)) ? rec_parity[b] : second_parity;
        first_walk   <= (push & (count == 2'd1)) ? rec_walk[b]   : second_walk;
      end
      else if (push & (count == 2'd0)) begin
        first_block  <= rec_block[b];
        first_mask   <= rec_mask[b];
        first_region <= rec_region[b];
        first_parity <= rec_parity[b];
        first_walk   <= rec_walk[b];
      end
    end

    always_ff @(posedge second_clk) begin
      if (!rst_n_q) begin
        second_block  <= '0;
        second_mask   <= '0;
        second_region <= '0;
        second_parity <= 1'b0;
        second_walk   <= 1'b0;
      end
      else if (push & (count == 2'd1) & !pop[b]) begin
        second_block  <= rec_block[b];
        second_mask   <= rec_mask[b];
        second_region <= rec_region[b];
        second_parity <= rec_parity[b];
        second_walk   <= rec_walk[b];
      end
    end

    assign head_valid[b]  = (count != 2'd0);
    assign head_block[b]  = first_block;
    assign head_mask[b]   = first_mask;
    assign head_region[b] = first_region;
    assign head_parity[b] = first_parity;
    assign head_walk[b]   = first_walk;
    // An early eviction of the walked region and epoch counts as a walk
    // record, so the marker leaves after it.
    assign walk_queued[b] = ((count != 2'd0) & (first_walk | ((first_region == walk_region) & (first_parity == walk_parity))))
                          | ((count == 2'd2) & (second_walk | ((second_region == walk_region) & (second_parity == walk_parity))));
  end

  // --------------------------------------------------------------------------
  // Round-robin pick and marker
  // --------------------------------------------------------------------------

  logic                 walk_active;
  logic                 marker_ready;
  logic                 take;
  logic [BANKS-1:0]     grant;
  logic [BANK_BITS-1:0] grant_index;
  logic [BANK_BITS-1:0] pointer;
  logic                 any_head;
  logic                 skid_valid;

  // The marker waits for every bank to finish and for every record of the
  // walked region and epoch to leave the queues.
  assign marker_ready = walk_active & (&walk_done) & !(|walk_queued);
  assign any_head     = |head_valid;
  assign take         = !skid_valid & (marker_ready | any_head);

  always_comb begin
    grant       = '0;
    grant_index = '0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      logic [BANK_BITS-1:0] index;
      index = pointer + BANK_BITS'(step);
      if (head_valid[index]) begin
        grant        = '0;
        grant[index] = 1'b1;
        grant_index  = index;
      end
    end
  end

  // The head entries' gates take the grant alone and leave the marker,
  // which waits on the walk of every bank, to the pop.
  assign may_pop = skid_valid ? '0 : grant;
  assign pop     = (take & !marker_ready) ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pointer     <= '0;
      walk_active <= 1'b0;
      walk_end    <= 1'b0;
    end
    else begin
      walk_end <= take & marker_ready;
      if (take & !marker_ready) begin
        pointer <= grant_index + BANK_BITS'(1);
      end
      if (walk_start) begin
        walk_active <= 1'b1;
      end
      else if (take & marker_ready) begin
        walk_active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Picked record and epoch lookup
  // --------------------------------------------------------------------------

  // The open epoch is taken when the region has one and the parity matches
  // its bit 0, otherwise the closing epoch.
  logic [BLOCK_W-1:0]  pick_block;
  logic [LINES-1:0]    pick_mask;
  logic [REGION_W-1:0] pick_region;
  logic                pick_parity;
  logic [EPOCH_W-1:0]  pick_epoch;
  logic                pick_evict;

  assign pick_block  = marker_ready ? '0 : head_block[grant_index];
  assign pick_mask   = marker_ready ? '0 : head_mask[grant_index];
  assign pick_region = marker_ready ? walk_region : head_region[grant_index];
  assign pick_parity = marker_ready ? walk_parity : head_parity[grant_index];
  assign pick_evict  = !marker_ready & !head_walk[grant_index];
  assign pick_epoch  = (live[pick_region] & (open_epoch[pick_region][0] == pick_parity))
                     ? open_epoch[pick_region]
                     : closing_epoch[pick_region];

  // --------------------------------------------------------------------------
  // Output register and skid entry
  // --------------------------------------------------------------------------

  // The skid entry keeps wb_ready away from the queues. The ready input
  // only steers the output register.
  logic                out_load;
  logic                out_evict;
  logic                skid_clk;
  logic                skid_marker;
  logic [BLOCK_W-1:0]  skid_block;
  logic [LINES-1:0]    skid_mask;
  logic [REGION_W-1:0] skid_region;
  logic [EPOCH_W-1:0]  skid_epoch;
  logic                skid_evict;

  assign out_load = !wb_valid | wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      wb_valid  <= 1'b0;
      wb_marker <= 1'b0;
      wb_block  <= '0;
      wb_mask   <= '0;
      wb_region <= '0;
      wb_epoch  <= '0;
      out_evict <= 1'b0;
    end
    else if (out_load) begin
      if (skid_valid) begin
        wb_valid  <= 1'b1;
        wb_marker <= skid_marker;
        wb_block  <= skid_block;
        wb_mask   <= skid_mask;
        wb_region <= skid_region;
        wb_epoch  <= skid_epoch;
        out_evict <= skid_evict;
      end
      else begin
        wb_valid  <= take;
        wb_marker <= marker_ready;
        wb_block  <= pick_block;
        wb_mask   <= pick_mask;
        wb_region <= pick_region;
        wb_epoch  <= pick_epoch;
        out_evict <= pick_evict;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      if (out_load) begin
        skid_valid <= 1'b0;
      end
    end
    else if (take & !out_load) begin
      skid_valid <= 1'b1;
    end
  end

  // The skid gate opens while the skid is empty and a record or a walk is
  // pending. The marker's terms from every bank and wb_ready, a late input,
  // stay in the load condition.
  rca_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n_q | (!skid_valid & (any_head | walk_active))),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n_q) begin
      skid_marker <= 1'b0;
      skid_block  <= '0;
      skid_mask   <= '0;
      skid_region <= '0;
      skid_epoch  <= '0;
      skid_evict  <= 1'b0;
    end
    else if (take & !out_load) begin
      skid_marker <= marker_ready;
      skid_block  <= pick_block;
      skid_mask   <= pick_mask;
      skid_region <= pick_region;
      skid_epoch  <= pick_epoch;
      skid_evict  <= pick_evict;
    end
  end

  // The eviction event follows its transfer by one cycle to keep wb_ready
  // off every output path.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ev_evict <= 1'b0;
    end
    else begin
      ev_evict <= wb_valid & wb_ready & out_evict;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n_q) (wb_valid & !wb_ready) |=> wb_valid && $stable(wb_block) && $stable(wb_marker));

endmodule
