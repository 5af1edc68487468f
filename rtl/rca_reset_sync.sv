// ============================================================================
// rca_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module rca_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // These two flops keep their asynchronous clear, so they are left out of
  // the scan chains. In shift mode the output is held released.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end
    else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_sync_n = stage2 | scan_mode;

endmodule
