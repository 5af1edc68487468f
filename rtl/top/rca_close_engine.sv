// ============================================================================
// rca_close_engine.sv
// Close queue and the five-step epoch close
// ============================================================================

module rca_close_engine
  import rca_pkg::*;
#(
  parameter int TAG_WIDTH = TAG_W
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // accepted CLOSE and REVOKE messages
  input  logic                queue_push,
  input  logic [REGION_W-1:0] queue_region,

  // message register, to keep the broadcast slot free
  input  logic                msg_valid,
  input  logic [1:0]          msg_type,

  // region table port
  output logic [REGION_W-1:0] close_region,
  output logic                close_start,
  output logic                close_free,
  input  logic [EPOCH_W-1:0]  close_epoch,

  // drain confirmation from the registers
  input  logic                drain_write,
  input  logic [REGION_W-1:0] drain_value,

  // count query and walk
  output logic [REGION_W-1:0] cl_region,
  output logic                cl_parity,
  input  logic                cl_zero_all,
  output logic                wk_load,
  output logic [REGION_W-1:0] wk_region,
  output logic                wk_parity,

  // sequence stage
  input  logic [2:0]          markers,
  input  logic [TAG_WIDTH-1:0] next_tag,
  input  logic [TAG_WIDTH-1:0] acked_tag,
  output logic                closed_req,
  output logic [REGION_W-1:0] closed_region,
  output logic [EPOCH_W-1:0]  closed_epoch,
  input  logic                closed_grant,

  // status, events and errors
  output logic                busy,
  output logic                drain_wait,
  output logic                drain_request,
  output logic                closed_event,
  output logic                err_valid,
  output logic [REGION_W-1:0] err_region
);

  localparam logic [3:0] IDLE       = 4'd0;
  localparam logic [3:0] START      = 4'd1;
  localparam logic [3:0] SETTLE     = 4'd2;
  localparam logic [3:0] DRAIN      = 4'd3;
  localparam logic [3:0] COUNT_WAIT = 4'd4;
  localparam logic [3:0] MARKERS    = 4'd5;
  localparam logic [3:0] MARK       = 4'd6;
  localparam logic [3:0] ACK_WAIT   = 4'd7;
  localparam logic [3:0] CLOSE      = 4'd8;

  // Edges from the broadcast source register to the slices' shadow write:
  // source, trunk, branch.
  localparam int SPINE_CYCLES = 3;

  // Edges from the query register to a valid cl_zero_all: source, trunk,
  // branch, the slice's query register, the slice's cl_zero, the return
  // register, the half AND and the full AND.
  localparam int QUERY_CYCLES = 8;

  localparam int QUEUE_BITS = $clog2(REGIONS);

  logic [REGION_W-1:0]   queue [REGIONS];
  logic [QUEUE_BITS-1:0] queue_write_ptr;
  logic [QUEUE_BITS-1:0] queue_read_ptr;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  queue_pop;

  logic [3:0]            state_q;
  logic [REGION_W-1:0]   region_q;
  logic [EPOCH_W-1:0]    epoch_q;
  logic [3:0]            timer_q;
  logic [3:0]            marker_count_q;
  logic [TAG_WIDTH-1:0]  mark_q;
  logic [TAG_WIDTH-1:0]  ack_diff_q;
  logic                  ack_covered;
  logic                  ack_seen_q;
  logic                  slot_free;
  logic                  drain_match;
  logic [TAG_WIDTH-1:0]  acked_past_last;
  logic                  queue_clk;
  logic                  epoch_clk;
  logic                  mark_clk;

  // Close queue
  // A region holds at most one entry, so 32 entries never overflow and the
  // delegation port never waits for the engine.
  assign queue_pop = (state_q == IDLE) && (queue_count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end
    else begin
      if (queue_push) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  // The queue gate sees the message register alone and leaves the table's
  // state check to the load condition.
  rca_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (!rst_n | (msg_valid & ((msg_type == MSG_CLOSE) | (msg_type == MSG_REVOKE)))),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue[queue_write_ptr] <= queue_region;
    end
  end

  // Handshakes with the table and the sequence stage
  assign slot_free     = !(msg_valid && (msg_type == MSG_DELEGATE));
  assign close_region  = region_q;
  assign close_start   = (state_q == START) && slot_free;
  assign closed_req    = (state_q == CLOSE) && slot_free;
  assign close_free    = closed_grant;
  assign closed_region = region_q;
  assign closed_epoch  = epoch_q;
  assign drain_match   = (state_q == DRAIN) && (drain_value == region_q);
  assign ack_covered   = !ack_diff_q[TAG_WIDTH-1] || (&ack_diff_q);

  // Close steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= IDLE;
      region_q       <= '0;
      cl_region      <= '0;
      cl_parity      <= 1'b0;
      timer_q        <= '0;
      marker_count_q <= '0;
      ack_seen_q     <= 1'b0;
      drain_request  <= 1'b0;
      closed_event   <= 1'b0;
      wk_load        <= 1'b0;
    end
    else begin
      drain_request <= 1'b0;
      closed_event  <= 1'b0;
      wk_load       <= 1'b0;
      case (state_q)
        IDLE: begin
          if (queue_pop) begin
            region_q <= queue[queue_read_ptr];
            state_q  <= START;
          end
        end

        START: begin
          if (slot_free) begin
            timer_q <= 4'(SPINE_CYCLES - 1);
            state_q <= SETTLE;
          end
        end

        SETTLE: begin
          if (timer_q != '0) begin
            timer_q <= timer_q - 1'b1;
          end
          else begin
            drain_request <= 1'b1;
            state_q       <= DRAIN;
          end
        end

        DRAIN: begin
          if (drain_write && drain_match) begin
            cl_region <= region_q;
            cl_parity <= epoch_q[0];
            timer_q   <= 4'(QUERY_CYCLES);
            state_q   <= COUNT_WAIT;
          end
        end

        COUNT_WAIT: begin
          if (timer_q != '0) begin
            timer_q <= timer_q - 1'b1;
          end
          else if (cl_zero_all) begin
            wk_load        <= 1'b1;
            marker_count_q <= '0;
            state_q        <= MARKERS;
          end
        end

        MARKERS: begin
          marker_count_q <= marker_count_q + 4'(markers);
          if ((marker_count_q + 4'(markers)) >= 4'(SLICES)) begin
            state_q <= MARK;
          end
        end

        MARK: begin
          timer_q    <= 4'd1;
          ack_seen_q <= 1'b0;
          state_q    <= ACK_WAIT;
        end

        // The acknowledgement is latched when first seen. SEQ_ACKED can run
        // on by half the tag space while the counts are still draining, and
        // the serial compare would then read it as behind the last tag.
        ACK_WAIT: begin
          if (timer_q != '0) begin
            timer_q <= timer_q - 1'b1;
          end
          else begin
            if (ack_covered) begin
              ack_seen_q <= 1'b1;
            end
            if ((ack_covered || ack_seen_q) && cl_zero_all) begin
              state_q <= CLOSE;
            end
          end
        end

        CLOSE: begin
          if (closed_grant) begin
            closed_event <= 1'b1;
            state_q      <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Closing epoch, read when the close starts
  rca_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (!rst_n | (state_q == START)),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (close_start) begin
      epoch_q <= close_epoch;
    end
  end

  // Walk command
  assign wk_region = region_q;
  assign wk_parity = epoch_q[0];

  // Last tag of the epoch
  // The last marker was taken in the cycle before MARK, so the next tag in
  // MARK is one past every record of the epoch. The serial compare of that
  // tag with SEQ_ACKED is registered, and ACK_WAIT skips its first cycle
  // until the compare holds the new mark.
  rca_clock_gate u_mark_gate (
    .clk         (clk),
    .enable      (!rst_n | (state_q == MARK)),
    .test_enable (scan_en),
    .gated_clk   (mark_clk)
  );

  always_ff @(posedge mark_clk) begin
    if (state_q == MARK) begin
      mark_q <= next_tag;
    end
  end

  always_ff @(posedge clk) begin
    ack_diff_q <= acked_tag - mark_q;
  end

  // Drain errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end
    else begin
      err_valid <= drain_write && !drain_match;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_write) begin
      err_region <= drain_value;
    end
  end

  // Status
  assign busy       = (state_q != IDLE);
  assign drain_wait = (state_q == DRAIN);

  // Checks

  // The first acknowledgement seen after the mark lies within the window, so
  // it covers the last tag without wrapping the serial compare.
  assign acked_past_last = ack_diff_q + 1'b1;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state_q == ACK_WAIT) && (timer_q == '0) && !ack_seen_q && ack_covered |-> !acked_past_last[TAG_WIDTH-1]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) closed_grant |-> closed_req);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queue_push |-> (queue_count != (QUEUE_BITS+1)'(REGIONS)));

endmodule
