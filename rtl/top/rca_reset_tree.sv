// ============================================================================
// rca_reset_tree.sv
// Agent reset synchronizer and its registered copies
// ============================================================================

module rca_reset_tree
  import rca_pkg::*;
#(
  parameter int TOP_COPIES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  output logic [TOP_COPIES-1:0] top_rst_n,
  output logic [SLICES-1:0]     slice_rst_n
);

  logic rst_sync_n;

  rca_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_sync_n)
  );

  // Every copy is one plain flop behind the synchronizer, so the top's logic
  // and the slices' input registers leave reset at the same edge, and every
  // copy changes only at clk edges.
  logic [SLICES-1:0] slice_copy_n;

  always_ff @(posedge clk) begin
    top_rst_n    <= {TOP_COPIES{rst_sync_n}};
    slice_copy_n <= {SLICES{rst_sync_n}};
  end

  // Shift mode holds the slices' resets released, as it does the
  // synchronizer's.
  assign slice_rst_n = slice_copy_n | {SLICES{scan_mode}};

endmodule
