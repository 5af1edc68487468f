// ============================================================================
// rca_scan_shift_top_tb_1300.sv
// Written by scripts/derive_1300.py from tests/scan_shift/rca_scan_shift_top_tb.sv, the base's file; do not edit.
// Scan shift through the top and slice netlists
// ============================================================================

module rca_scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 71;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              done;
  int                failures;

  always #5 clk = ~clk;

  // Both clocks shift from the one tester clock
  rca_top_1300 dut (
    .clk         (clk),
    .hclk        (clk),
    .rst_n       (1'b1),
    .ahb_hresetn (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  rca_scan_shifter #(.CHAINS(CHAINS)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .failures (failures)
  );

  initial begin
    wait (done);
    if (failures == 0) begin
      $display("scan-shift: rca_top_1300: PASS, %0d chains", CHAINS);
    end
    else begin
      $error("scan-shift: rca_top_1300: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
