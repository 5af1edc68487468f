// ============================================================================
// rca_slice_shadow.sv
// Region table copy and walk command register
// ============================================================================

module rca_slice_shadow
  import rca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n_q,
  input  logic                               scan_en,

  input  logic                               bc_valid,
  input  logic [REGION_W-1:0]                bc_region,
  input  logic                               bc_live,
  input  logic [BASE_W-1:0]                  bc_base,
  input  logic [SIZE_W-1:0]                  bc_size,
  input  logic [EPOCH_W-1:0]                 bc_open_epoch,
  input  logic                               bc_closing,
  input  logic [EPOCH_W-1:0]                 bc_closing_epoch,

  input  logic                               wk_valid,
  input  logic [REGION_W-1:0]                wk_region,
  input  logic                               wk_parity,

  output logic [REGIONS-1:0]                 live,
  output logic [REGIONS-1:0][BASE_W-1:0]     base,
  output logic [REGIONS-1:0][SIZE_W-1:0]     size,
  output logic [REGIONS-1:0][EPOCH_W-1:0]    open_epoch,
  output logic [REGIONS-1:0]                 closing,
  output logic [REGIONS-1:0][EPOCH_W-1:0]    closing_epoch,
  output logic [REGIONS-1:0]                 walk_begun,
  output logic [REGIONS-1:0]                 begun_parity,

  output logic                               walk_start,
  output logic [REGION_W-1:0]                walk_region,
  output logic                               walk_parity
);

  // --------------------------------------------------------------------------
  // Broadcast and walk port registers
  // --------------------------------------------------------------------------

  logic                bc_q_valid;
  logic [REGION_W-1:0] bc_q_region;
  logic                bc_q_live;
  logic [BASE_W-1:0]   bc_q_base;
  logic [SIZE_W-1:0]   bc_q_size;
  logic [EPOCH_W-1:0]  bc_q_open_epoch;
  logic                bc_q_closing;
  logic [EPOCH_W-1:0]  bc_q_closing_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      bc_q_valid         <= 1'b0;
      bc_q_region        <= '0;
      bc_q_live          <= 1'b0;
      bc_q_base          <= '0;
      bc_q_size          <= '0;
      bc_q_open_epoch    <= '0;
      bc_q_closing       <= 1'b0;
      bc_q_closing_epoch <= '0;
    end
    else begin
      bc_q_valid         <= bc_valid;
      bc_q_region        <= bc_region;
      bc_q_live          <= bc_live;
      bc_q_base          <= bc_base;
      bc_q_size          <= bc_size;
      bc_q_open_epoch    <= bc_open_epoch;
      bc_q_closing       <= bc_closing;
      bc_q_closing_epoch <= bc_closing_epoch;
    end
  end

  logic [REGION_W-1:0] wk_q_region;
  logic                wk_q_parity;

  // The walk's region and parity are held from the cycle after walk_start.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      walk_start  <= 1'b0;
      wk_q_region <= '0;
      wk_q_parity <= 1'b0;
      walk_region <= '0;
      walk_parity <= 1'b0;
    end
    else begin
      walk_start  <= wk_valid;
      wk_q_region <= wk_region;
      wk_q_parity <= wk_parity;
      if (walk_start) begin
        walk_region <= wk_q_region;
        walk_parity <= wk_q_parity;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Region entries, one clock gate each
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic                entry_clk;
    logic                write;
    logic                begin_walk;
    logic                entry_live;
    logic [BASE_W-1:0]   entry_base;
    logic [SIZE_W-1:0]   entry_size;
    logic [EPOCH_W-1:0]  entry_open;
    logic                entry_closing;
    logic [EPOCH_W-1:0]  entry_closing_epoch;
    logic                entry_walk_begun;
    logic                entry_walk_parity;

    assign write      = bc_q_valid & (bc_q_region == r);
    assign begin_walk = walk_start & (wk_q_region == r);

    rca_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n_q | write | begin_walk),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n_q) begin
        entry_live          <= 1'b0;
        entry_base          <= '0;
        entry_size          <= '0;
        entry_open          <= '0;
        entry_closing       <= 1'b0;
        entry_closing_epoch <= '0;
      end
      else if (write) begin
        entry_live          <= bc_q_live;
        entry_base          <= bc_q_base;
        entry_size          <= bc_q_size;
        entry_open          <= bc_q_open_epoch;
        entry_closing       <= bc_q_closing;
        entry_closing_epoch <= bc_q_closing_epoch;
      end
    end

    // Every new state of the region ends its walk, since a close is only
    // followed by a broadcast once it has completed.
    always_ff @(posedge entry_clk) begin
      if (!rst_n_q) begin
        entry_walk_begun  <= 1'b0;
        entry_walk_parity <= 1'b0;
      end
      else if (begin_walk) begin
        entry_walk_begun  <= 1'b1;
        entry_walk_parity <= wk_q_parity;
      end
      else if (write) begin
        entry_walk_begun <= 1'b0;
      end
    end

    assign live[r]          = entry_live;
    assign base[r]          = entry_base;
    assign size[r]          = entry_size;
    assign open_epoch[r]    = entry_open;
    assign closing[r]       = entry_closing;
    assign closing_epoch[r] = entry_closing_epoch;
    assign walk_begun[r]    = entry_walk_begun;
    assign begun_parity[r]  = entry_walk_parity;
  end

endmodule
