// ============================================================================
// rca_dlg_ingress.sv
// Delegation message port register and initialization status
// ============================================================================

module rca_dlg_ingress
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [SLICES-1:0]   slice_init_done,
  output logic                init_done,

  input  logic                hl_dlg_valid,
  output logic                hl_dlg_ready,
  input  logic [1:0]          hl_dlg_type,
  input  logic [REGION_W-1:0] hl_dlg_region,
  input  logic [BASE_W-1:0]   hl_dlg_base,
  input  logic [SIZE_W-1:0]   hl_dlg_size,
  input  logic [EPOCH_W-1:0]  hl_dlg_epoch,
  input  logic [TAG_W-1:0]    hl_dlg_tag,

  output logic                msg_valid,
  output logic [1:0]          msg_type,
  output logic [REGION_W-1:0] msg_region,
  output logic [BASE_W-1:0]   msg_base,
  output logic [SIZE_W-1:0]   msg_size,
  output logic [EPOCH_W-1:0]  msg_epoch,
  output logic [TAG_W-1:0]    msg_tag
);

  logic [SLICES-1:0] slice_init_q;
  logic              init_all_q;
  logic              ready_q;
  logic              accept;

  assign accept       = hl_dlg_valid & ready_q;
  assign hl_dlg_ready = ready_q;
  assign init_done    = init_all_q;

  // Initialization and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_init_q <= '0;
      init_all_q   <= 1'b0;
      ready_q      <= 1'b0;
      msg_valid    <= 1'b0;
    end
    else begin
      slice_init_q <= slice_init_done;
      init_all_q   <= &slice_init_q;
      ready_q      <= init_all_q;
      msg_valid    <= accept;
    end
  end

  // Message register
  // The fields are loaded every cycle and qualified by msg_valid alone, so
  // hl_dlg_valid, which arrives late, drives one flop instead of the enables.
  always_ff @(posedge clk) begin
    msg_type   <= hl_dlg_type;
    msg_region <= hl_dlg_region;
    msg_base   <= hl_dlg_base;
    msg_size   <= hl_dlg_size;
    msg_epoch  <= hl_dlg_epoch;
    msg_tag    <= hl_dlg_tag;
  end

endmodule
