// ============================================================================
// seq_close_r10.sv
// Tag window and CLOSED ordering harness
// ============================================================================

module seq_close_r10
  import rca_pkg::*;
#(
  parameter  int TAG_WIDTH   = 4,
  localparam int COUNT_WIDTH = TAG_WIDTH + 1,
  localparam int REC_W       = 1 + EPOCH_W + REGION_W + LINES + BLOCK_W
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // heads of the two halves' queues
  input  logic [1:0]               west_valid,
  input  logic [1:0][REC_W-1:0]    west_record,
  input  logic [1:0]               east_valid,
  input  logic [1:0][REC_W-1:0]    east_record,

  // registered delegation message, ACK given as an advance past the host's last one
  input  logic                     msg_valid,
  input  logic [1:0]               msg_type,
  input  logic [REGION_W-1:0]      msg_region,
  input  logic [EPOCH_W-1:0]       msg_epoch,
  input  logic [COUNT_WIDTH-1:0]   ack_advance,

  // egress, region table, registers and slices
  input  logic                     egress_accept,
  input  logic                     queue_push,
  input  logic [REGION_W-1:0]      queue_region,
  input  logic [EPOCH_W-1:0]       close_epoch,
  input  logic                     drain_write,
  input  logic [REGION_W-1:0]      drain_value,
  input  logic                     cl_zero_all
);

  localparam logic [TAG_WIDTH-1:0]   TAG_WINDOW    = {1'b0, {(TAG_WIDTH-1){1'b1}}};
  localparam logic [COUNT_WIDTH-1:0] UNACKED_LIMIT = COUNT_WIDTH'(TAG_WINDOW) - COUNT_WIDTH'(1);

  logic [TAG_WIDTH-1:0]   msg_tag;
  logic [1:0]             west_pop;
  logic [1:0]             east_pop;
  logic                   closed_req;
  logic [REGION_W-1:0]    closed_region;
  logic [EPOCH_W-1:0]     closed_epoch;
  logic                   closed_grant;
  logic [2:0]             markers;
  logic [1:0]             lane_valid;
  logic [1:0][TAG_WIDTH-1:0] lane_tag;
  logic [TAG_WIDTH-1:0]   next_tag;
  logic [TAG_WIDTH-1:0]   acked_tag;
  logic                   ack_error;
  logic                   wk_load;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  rca_sequence #(.TAG_WIDTH(TAG_WIDTH)) u_sequence (
    .clk           (clk),
    .rst_n         (rst_n),
    .west_valid    (west_valid),
    .west_record   (west_record),
    .west_pop      (west_pop),
    .east_valid    (east_valid),
    .east_record   (east_record),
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
    .lane_closed   (),
    .lane_block    (),
    .lane_mask     (),
    .lane_region   (),
    .lane_epoch    (),
    .lane_tag      (lane_tag),
    .next_tag      (next_tag),
    .acked_tag     (acked_tag),
    .err_valid     (ack_error),
    .err_region    (),
    .err_epoch     ()
  );

  rca_close_engine #(.TAG_WIDTH(TAG_WIDTH)) u_close_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .queue_push    (queue_push),
    .queue_region  (queue_region),
    .msg_valid     (msg_valid),
    .msg_type      (msg_type),
    .close_region  (),
    .close_start   (),
    .close_free    (),
    .close_epoch   (close_epoch),
    .drain_write   (drain_write),
    .drain_value   (drain_value),
    .cl_region     (),
    .cl_parity     (),
    .cl_zero_all   (cl_zero_all),
    .wk_load       (wk_load),
    .wk_region     (),
    .wk_parity     (),
    .markers       (markers),
    .next_tag      (next_tag),
    .acked_tag     (acked_tag),
    .closed_req    (closed_req),
    .closed_region (closed_region),
    .closed_epoch  (closed_epoch),
    .closed_grant  (closed_grant),
    .busy          (),
    .drain_wait    (),
    .drain_request (),
    .closed_event  (),
    .err_valid     (),
    .err_region    ()
  );

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started_q);
  end

  // ------------------------------------------------------------------------
  // Head queues
  // ------------------------------------------------------------------------
  logic [1:0][1:0] head_valid;
  logic [1:0][1:0] head_marker;
  logic [1:0][1:0] head_pop;
  logic [1:0][1:0] head_valid_q;
  logic [1:0][1:0] head_marker_q;
  logic [1:0][1:0] head_pop_q;
  logic            heads_live_q;
  logic [3:0]      markers_shown;

  assign head_valid  = {east_valid, west_valid};
  assign head_marker = {east_record[1][REC_W-1], east_record[0][REC_W-1],
                        west_record[1][REC_W-1], west_record[0][REC_W-1]};
  assign head_pop    = {east_pop, west_pop};

  always_ff @(posedge clk) begin
    heads_live_q  <= rst_n;
    head_valid_q  <= head_valid;
    head_marker_q <= head_marker;
    head_pop_q    <= head_pop;
  end

  // A head stays until it is popped, and a second head moves up when only
  // the first is popped. Only the valid and marker bits are held, because
  // the rest of a record never reaches the tags.
  always_comb begin
    markers_shown = '0;
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 2; k++) begin
        markers_shown = markers_shown + 4'(head_valid[h][k] && head_marker[h][k]);
      end
      assume (!head_valid[h][1] || head_valid[h][0]);
      if (!rst_n) begin
        assume (head_valid[h] == '0);
      end
      if (heads_live_q && rst_n) begin
        if (head_valid_q[h][0] && !head_pop_q[h][0]) begin
          assume (head_valid[h][0] && (head_marker[h][0] == head_marker_q[h][0]));
        end
        if (head_valid_q[h][1] && !head_pop_q[h][0]) begin
          assume (head_valid[h][1] && (head_marker[h][1] == head_marker_q[h][1]));
        end
        if (head_valid_q[h][1] && head_pop_q[h][0] && !head_pop_q[h][1]) begin
          assume (head_valid[h][0] && (head_marker[h][0] == head_marker_q[h][1]));
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Walk markers
  // ------------------------------------------------------------------------
  // Each slice sends one marker after the walk command, so no more than the
  // markers still owed by the current walk may wait in the heads.
  logic [3:0] markers_owed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers_owed_q <= '0;
    end
    else if (wk_load) begin
      markers_owed_q <= 4'(SLICES);
    end
    else begin
      markers_owed_q <= markers_owed_q - 4'(markers);
    end
  end

  always_comb begin
    assume (markers_shown <= markers_owed_q);
  end

  // ------------------------------------------------------------------------
  // Close queue
  // ------------------------------------------------------------------------
  // A region is queued again only after its CLOSED has been stamped, so no
  // more than REGIONS closes are ever queued or running.
  logic [REGION_W:0] closes_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closes_open_q <= '0;
    end
    else begin
      closes_open_q <= closes_open_q + (REGION_W+1)'(queue_push) - (REGION_W+1)'(closed_grant);
    end
  end

  always_comb begin
    if (queue_push) begin
      assume (closes_open_q < (REGION_W+1)'(REGIONS));
    end
  end

  // ------------------------------------------------------------------------
  // Host
  // ------------------------------------------------------------------------
  // The host acknowledges only tags it has received, cumulatively and in
  // order. Counting in one bit more than a tag keeps the true distance when
  // a faulty stage lets the tags run past half the tag space.
  logic                   is_ack;
  logic [1:0]             stamped;
  logic [TAG_WIDTH-1:0]   host_acked_q;
  logic [COUNT_WIDTH-1:0] unacked_q;
  logic [COUNT_WIDTH-1:0] unacked_next;
  logic [COUNT_WIDTH-1:0] acked_now;

  assign is_ack       = msg_valid && (msg_type == MSG_ACK);
  assign acked_now    = is_ack ? ack_advance : '0;
  assign msg_tag      = host_acked_q + ack_advance[TAG_WIDTH-1:0];
  assign stamped      = 2'(lane_valid[0]) + 2'(lane_valid[1]);
  assign unacked_next = unacked_q + COUNT_WIDTH'(stamped) - acked_now;

  always_comb begin
    if (is_ack) begin
      assume (ack_advance <= unacked_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_acked_q <= '1;
      unacked_q    <= '0;
    end
    else begin
      host_acked_q <= host_acked_q + acked_now[TAG_WIDTH-1:0];
      unacked_q    <= unacked_next;
    end
  end

  // ------------------------------------------------------------------------
  // Last tag of each close
  // ------------------------------------------------------------------------
  // The last tag is the one stamped by the time the walk's eighth marker is
  // taken. last_unacked_q counts the tags up to it that the host has not
  // acknowledged.
  logic [3:0]             walk_markers_q;
  logic [3:0]             walk_markers_next;
  logic [COUNT_WIDTH-1:0] last_unacked_q;
  logic                   last_waited_q;

  assign walk_markers_next = walk_markers_q + 4'(markers);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_markers_q <= 4'(SLICES);
      last_unacked_q <= '0;
      last_waited_q  <= 1'b0;
    end
    else begin
      if (wk_load) begin
        walk_markers_q <= '0;
      end
      else if (walk_markers_q < 4'(SLICES)) begin
        walk_markers_q <= walk_markers_next;
      end

      if ((walk_markers_q < 4'(SLICES)) && (walk_markers_next >= 4'(SLICES))) begin
        last_unacked_q <= unacked_next;
        last_waited_q  <= (unacked_next != '0);
      end
      else if (acked_now >= last_unacked_q) begin
        last_unacked_q <= '0;
      end
      else begin
        last_unacked_q <= last_unacked_q - acked_now;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Properties
  // ------------------------------------------------------------------------
  always_comb begin
    if (rst_n) begin
      close_after_ack: assert (!closed_grant || (last_unacked_q == '0));
`ifndef CLOSE_ONLY
      window_stop:     assert (((next_tag - acked_tag) != TAG_WINDOW) || (lane_valid == '0));
      window_bound:    assert ((unacked_q + COUNT_WIDTH'(stamped)) <= UNACKED_LIMIT);
      acked_follows:   assert (acked_tag == host_acked_q);
      tags_dense:      assert (next_tag == (host_acked_q + unacked_q[TAG_WIDTH-1:0] + TAG_WIDTH'(1)));
      lane_tags:       assert (!lane_valid[0] || (lane_tag[0] == next_tag));
      ack_taken:       assert (!ack_error);
`endif
    end
  end

  // Reachability
  logic tags_wrapped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tags_wrapped_q <= 1'b0;
    end
    else if (lane_valid[0] && (lane_tag[stamped - 2'd1] == '1)) begin
      tags_wrapped_q <= 1'b1;
    end
  end

  always_comb begin
    if (rst_n) begin
      window_full:      cover ((unacked_q == UNACKED_LIMIT) && egress_accept && (head_valid != '0));
      closed_after_wait: cover (closed_grant && last_waited_q);
      closed_after_wrap: cover (closed_grant && last_waited_q && tags_wrapped_q);
    end
  end

endmodule
