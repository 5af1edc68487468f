// ============================================================================
// rca_slice_walker.sv
// Walk sequencer of one bank
// ============================================================================

module rca_slice_walker
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n_q,
  input  logic                scan_en,

  input  logic                walk_start,
  input  logic                walk_end,
  input  logic                front_pending,
  input  logic                local_pending,
  input  logic                records_pending,

  output logic                want,
  input  logic                grant,
  output logic [SET_BITS-1:0] set,
  output logic                done
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    DRAIN,
    SCAN,
    FINISH
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // ARM spends one cycle so that the registered front flag is computed
  // for the new walk before DRAIN reads it.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (walk_start) begin
            state <= ARM;
          end
        end
        ARM: begin
          state <= DRAIN;
        end
        DRAIN: begin
          if (!front_pending & !local_pending) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (grant & (set == '1)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (walk_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Set count
  // --------------------------------------------------------------------------

  logic set_clk;

  // The gated clock runs in DRAIN and on each grant, so the set clears or
  // steps on every edge of it.
  rca_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (!rst_n_q | (state == DRAIN) | ((state == SCAN) & grant)),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    if (!rst_n_q) begin
      set <= '0;
    end
    else if (state == DRAIN) begin
      set <= '0;
    end
    else begin
      set <= set + SET_BITS'(1);
    end
  end

  assign want = (state == SCAN);
  assign done = (state == FINISH) & !records_pending;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n_q) walk_start |-> (state == IDLE));
  assert property (@(posedge clk) disable iff (!rst_n_q) grant |-> want);

endmodule
