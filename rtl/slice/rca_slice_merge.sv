// ============================================================================
// rca_slice_merge.sv
// Four-entry merge buffer of one bank
// ============================================================================

module rca_slice_merge
  import rca_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n_q,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [SET_BITS-1:0]  in_set,
  input  logic [WAY_TAG_W-1:0] in_tag,
  input  logic [REGION_W-1:0]  in_region,
  input  logic                 in_parity,
  input  logic [4:0]           in_line,
  output logic                 in_taken,

  output logic                 pick_valid,
  input  logic                 pick_take,
  output logic [SET_BITS-1:0]  pick_set,
  output logic [WAY_TAG_W-1:0] pick_tag,
  output logic [REGION_W-1:0]  pick_region,
  output logic                 pick_parity,
  output logic [LINES-1:0]     pick_mask,

  input  logic [REGION_W-1:0]  walk_region,
  input  logic                 walk_parity,
  output logic                 holds_walk,
  output logic                 empty
);

  localparam int N = MERGE_ENTRIES;

  logic [N-1:0]         valid;
  logic [SET_BITS-1:0]  set    [N];
  logic [WAY_TAG_W-1:0] tag    [N];
  logic [REGION_W-1:0]  region [N];
  logic [N-1:0]         parity;
  logic [LINES-1:0]     mask   [N];

  // older[i][j] is set while entry i was allocated before entry j
  logic [N-1:0]         older  [N];

  // --------------------------------------------------------------------------
  // Match and allocate
  // --------------------------------------------------------------------------

  // An entry picked for its read still matches in that cycle, and the line
  // is forwarded into its write through pick_mask. The entry in its write
  // cycle has left the buffer, and a notification then takes a new entry.
  logic [LINES-1:0] line_bit;
  logic [N-1:0]     match;
  logic             any_match;
  logic [N-1:0]     free;
  logic [N-1:0]     alloc;
  logic             allocate;

  assign line_bit = LINES'(1) << in_line;

  for (genvar i = 0; i < N; i++) begin : g_match
    assign match[i] = valid[i] & (set[i] == in_set) & (tag[i] == in_tag)
                    & (region[i] == in_region) & (parity[i] == in_parity);
    assign free[i]  = !valid[i];
  end

  assign any_match = |match;

  // lowest free entry
  always_comb begin
    alloc = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (free[i]) begin
        alloc = '0;
        alloc[i] = 1'b1;
      end
    end
  end

  assign allocate = in_valid & !any_match & (|free);
  assign in_taken = in_valid & (any_match | (|free));

  // --------------------------------------------------------------------------
  // Oldest waiting entry
  // --------------------------------------------------------------------------

  logic [N-1:0] oldest;

  for (genvar i = 0; i < N; i++) begin : g_oldest
    logic [N-1:0] ahead;
    for (genvar j = 0; j < N; j++) begin : g_before
      assign ahead[j] = valid[j] & older[j][i];
    end
    assign oldest[i] = valid[i] & !(|ahead);
  end

  assign pick_valid = |valid;

  always_comb begin
    pick_set    = '0;
    pick_tag    = '0;
    pick_region = '0;
    pick_parity = 1'b0;
    pick_mask   = '0;
    for (int i = 0; i < N; i++) begin
      if (oldest[i]) begin
        pick_set    = pick_set | set[i];
        pick_tag    = pick_tag | tag[i];
        pick_region = pick_region | region[i];
        pick_parity = pick_parity | parity[i];
        pick_mask   = pick_mask | mask[i] | (match[i] & in_valid ? line_bit : '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The gates see the valid flags alone and leave the match to the load
  // conditions, since the match and forward path is held to one cycle.
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic                 leave;
    logic                 key_clk;
    logic                 mask_clk;
    logic [SET_BITS-1:0]  entry_set;
    logic [WAY_TAG_W-1:0] entry_tag;
    logic [REGION_W-1:0]  entry_region;
    logic                 entry_parity;
    logic [LINES-1:0]     entry_mask;

    assign leave = pick_take & oldest[i];

    rca_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (!rst_n_q | (in_valid & alloc[i])),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    rca_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (!rst_n_q | (in_valid & (valid[i] | alloc[i]))),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        valid[i] <= 1'b0;
        older[i] <= '0;
      end
      else if (allocate & alloc[i]) begin
        valid[i] <= 1'b1;
        older[i] <= '0;
      end
      else begin
        if (leave) begin
          valid[i] <= 1'b0;
        end
        if (allocate) begin
          older[i] <= older[i] | alloc;
        end
      end
    end

    always_ff @(posedge key_clk) begin
      if (!rst_n_q) begin
        entry_set    <= '0;
        entry_tag    <= '0;
        entry_region <= '0;
        entry_parity <= 1'b0;
      end
      else if (allocate & alloc[i]) begin
        entry_set    <= in_set;
        entry_tag    <= in_tag;
        entry_region <= in_region;
        entry_parity <= in_parity;
      end
    end

    always_ff @(posedge mask_clk) begin
      if (!rst_n_q) begin
        entry_mask <= '0;
      end
      else if (allocate & alloc[i]) begin
        entry_mask <= line_bit;
      end
      else if (in_valid & match[i]) begin
        entry_mask <= entry_mask | line_bit;
      end
    end

    assign set[i]    = entry_set;
    assign tag[i]    = entry_tag;
    assign region[i] = entry_region;
    assign parity[i] = entry_parity;
    assign mask[i]   = entry_mask;
  end

  // --------------------------------------------------------------------------
  // Walk drain
  // --------------------------------------------------------------------------

  logic [N-1:0] of_walk;

  for (genvar i = 0; i < N; i++) begin : g_walk
    assign of_walk[i] = valid[i] & (region[i] == walk_region) & (parity[i] == walk_parity);
  end

  assign holds_walk = |of_walk;
  assign empty      = !(|valid);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n_q) (match & (match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n_q) pick_valid |-> (oldest != '0) && ((oldest & (oldest - 1'b1)) == '0));

endmodule
