// ============================================================================
// rca_egress.sv
// Host-link egress registers with a skid pair
// ============================================================================

module rca_egress
  import rca_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // stamped pair from the sequence stage
  output logic                      accept,
  input  logic [1:0]                lane_valid,
  input  logic                      lane_closed,
  input  logic [1:0][BLOCK_W-1:0]   lane_block,
  input  logic [1:0][LINES-1:0]     lane_mask,
  input  logic [1:0][REGION_W-1:0]  lane_region,
  input  logic [1:0][EPOCH_W-1:0]   lane_epoch,
  input  logic [1:0][TAG_W-1:0]     lane_tag,

  // host link
  output logic [1:0]                hl_wb_valid,
  input  logic                      hl_wb_ready,
  output logic [1:0]                hl_wb_kind,
  output logic [2*BLOCK_W-1:0]      hl_wb_block,
  output logic [2*LINES-1:0]        hl_wb_mask,
  output logic [2*REGION_W-1:0]     hl_wb_region,
  output logic [2*EPOCH_W-1:0]      hl_wb_epoch,
  output logic [2*TAG_W-1:0]        hl_wb_tag,

  // records sent this cycle
  output logic [1:0]                sent_writeback,
  output logic                      sent_closed
);

  localparam int PAIR_W = 1 + 2 * (BLOCK_W + LINES + REGION_W + EPOCH_W + TAG_W);

  logic [PAIR_W-1:0] lane_pair;
  logic [PAIR_W-1:0] out_pair_q;
  logic [PAIR_W-1:0] skid_pair_q;
  logic [1:0]        out_valid_q;
  logic [1:0]        skid_valid_q;
  logic              out_free;
  logic              take;
  logic              skid_clk;

  assign lane_pair = {lane_closed, lane_block, lane_mask, lane_region, lane_epoch, lane_tag};
  assign accept    = (skid_valid_q == '0);
  assign take      = (lane_valid != '0) && accept;
  assign out_free  = (out_valid_q == '0) || hl_wb_ready;

  // Output and skid registers
  // The sequence stage sees only the registered skid state, so hl_wb_ready
  // drives nothing but these load enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q  <= '0;
      skid_valid_q <= '0;
    end
    else begin
      if (out_free) begin
        if (skid_valid_q != '0) begin
          out_valid_q  <= skid_valid_q;
          skid_valid_q <= '0;
        end
        else begin
          out_valid_q <= take ? lane_valid : 2'b00;
        end
      end
      else if (take) begin
        skid_valid_q <= lane_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_pair_q <= (skid_valid_q != '0) ? skid_pair_q : lane_pair;
    end
  end

  // The skid gate leaves out hl_wb_ready and the lane flags, which arrive
  // late, and the load condition keeps them.
  rca_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!rst_n | ((out_valid_q != '0) & accept)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (!out_free && take) begin
      skid_pair_q <= lane_pair;
    end
  end

  assign hl_wb_valid = out_valid_q;
  assign {hl_wb_kind[0], hl_wb_block, hl_wb_mask, hl_wb_region, hl_wb_epoch, hl_wb_tag} = out_pair_q;
  assign hl_wb_kind[1] = REC_WRITEBACK;

  // Records sent
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      sent_writeback[j] = out_valid_q[j] && hl_wb_ready && (hl_wb_kind[j] == REC_WRITEBACK);
    end
    sent_closed = out_valid_q[0] && hl_wb_ready && (hl_wb_kind[0] == REC_CLOSED);
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hl_wb_valid[1] |-> hl_wb_valid[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) hl_wb_valid[1] |-> (hl_wb_tag[2*TAG_W-1:TAG_W] == (hl_wb_tag[TAG_W-1:0] + 32'd1)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (hl_wb_valid != '0) && !hl_wb_ready |=> $stable(hl_wb_valid) && $stable(out_pair_q));

endmodule
