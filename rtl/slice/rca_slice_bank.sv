// ============================================================================
// rca_slice_bank.sv
// Dirty-table bank with its read-modify-write loop
// ============================================================================

module rca_slice_bank
  import rca_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,
  input  logic [2:0]           slice_id,

  input  logic                 e1_valid,
  input  logic [BANK_BITS-1:0] e1_bank,
  input  logic [SET_BITS-1:0]  e1_set,
  input  logic [WAY_TAG_W-1:0] e1_tag,
  input  logic [4:0]           e1_line,
  input  logic [REGION_W-1:0]  e1_region,
  input  logic                 e1_parity,
  input  logic                 e1_quick,
  output logic                 e2_ready,

  input  logic                 walk_start,
  input  logic [REGION_W-1:0]  walk_region,
  input  logic                 walk_parity,
  input  logic                 front_pending,
  input  logic                 walk_end,
  output logic                 walk_done,

  output logic                 rec_valid,
  input  logic                 rec_full,
  output logic [BLOCK_W-1:0]   rec_block,
  output logic [LINES-1:0]     rec_mask,
  output logic [REGION_W-1:0]  rec_region,
  output logic                 rec_parity,
  output logic                 rec_walk,

  output logic                 init_done
);

  localparam logic [BANK_BITS-1:0] BANK_ID = BANK_BITS'(BANK);

  // --------------------------------------------------------------------------
  // E2 entry register and skid entry
  // --------------------------------------------------------------------------

  logic                 take;
  logic                 h_taken;

  logic                 h_valid;
  logic [SET_BITS-1:0]  h_set;
  logic [WAY_TAG_W-1:0] h_tag;
  logic [4:0]           h_line;
  logic [REGION_W-1:0]  h_region;
  logic                 h_parity;
  logic                 h_quick;

  logic                 k_valid;
  logic [SET_BITS-1:0]  k_set;
  logic [WAY_TAG_W-1:0] k_tag;
  logic [4:0]           k_line;
  logic [REGION_W-1:0]  k_region;
  logic                 k_parity;

  logic                 h_load;
  logic                 k_load;
  logic                 k_next;
  logic                 skid_clk;

  assign take   = e1_valid & (e1_bank == BANK_ID) & e2_ready;
  assign h_load = !h_valid | h_taken;
  assign k_load = h_valid & !h_taken & take;
  assign k_next = k_load | (k_valid & !h_load);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      h_valid  <= 1'b0;
      h_set    <= '0;
      h_tag    <= '0;
      h_line   <= '0;
      h_region <= '0;
      h_parity <= 1'b0;
      h_quick  <= 1'b0;
    end
    else if (h_load) begin
      if (k_valid) begin
        h_valid  <= 1'b1;
        h_set    <= k_set;
        h_tag    <= k_tag;
        h_line   <= k_line;
        h_region <= k_region;
        h_parity <= k_parity;
        h_quick  <= 1'b0;
      end
      else begin
        h_valid  <= take;
        h_set    <= e1_set;
        h_tag    <= e1_tag;
        h_line   <= e1_line;
        h_region <= e1_region;
        h_parity <= e1_parity;
        h_quick  <= e1_quick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      k_valid  <= 1'b0;
      e2_ready <= 1'b0;
    end
    else begin
      k_valid  <= k_next;
      e2_ready <= !k_next;
    end
  end

  // The skid gate leaves out h_taken, which comes from the merge buffer's
  // match, and the load condition keeps it.
  rca_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n_q | (h_valid & take)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n_q) begin
      k_set    <= '0;
      k_tag    <= '0;
      k_line   <= '0;
      k_region <= '0;
      k_parity <= 1'b0;
    end
    else if (k_load) begin
      k_set    <= e1_set;
      k_tag    <= e1_tag;
      k_line   <= e1_line;
      k_region <= e1_region;
      k_parity <= e1_parity;
    end
  end

  // --------------------------------------------------------------------------
  // E3 merge buffer
  // --------------------------------------------------------------------------

  logic                 upd_valid;
  logic                 upd_walk;
  logic [SET_BITS-1:0]  upd_set;
  logic [WAY_TAG_W-1:0] upd_tag;
  logic [REGION_W-1:0]  upd_region;
  logic                 upd_parity;
  logic [LINES-1:0]     upd_mask;

  logic                 pick_valid;
  logic                 pick_take;
  logic [SET_BITS-1:0]  pick_set;
  logic [WAY_TAG_W-1:0] pick_tag;
  logic [REGION_W-1:0]  pick_region;
  logic                 pick_parity;
  logic [LINES-1:0]     pick_mask;
  logic                 merge_holds_walk;
  logic                 merge_empty;

  rca_slice_merge u_merge (
    .clk           (clk),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .in_valid      (h_valid),
    .in_set        (h_set),
    .in_tag        (h_tag),
    .in_region     (h_region),
    .in_parity     (h_parity),
    .in_line       (h_line),
    .in_taken      (h_taken),
    .pick_valid    (pick_valid),
    .pick_take     (pick_take),
    .pick_set      (pick_set),
    .pick_tag      (pick_tag),
    .pick_region   (pick_region),
    .pick_parity   (pick_parity),
    .pick_mask     (pick_mask),
    .walk_region   (walk_region),
    .walk_parity   (walk_parity),
    .holds_walk    (merge_holds_walk),
    .empty         (merge_empty)
  );

  // --------------------------------------------------------------------------
  // Slot arbitration
  // --------------------------------------------------------------------------

  logic                init_active;
  logic [SET_BITS-1:0] init_set;
  logic [3:0]          hold_valid;
  logic                hold_empty;
  logic                evict_valid;
  logic                merge_free;
  logic                walk_free;
  logic                walker_want;
  logic                walker_grant;
  logic [SET_BITS-1:0] walker_set;
  logic                read_go;
  logic [1:0]          starve;

  assign hold_empty   = (hold_valid == '0);
  assign merge_free   = !init_active & !upd_valid & !evict_valid;
  assign walk_free    = !init_active & !upd_valid & hold_empty;
  assign walker_grant = walk_free & walker_want & (!(merge_free & pick_valid) | (starve == 2'd3));
  assign pick_take    = merge_free & pick_valid & !walker_grant;
  assign read_go      = walker_grant | pick_take;

  // The walker gets at least one read slot in four while it waits.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      starve <= '0;
    end
    else if (walker_grant | !walker_want) begin
      starve <= '0;
    end
    else if (pick_take & (starve != 2'd3)) begin
      starve <= starve + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // E4 read, entry under update
  // --------------------------------------------------------------------------

  logic update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      upd_valid <= 1'b0;
    end
    else begin
      upd_valid <= read_go;
    end
  end

  // The entry under update loads on every edge of its gated clock, which
  // runs in read cycles alone.
  rca_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (!rst_n_q | read_go),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!rst_n_q) begin
      upd_walk   <= 1'b0;
      upd_set    <= '0;
      upd_tag    <= '0;
      upd_region <= '0;
      upd_parity <= 1'b0;
      upd_mask   <= '0;
    end
    else begin
      upd_walk   <= walker_grant;
      upd_set    <= walker_grant ? walker_set  : pick_set;
      upd_tag    <= walker_grant ? '0          : pick_tag;
      upd_region <= walker_grant ? walk_region : pick_region;
      upd_parity <= walker_grant ? walk_parity : pick_parity;
      upd_mask   <= walker_grant ? '0          : pick_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Tag and mask SRAMs
  // --------------------------------------------------------------------------

  logic                tag_ce;
  logic                tag_we;
  logic                mask_ce;
  logic                mask_we;
  logic [SET_BITS-1:0] sram_addr;
  logic [127:0]        tag_rdata;
  logic [127:0]        mask_rdata;
  logic [127:0]        tag_wdata;
  logic [127:0]        mask_wdata;
  logic [127:0]        tag_update;
  logic [127:0]        tag_walk;
  logic [127:0]        mask_update;

  assign tag_ce  = init_active | read_go | upd_valid;
  assign tag_we  = init_active | upd_valid;
  assign mask_ce = init_active | read_go | (upd_valid & !upd_walk);
  assign mask_we = init_active | (upd_valid & !upd_walk);

  always_comb begin
    if (init_active) begin
      sram_addr = init_set;
    end
    else if (upd_valid) begin
      sram_addr = upd_set;
    end
    else if (walker_grant) begin
      sram_addr = walker_set;
    end
    else begin
      sram_addr = pick_set;
    end
  end

  assign tag_wdata  = init_active ? '0 : (upd_walk ? tag_walk : tag_update);
  assign mask_wdata = init_active ? '0 : mask_update;

  rca_sram_256x128 u_tag_ram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (sram_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  rca_sram_256x128 u_mask_ram (
    .clk   (clk),
    .ce    (mask_ce),
    .we    (mask_we),
    .addr  (sram_addr),
    .wdata (mask_wdata),
    .rdata (mask_rdata)
  );

  // --------------------------------------------------------------------------
  // E5 way compare, age, victim and merge
  // --------------------------------------------------------------------------

  logic [3:0]           way_valid;
  logic [1:0]           way_age    [4];
  logic [3:0]           way_parity;
  logic [REGION_W-1:0]  way_region [4];
  logic [WAY_TAG_W-1:0] way_tag    [4];
  logic [LINES-1:0]     way_mask   [4];

  logic [3:0] hit;
  logic       any_hit;
  logic       full;
  logic [3:0] first_free;
  logic [3:0] first_old;
  logic [3:0] victim;
  logic [3:0] fill;
  logic       evict;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_valid[w]  = tag_rdata[32*w + 31];
    assign way_age[w]    = tag_rdata[32*w + 29 +: 2];
    assign way_parity[w] = tag_rdata[32*w + 28];
    assign way_region[w] = tag_rdata[32*w + 23 +: REGION_W];
    assign way_tag[w]    = tag_rdata[32*w +: WAY_TAG_W];
    assign way_mask[w]   = mask_rdata[32*w +: LINES];

    assign hit[w] = way_valid[w] & (way_tag[w] == upd_tag) & (way_region[w] == upd_region)
                  & (way_parity[w] == upd_parity);
  end

  assign any_hit = |hit;
  assign full    = &way_valid;

  assign first_free[0] = !way_valid[0];
  assign first_free[1] = !way_valid[1] & way_valid[0];
  assign first_free[2] = !way_valid[2] & (&way_valid[1:0]);
  assign first_free[3] = !way_valid[3] & (&way_valid[2:0]);

  assign first_old[0] = (way_age[0] == 2'd3);
  assign first_old[1] = (way_age[1] == 2'd3) & !first_old[0];
  assign first_old[2] = (way_age[2] == 2'd3) & !(|first_old[1:0]);
  assign first_old[3] = (way_age[3] == 2'd3) & !(|first_old[2:0]);

  assign victim    = full ? first_old : first_free;
  assign fill      = any_hit ? hit : victim;
  assign evict     = !any_hit & full;

  // A hit ages the ways younger than the one hit. A fill counts as age 3,
  // so it ages every other valid way below 3, and a full set always holds
  // a way of age 3.
  for (genvar w = 0; w < 4; w++) begin : g_write
    logic [3:0] younger;
    logic       grow;
    logic [1:0] age_next;

    for (genvar x = 0; x < 4; x++) begin : g_younger
      assign younger[x] = hit[x] & (way_age[w] < way_age[x]);
    end

    assign grow     = any_hit ? (|younger) : (way_valid[w] & (way_age[w] != 2'd3));
    assign age_next = grow ? way_age[w] + 2'd1 : way_age[w];

    assign tag_update[32*w +: 32] = fill[w]
                                  ? {1'b1, 2'b00, upd_parity, upd_region, upd_tag}
                                  : {way_valid[w], age_next, way_parity[w], way_region[w], way_tag[w]};

    assign mask_update[32*w +: 32] = hit[w]
                                   ? (way_mask[w] | upd_mask)
                                   : (fill[w] ? upd_mask : way_mask[w]);
  end

  // --------------------------------------------------------------------------
  // E5 walk write
  // --------------------------------------------------------------------------

  logic [3:0] walk_match;

  for (genvar w = 0; w < 4; w++) begin : g_walk_way
    assign walk_match[w] = way_valid[w] & (way_region[w] == upd_region) & (way_parity[w] == upd_parity);

    assign tag_walk[32*w +: 32] = {way_valid[w] & !walk_match[w], tag_rdata[32*w +: 31]};
  end

  // --------------------------------------------------------------------------
  // Writeback holding registers
  // --------------------------------------------------------------------------

  // Walk and eviction records wait apart, so that a walk set still draining
  // toward the queue does not hold up the merge buffer's updates.
  logic                 walk_write;
  logic                 merge_write;
  logic                 walk_clk;
  logic                 evict_clk;
  logic [SET_BITS-1:0]  hold_set;
  logic [WAY_TAG_W-1:0] hold_tag    [4];
  logic [REGION_W-1:0]  hold_region [4];
  logic [3:0]           hold_parity;
  logic [LINES-1:0]     hold_mask   [4];
  logic [3:0]           hold_first;

  logic [SET_BITS-1:0]  evict_set;
  logic [WAY_TAG_W-1:0] evict_tag;
  logic [REGION_W-1:0]  evict_region;
  logic                 evict_parity;
  logic [LINES-1:0]     evict_mask;

  logic                 push;

  assign walk_write  = upd_valid & upd_walk;
  assign merge_write = upd_valid & !upd_walk;

  // Each holding register loads on every write cycle of its kind, which
  // keeps the clock gate enables off the read-modify-write path. A write
  // only follows a read that found its holding register empty.
  rca_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (!rst_n_q | walk_write),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  rca_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (!rst_n_q | merge_write),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n_q) begin
      hold_set    <= '0;
      hold_parity <= '0;
      for (int w = 0; w < 4; w++) begin
        hold_tag[w]    <= '0;
        hold_region[w] <= '0;
        hold_mask[w]   <= '0;
      end
    end
    else begin
      hold_set    <= upd_set;
      hold_parity <= way_parity;
      for (int w = 0; w < 4; w++) begin
        hold_tag[w]    <= way_tag[w];
        hold_region[w] <= way_region[w];
        hold_mask[w]   <= way_mask[w];
      end
    end
  end

  always_ff @(posedge evict_clk) begin
    if (!rst_n_q) begin
      evict_set    <= '0;
      evict_tag    <= '0;
      evict_region <= '0;
      evict_parity <= 1'b0;
      evict_mask   <= '0;
    end
    else begin
      evict_set    <= upd_set;
      evict_tag    <= '0;
      evict_region <= '0;
      evict_parity <= 1'b0;
      evict_mask   <= '0;
      for (int w = 0; w < 4; w++) begin
        if (first_old[w]) begin
          evict_tag    <= way_tag[w];
          evict_region <= way_region[w];
          evict_parity <= way_parity[w];
          evict_mask   <= way_mask[w];
        end
      end
    end
  end

  assign hold_first[0] = hold_valid[0];
  assign hold_first[1] = hold_valid[1] & !hold_valid[0];
  assign hold_first[2] = hold_valid[2] & !(|hold_valid[1:0]);
  assign hold_first[3] = hold_valid[3] & !(|hold_valid[2:0]);

  assign rec_valid = evict_valid | !hold_empty;
  assign rec_walk  = !evict_valid;
  assign push      = rec_valid & !rec_full;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      hold_valid  <= '0;
      evict_valid <= 1'b0;
    end
    else begin
      if (walk_write) begin
        hold_valid <= walk_match;
      end
      else if (push & !evict_valid) begin
        hold_valid <= hold_valid & ~hold_first;
      end
      if (merge_write) begin
        evict_valid <= evict;
      end
      else if (push) begin
        evict_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    logic [WAY_TAG_W-1:0] tag_out;
    logic [SET_BITS-1:0]  set_out;
    tag_out    = '0;
    set_out    = hold_set;
    rec_mask   = '0;
    rec_region = '0;
    rec_parity = 1'b0;
    if (evict_valid) begin
      tag_out    = evict_tag;
      set_out    = evict_set;
      rec_mask   = evict_mask;
      rec_region = evict_region;
      rec_parity = evict_parity;
    end
    else begin
      for (int w = 0; w < 4; w++) begin
        if (hold_first[w]) begin
          tag_out    = tag_out | hold_tag[w];
          rec_mask   = rec_mask | hold_mask[w];
          rec_region = rec_region | hold_region[w];
          rec_parity = rec_parity | hold_parity[w];
        end
      end
    end
    rec_block = {tag_out[TAG_USED-1:0], set_out, BANK_ID, slice_id};
  end

  // --------------------------------------------------------------------------
  // Walker
  // --------------------------------------------------------------------------

  logic local_pending;
  logic walk_records;

  assign local_pending = (h_valid & (h_region == walk_region) & (h_parity == walk_parity))
                       | (k_valid & (k_region == walk_region) & (k_parity == walk_parity))
                       | merge_holds_walk
                       | (upd_valid & !upd_walk & (upd_region == walk_region) & (upd_parity == walk_parity));

  // A walk is not done while an early eviction of its region and epoch
  // waits in the eviction register.
  assign walk_records = walk_write | !hold_empty
                      | (evict_valid & (evict_region == walk_region) & (evict_parity == walk_parity));

  rca_slice_walker u_walker (
    .clk             (clk),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .walk_start      (walk_start),
    .walk_end        (walk_end),
    .front_pending   (front_pending),
    .local_pending   (local_pending),
    .records_pending (walk_records),
    .want            (walker_want),
    .grant           (walker_grant),
    .set             (walker_set),
    .done            (walk_done)
  );

  // --------------------------------------------------------------------------
  // Tag clear after reset
  // --------------------------------------------------------------------------

  logic init_clk;

  rca_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (!rst_n_q | init_active),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n_q) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end
    else begin
      init_set <= init_set + SET_BITS'(1);
      if (init_set == '1) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A notification that reached E2 without waiting, into an idle bank, is
  // read at E4 and written with its line at E5.
  logic quick_alloc;

  assign quick_alloc = h_valid & h_quick & merge_empty & !upd_valid & !evict_valid & !init_active & !walker_want;

  function automatic logic written(
    input logic [127:0]         tags,
    input logic [127:0]         masks,
    input logic [WAY_TAG_W-1:0] key_tag,
    input logic [REGION_W-1:0]  key_region,
    input logic                 key_parity,
    input logic [4:0]           key_line
  );
    logic found;
    found = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (tags[32*w + 31] & (tags[32*w +: WAY_TAG_W] == key_tag) & (tags[32*w + 23 +: REGION_W] == key_region)
          & (tags[32*w + 28] == key_parity) & masks[32*w + int'(key_line)]) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n_q)
    ($past(quick_alloc) && !walker_want) |->
      (tag_ce && !tag_we && (sram_addr == $past(h_set))));

  assert property (@(posedge clk) disable iff (!rst_n_q)
    ($past(quick_alloc, 2) && !$past(walker_want)) |->
      (tag_we && mask_we && !upd_walk && (sram_addr == $past(h_set, 2))
       && written(tag_wdata, mask_wdata, $past(h_tag, 2), $past(h_region, 2), $past(h_parity, 2), $past(h_line, 2))));

  assert property (@(posedge clk) disable iff (!rst_n_q) upd_valid |-> !read_go);
  assert property (@(posedge clk) disable iff (!rst_n_q) (upd_valid & !upd_walk & full) |-> ((first_old & (first_old - 1'b1)) == '0) && (first_old != '0));
  assert property (@(posedge clk) disable iff (!rst_n_q) (upd_valid & !upd_walk) |-> ((hit & (hit - 1'b1)) == '0));

endmodule
