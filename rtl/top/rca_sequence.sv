// ============================================================================
// rca_sequence.sv
// Two-of-four record selection, tag stamping and acknowledgement
// ============================================================================

module rca_sequence
  import rca_pkg::*;
#(
  parameter  int TAG_WIDTH = TAG_W,
  localparam int REC_W = 1 + EPOCH_W + REGION_W + LINES + BLOCK_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // heads of the west (slices 0-3) and east (slices 4-7) queues
  input  logic [1:0]             west_valid,
  input  logic [1:0][REC_W-1:0]  west_record,
  output logic [1:0]             west_pop,
  input  logic [1:0]             east_valid,
  input  logic [1:0][REC_W-1:0]  east_record,
  output logic [1:0]             east_pop,

  // CLOSED record of the close engine
  input  logic                   closed_req,
  input  logic [REGION_W-1:0]    closed_region,
  input  logic [EPOCH_W-1:0]     closed_epoch,
  output logic                   closed_grant,
  output logic [2:0]             markers,

  // registered delegation message, for ACK
  input  logic                   msg_valid,
  input  logic [1:0]             msg_type,
  input  logic [REGION_W-1:0]    msg_region,
  input  logic [EPOCH_W-1:0]     msg_epoch,
  input  logic [TAG_WIDTH-1:0]   msg_tag,

  // stamped pair toward the egress
  input  logic                   egress_accept,
  output logic [1:0]             lane_valid,
  output logic                   lane_closed,
  output logic [1:0][BLOCK_W-1:0] lane_block,
  output logic [1:0][LINES-1:0]  lane_mask,
  output logic [1:0][REGION_W-1:0] lane_region,
  output logic [1:0][EPOCH_W-1:0] lane_epoch,
  output logic [1:0][TAG_WIDTH-1:0] lane_tag,

  // sequence state
  output logic [TAG_WIDTH-1:0]   next_tag,
  output logic [TAG_WIDTH-1:0]   acked_tag,

  // ACK of a tag not yet stamped
  output logic                   err_valid,
  output logic [REGION_W-1:0]    err_region,
  output logic [EPOCH_W-1:0]     err_epoch
);

  localparam int CANDIDATES = 5;
  localparam int MARKER_BIT = REC_W - 1;

  // Tag t may be stamped only while t - SEQ_ACKED is below 2^(TAG_WIDTH-1) - 1.
  localparam logic [TAG_WIDTH-1:0] TAG_WINDOW = {1'b0, {(TAG_WIDTH-1){1'b1}}};

  logic                   first_is_east_q;
  logic [TAG_WIDTH-1:0]   next_q;
  logic [TAG_WIDTH-1:0]   acked_q;
  logic [TAG_WIDTH-1:0]   next_plus_one;
  logic [TAG_WIDTH-1:0]   next_plus_two;
  logic [TAG_WIDTH-1:0]   outstanding;
  logic [3:0]             room_q;
  logic [1:0]             stamped_q;
  logic                   room_first;
  logic                   room_second;
  logic [1:0]             lanes;

  logic [CANDIDATES-1:0]             cand_valid;
  logic [CANDIDATES-1:0]             cand_marker;
  logic [CANDIDATES-1:0][REC_W-1:0]  cand_record;
  logic [CANDIDATES-1:0]             take;
  logic [CANDIDATES-1:0]             lane0_select;
  logic [CANDIDATES-1:0]             lane1_select;
  logic [1:0]                        used;
  logic [2:0]                        marker_count;
  logic [1:0][REC_W-1:0]             lane_record;
  logic [1:0]                        first_pop;
  logic [1:0]                        second_pop;

  logic                   is_ack;
  logic [TAG_WIDTH-1:0]   ack_ahead;
  logic [TAG_WIDTH-1:0]   ack_behind_next;
  logic                   ack_newer;
  logic                   ack_stamped;
  logic                   ack_clk;

  // Candidates in order: CLOSED, first half's heads, second half's heads
  // The half that goes first alternates every cycle. CLOSED comes first, so
  // it always takes lane 0.
  always_comb begin
    cand_valid[0]  = closed_req;
    cand_marker[0] = 1'b0;
    cand_record[0] = {1'b0, closed_epoch, closed_region, {LINES{1'b0}}, {BLOCK_W{1'b0}}};
    for (int k = 0; k < 2; k++) begin
      cand_valid[1+k]  = first_is_east_q ? east_valid[k] : west_valid[k];
      cand_record[1+k] = first_is_east_q ? east_record[k] : west_record[k];
      cand_valid[3+k]  = first_is_east_q ? west_valid[k] : east_valid[k];
      cand_record[3+k] = first_is_east_q ? west_record[k] : east_record[k];
    end
    for (int c = 1; c < CANDIDATES; c++) begin
      cand_marker[c] = cand_record[c][MARKER_BIT];
    end
  end

  // Lanes this cycle
  // The window flags were registered for every count that the last cycle
  // could have stamped, so the 32-bit subtract stays off this path.
  assign room_first  = room_q[stamped_q];
  assign room_second = room_q[2'(stamped_q) + 2'd1];
  assign lanes       = !egress_accept ? 2'd0 : (room_second ? 2'd2 : (room_first ? 2'd1 : 2'd0));

  // Selection
  // A marker is taken without a lane as soon as the records ahead of it in
  // its queue are taken. A second head is taken only after its first.
  always_comb begin
    used         = 2'd0;
    marker_count = 3'd0;
    take         = '0;
    lane0_select = '0;
    lane1_select = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (cand_valid[c] && ((c == 2) ? take[1] : ((c == 4) ? take[3] : 1'b1)) && (cand_marker[c] || (used < lanes))) begin
        take[c] = 1'b1;
        if (cand_marker[c]) begin
          marker_count = marker_count + 3'd1;
        end
        else if (used == 2'd0) begin
          lane0_select[c] = 1'b1;
          used            = 2'd1;
        end
        else begin
          lane1_select[c] = 1'b1;
          used            = 2'd2;
        end
      end
    end
  end

  assign closed_grant = take[0];
  assign markers      = marker_count;
  assign first_pop    = take[2:1];
  assign second_pop   = take[4:3];
  assign west_pop     = first_is_east_q ? second_pop : first_pop;
  assign east_pop     = first_is_east_q ? first_pop : second_pop;

  always_comb begin
    lane_record = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      lane_record[0] = lane_record[0] | (cand_record[c] & {REC_W{lane0_select[c]}});
      lane_record[1] = lane_record[1] | (cand_record[c] & {REC_W{lane1_select[c]}});
    end
  end

  // Stamped pair
  assign next_plus_one = next_q + TAG_WIDTH'(1);
  assign next_plus_two = next_q + TAG_WIDTH'(2);

  always_comb begin
    lane_valid  = {used == 2'd2, used != 2'd0};
    lane_closed = lane0_select[0];
    lane_tag    = {next_plus_one, next_q};
    for (int j = 0; j < 2; j++) begin
      lane_block[j]  = lane_record[j][BLOCK_W-1:0];
      lane_mask[j]   = lane_record[j][BLOCK_W +: LINES];
      lane_region[j] = lane_record[j][BLOCK_W+LINES +: REGION_W];
      lane_epoch[j]  = lane_record[j][BLOCK_W+LINES+REGION_W +: EPOCH_W];
    end
  end

  // Sequence counter and window
  assign outstanding = next_q - acked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_is_east_q <= 1'b0;
      next_q          <= '0;
      stamped_q       <= '0;
      room_q          <= '0;
    end
    else begin
      first_is_east_q <= !first_is_east_q;
      stamped_q       <= used;
      if (used == 2'd1) begin
        next_q <= next_plus_one;
      end
      else if (used == 2'd2) begin
        next_q <= next_plus_two;
      end
      for (int k = 0; k < 4; k++) begin
        room_q[k] <= outstanding < (TAG_WINDOW - TAG_WIDTH'(k));
      end
    end
  end

  // Acknowledgement
  assign is_ack          = msg_valid && (msg_type == MSG_ACK);
  assign ack_ahead       = msg_tag - acked_q;
  assign ack_behind_next = msg_tag - next_q;
  assign ack_newer       = (ack_ahead != '0) && !ack_ahead[TAG_WIDTH-1];
  assign ack_stamped     = ack_behind_next[TAG_WIDTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end
    else begin
      err_valid <= is_ack && ack_newer && !ack_stamped;
    end
  end

  // The gate sees the ACK alone and leaves the tag compares to the load
  // condition.
  rca_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (!rst_n | is_ack),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      acked_q <= '1;
    end
    else if (is_ack && ack_newer && ack_stamped) begin
      acked_q <= msg_tag;
    end
  end

  always_ff @(posedge ack_clk) begin
    if (is_ack) begin
      err_region <= msg_region;
      err_epoch  <= msg_epoch;
    end
  end

  assign next_tag  = next_q;
  assign acked_tag = acked_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_valid[1] |-> lane_valid[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_valid[0] |-> egress_accept);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_valid[0] |-> ((lane_tag[0] - acked_q) < TAG_WINDOW));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lane_valid[1] |-> ((lane_tag[1] - acked_q) < TAG_WINDOW));

endmodule
