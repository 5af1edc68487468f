// ============================================================================
// rca_fabric_events.sv
// Accepted-notification events, registered near the fabric ports
// ============================================================================

// The eight ports sit on the north edge and the event counters in the spine,
// a slice height apart. This register stage gives that wire a cycle of its own.
// It has no reset, because the reset copies live in the spine; the slices hold
// their ready low in reset, so it reads zero from the first edge of a reset.
module rca_fabric_events
  import rca_pkg::*;
(
  input  logic              clk,
  input  logic [SLICES-1:0] fab_ntf_valid,
  input  logic [SLICES-1:0] fab_ntf_ready,
  output logic [SLICES-1:0] ntf_accepted
);

  always_ff @(posedge clk) begin
    ntf_accepted <= fab_ntf_valid & fab_ntf_ready;
  end

endmodule
