// ============================================================================
// rca_half_merge.sv
// Round-robin merge of four slice writeback streams
// ============================================================================

module rca_half_merge
  import rca_pkg::*;
#(
  parameter  int CREDITS = 8,
  localparam int REC_W   = 1 + EPOCH_W + REGION_W + LINES + BLOCK_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slice streams
  input  logic [3:0]                    wb_valid,
  output logic [3:0]                    wb_ready,
  input  logic [3:0]                    wb_marker,
  input  logic [3:0][BLOCK_W-1:0]       wb_block,
  input  logic [3:0][LINES-1:0]         wb_mask,
  input  logic [3:0][REGION_W-1:0]      wb_region,
  input  logic [3:0][EPOCH_W-1:0]       wb_epoch,

  // pair toward the head queue, lane 1 only with lane 0
  output logic [1:0]                    out_valid,
  output logic [1:0][REC_W-1:0]         out_record,
  input  logic [1:0]                    credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [3:0][1:0]       fifo_count;
  logic [3:0][REC_W-1:0] fifo_entry_0;
  logic [3:0][REC_W-1:0] fifo_entry_1;
  logic [3:0]            fifo_write_q;
  logic [3:0]            fifo_read_q;
  logic [3:0][REC_W-1:0] fifo_head;
  logic [3:0]            ready_q;
  logic [3:0]            push;
  logic [3:0]            pop;
  logic [3:0][REC_W-1:0] incoming;

  logic [1:0]             pointer_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic [3:0]             pending;
  logic [3:0]             rotated;
  logic [1:0]             first_offset;
  logic [1:0]             second_offset;
  logic                   first_found;
  logic                   second_found;
  logic                   grant_first;
  logic                   grant_second;
  logic [1:0]             first_slice;
  logic [1:0]             second_slice;

  assign wb_ready = ready_q;

  // Slice buffers
  // Each slice has a two-entry ring, so wb_ready can come from a flop and a
  // slice that is served every cycle still sends every cycle. A grant moves
  // only the read pointer, never the entries.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      incoming[i]  = {wb_marker[i], wb_epoch[i], wb_region[i], wb_mask[i], wb_block[i]};
      push[i]      = wb_valid[i] && ready_q[i];
      pending[i]   = (fifo_count[i] != 2'd0);
      fifo_head[i] = fifo_read_q[i] ? fifo_entry_1[i] : fifo_entry_0[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count   <= '0;
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      ready_q      <= '0;
    end
    else begin
      for (int i = 0; i < 4; i++) begin
        fifo_count[i]   <= fifo_count[i] + 2'(push[i]) - 2'(pop[i]);
        fifo_write_q[i] <= fifo_write_q[i] ^ push[i];
        fifo_read_q[i]  <= fifo_read_q[i] ^ pop[i];
        ready_q[i]      <= (fifo_count[i] + 2'(push[i]) - 2'(pop[i])) != 2'd2;
      end
    end
  end

  // The entry gates see the write pointer alone and push stays in the load
  // conditions, since wb_valid comes across the spine from the slice.
  for (genvar i = 0; i < 4; i++) begin : g_stream
    logic             entry_0_clk;
    logic             entry_1_clk;
    logic [REC_W-1:0] entry_0;
    logic [REC_W-1:0] entry_1;

    rca_clock_gate u_entry_0_gate (
      .clk         (clk),
      .enable      (!rst_n | !fifo_write_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_0_clk)
    );

    rca_clock_gate u_entry_1_gate (
      .clk         (clk),
      .enable      (!rst_n | fifo_write_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_1_clk)
    );

    always_ff @(posedge entry_0_clk) begin
      if (push[i] && !fifo_write_q[i]) begin
        entry_0 <= incoming[i];
      end
    end

    always_ff @(posedge entry_1_clk) begin
      if (push[i] && fifo_write_q[i]) begin
        entry_1 <= incoming[i];
      end
    end

    assign fifo_entry_0[i] = entry_0;
    assign fifo_entry_1[i] = entry_1;
  end

  // Round robin, two slices a cycle
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rotated[k] = pending[2'(pointer_q + 2'(k))];
    end
    first_found   = 1'b0;
    second_found  = 1'b0;
    first_offset  = '0;
    second_offset = '0;
    for (int k = 0; k < 4; k++) begin
      if (rotated[k] && first_found && !second_found) begin
        second_found  = 1'b1;
        second_offset = 2'(k);
      end
      if (rotated[k] && !first_found) begin
        first_found  = 1'b1;
        first_offset = 2'(k);
      end
    end
  end

  assign grant_first  = first_found && (credit_q != '0);
  assign grant_second = grant_first && second_found && (credit_q >= CREDIT_BITS'(2));
  assign first_slice  = pointer_q + first_offset;
  assign second_slice = pointer_q + second_offset;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pop[i] = (grant_first && (first_slice == 2'(i))) || (grant_second && (second_slice == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      credit_q  <= CREDIT_BITS'(CREDITS);
      out_valid <= '0;
    end
    else begin
      if (grant_second) begin
        pointer_q <= second_slice + 1'b1;
      end
      else if (grant_first) begin
        pointer_q <= first_slice + 1'b1;
      end
      credit_q  <= credit_q - CREDIT_BITS'(grant_first) - CREDIT_BITS'(grant_second) + CREDIT_BITS'(credit_return[0]) + CREDIT_BITS'(credit_return[1]);
      out_valid <= {grant_second, grant_first};
    end
  end

  // Pair register
  always_ff @(posedge clk) begin
    out_record[0] <= fifo_head[first_slice];
    out_record[1] <= fifo_head[second_slice];
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_q <= CREDIT_BITS'(CREDITS));

endmodule
