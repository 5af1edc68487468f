// ============================================================================
// rca_slice_front.sv
// Notification and completion port registers
// ============================================================================

module rca_slice_front
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n_q,
  input  logic                scan_en,
  input  logic                init_done,
  input  logic                near_full,
  input  logic [REGIONS-1:0]  walk_begun,
  input  logic [REGIONS-1:0]  begun_parity,
  input  logic [REGION_W-1:0] walk_region,
  input  logic                walk_parity,

  input  logic                fab_ntf_valid,
  output logic                fab_ntf_ready,
  input  logic [LINE_W-1:0]   fab_ntf_addr,
  input  logic [REGION_W-1:0] fab_ntf_region,
  input  logic [EPOCH_W-1:0]  fab_ntf_epoch,

  input  logic                fab_cpl_valid,
  output logic                fab_cpl_ready,
  input  logic [REGION_W-1:0] fab_cpl_region,
  input  logic [EPOCH_W-1:0]  fab_cpl_epoch,

  output logic                head_valid,
  input  logic                head_hold,
  output logic [LINE_W-1:0]   head_addr,
  output logic [REGION_W-1:0] head_region,
  output logic [EPOCH_W-1:0]  head_epoch,
  output logic                head_late,
  output logic                head_quick,

  output logic                inc_valid,
  output logic [REGION_W-1:0] inc_region,
  output logic                inc_parity,

  output logic                dec_valid,
  output logic [REGION_W-1:0] dec_region,
  output logic [EPOCH_W-1:0]  dec_epoch,

  output logic                front_pending
);

  // --------------------------------------------------------------------------
  // Notification port register and skid entry
  // --------------------------------------------------------------------------

  // The port register is the head toward E1. The skid entry takes the one
  // notification that the registered ready lets in while the head waits.
  logic                accept;
  logic                head_load;
  logic                head_fresh;
  logic                head_late_q;

  logic                skid_valid;
  logic                skid_fresh;
  logic [LINE_W-1:0]   skid_addr;
  logic [REGION_W-1:0] skid_region;
  logic [EPOCH_W-1:0]  skid_epoch;
  logic                skid_late_q;
  logic                skid_late;
  logic                skid_next;
  logic                skid_load;
  logic                skid_clk;

  assign accept    = fab_ntf_valid & fab_ntf_ready;
  assign head_load = !head_valid | !head_hold;
  assign skid_next = (skid_valid & !head_load) | (head_valid & !head_load & accept);
  assign skid_load = head_valid & !head_load & !skid_valid;

  // The late mark is taken in a notification's first cycle and tells
  // whether the walk of its own epoch had begun when it was accepted. A
  // notification of the open epoch is never late, even if it still waits
  // when that epoch closes.
  assign head_late  = head_fresh ? (walk_begun[head_region] & (begun_parity[head_region] == head_epoch[0])) : head_late_q;
  assign skid_late  = skid_fresh ? (walk_begun[skid_region] & (begun_parity[skid_region] == skid_epoch[0])) : skid_late_q;
  assign head_quick = head_fresh;

  // The data registers load on register-driven enables alone, so the port
  // inputs only reach their D pins and the valid flags.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      head_valid  <= 1'b0;
      head_fresh  <= 1'b0;
      head_addr   <= '0;
      head_region <= '0;
      head_epoch  <= '0;
      head_late_q <= 1'b0;
    end
    else if (head_load) begin
      head_valid  <= skid_valid | accept;
      head_fresh  <= !skid_valid & accept;
      head_late_q <= skid_late;
      head_addr   <= skid_valid ? skid_addr   : fab_ntf_addr;
      head_region <= skid_valid ? skid_region : fab_ntf_region;
      head_epoch  <= skid_valid ? skid_epoch  : fab_ntf_epoch;
    end
    else begin
      head_fresh  <= 1'b0;
      head_late_q <= head_late;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      skid_valid  <= 1'b0;
      skid_fresh  <= 1'b0;
      skid_late_q <= 1'b0;
    end
    else begin
      skid_valid  <= skid_next;
      skid_fresh  <= head_valid & !head_load & accept;
      skid_late_q <= skid_late;
    end
  end

  // The skid's address, region and epoch load on every edge of their
  // gated clock.
  rca_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n_q | skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!rst_n_q) begin
      skid_addr   <= '0;
      skid_region <= '0;
      skid_epoch  <= '0;
    end
    else begin
      skid_addr   <= fab_ntf_addr;
      skid_region <= fab_ntf_region;
      skid_epoch  <= fab_ntf_epoch;
    end
  end

  // --------------------------------------------------------------------------
  // Registered ready outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fab_ntf_ready <= 1'b0;
      fab_cpl_ready <= 1'b0;
    end
    else begin
      fab_ntf_ready <= init_done & !near_full & !skid_next;
      fab_cpl_ready <= init_done;
    end
  end

  // --------------------------------------------------------------------------
  // Completion port register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      dec_valid  <= 1'b0;
      dec_region <= '0;
      dec_epoch  <= '0;
    end
    else begin
      dec_valid <= fab_cpl_valid & fab_cpl_ready;
      if (fab_cpl_ready) begin
        dec_region <= fab_cpl_region;
        dec_epoch  <= fab_cpl_epoch;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Count and walk drain
  // --------------------------------------------------------------------------

  assign inc_valid  = head_fresh | skid_fresh;
  assign inc_region = skid_fresh ? skid_region : head_region;
  assign inc_parity = skid_fresh ? skid_epoch[0] : head_epoch[0];

  assign front_pending = (head_valid & !head_late & (head_region == walk_region) & (head_epoch[0] == walk_parity))
                       | (skid_valid & !skid_late & (skid_region == walk_region) & (skid_epoch[0] == walk_parity));

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n_q) !(accept & skid_valid));
  assert property (@(posedge clk) disable iff (!rst_n_q) !(head_fresh & skid_fresh));

endmodule
