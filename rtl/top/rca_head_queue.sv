// ============================================================================
// rca_head_queue.sv
// Queue of one half's records at the sequence stage
// ============================================================================

module rca_head_queue
  import rca_pkg::*;
#(
  parameter  int DEPTH = 8,
  localparam int REC_W = 1 + EPOCH_W + REGION_W + LINES + BLOCK_W
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            push_valid,
  input  logic [1:0][REC_W-1:0] push_record,

  output logic [1:0]            head_valid,
  output logic [1:0][REC_W-1:0] head_record,
  input  logic [1:0]            pop,

  output logic [1:0]            credit_return
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [REC_W-1:0]    entry [DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q;
  logic [DEPTH-1:0]    read_select_q;
  logic [PTR_BITS:0]   count_q;
  logic [PTR_BITS:0]   count_next;
  logic [PTR_BITS-1:0] write_next;
  logic [1:0]          push_count;
  logic [1:0]          pop_count;
  logic [1:0]          valid_q;
  logic                read_clk;

  assign write_next = write_ptr_q + 1'b1;
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign pop_count  = 2'(pop[0]) + 2'(pop[1]);
  assign count_next = count_q + (PTR_BITS+1)'(push_count) - (PTR_BITS+1)'(pop_count);

  // Pointers, occupancy and credits
  // The read side is one-hot and the head flags are registered, so the
  // sequence stage's pops reach only a rotate and a compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q   <= '0;
      count_q       <= '0;
      valid_q       <= '0;
      credit_return <= '0;
    end
    else begin
      write_ptr_q   <= write_ptr_q + PTR_BITS'(push_count);
      count_q       <= count_next;
      valid_q[0]    <= (count_next != '0);
      valid_q[1]    <= (count_next > (PTR_BITS+1)'(1));
      credit_return <= pop;
    end
  end

  // The read gate sees the head flag alone and leaves the pops, which come
  // from the sequence stage's selection, to the load conditions.
  rca_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!rst_n | valid_q[0]),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_select_q <= DEPTH'(1);
    end
    else if (pop[1]) begin
      read_select_q <= {read_select_q[DEPTH-3:0], read_select_q[DEPTH-1:DEPTH-2]};
    end
    else if (pop[0]) begin
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
    end
  end

  // Entries, one clock gate an entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write_0;
    logic             write_1;
    logic             entry_clk;
    logic [REC_W-1:0] value;

    assign write_0 = push_valid[0] && (write_ptr_q == PTR_BITS'(i));
    assign write_1 = push_valid[1] && (write_next == PTR_BITS'(i));

    rca_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | write_0 | write_1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_0) begin
        value <= push_record[0];
      end
      else if (write_1) begin
        value <= push_record[1];
      end
    end

    assign entry[i] = value;
  end

  // Heads
  always_comb begin
    head_record = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_record[0] = head_record[0] | (entry[i] & {REC_W{read_select_q[i]}});
      head_record[1] = head_record[1] | (entry[i] & {REC_W{read_select_q[(i + DEPTH - 1) % DEPTH]}});
    end
  end

  assign head_valid = valid_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (count_q + (PTR_BITS+1)'(push_count)) <= (PTR_BITS+1)'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop[1] |-> pop[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop[0] |-> head_valid[0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pop[1] |-> head_valid[1]);

endmodule
