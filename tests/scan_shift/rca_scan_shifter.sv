// ============================================================================
// rca_scan_shifter.sv
// Scan pattern driver and chain comparator
// ============================================================================

module rca_scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMPARE_BITS = 64;

  string level;
  string table_file;
  int    length [CHAINS];
  bit    parity [CHAINS];
  bit    traced [CHAINS];
  int    mismatches [CHAINS];
  int    first_miss [CHAINS];
  bit    pattern [CHAINS][$];
  int    longest;
  int    cycle;

  // Chain table: index, length, parity of the inversions, trace status
  task automatic read_table();
    int    handle;
    int    chain;
    int    chain_length;
    int    chain_parity;
    string status;
    bit    seen [CHAINS];
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $error("scan-shift: %s: FAIL, no chain table %s", level, table_file);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d %s", chain, chain_length, chain_parity, status) == 4) begin
      if (chain < 0 || chain >= CHAINS || chain_length < 1) begin
        $error("scan-shift: %s: FAIL, bad table row for chain %0d", level, chain);
        $finish;
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      traced[chain] = (status == "ok");
      seen[chain]   = 1'b1;
    end
    $fclose(handle);
    foreach (seen[chain]) begin
      if (!seen[chain]) begin
        $error("scan-shift: %s: FAIL, chain %0d is missing from %s", level, chain, table_file);
        $finish;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level)) level = "level";
    if (!$value$plusargs("chains=%s", table_file)) table_file = "";
    scan_in  = '0;
    done     = 1'b0;
    failures = 0;
    read_table();
    longest = 0;
    foreach (length[chain]) begin
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      first_miss[chain] = -1;
    end

    // Each chain's output before edge k carries its input of edge
    // k - length, inverted once for each inverting stage on the chain.
    for (cycle = 0; cycle < longest + COMPARE_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - length[chain];
        if (position >= 0 && position < COMPARE_BITS) begin
          if (scan_out[chain] !== (pattern[chain][position] ^ parity[chain])) begin
            if (mismatches[chain] == 0) first_miss[chain] = position;
            mismatches[chain]++;
          end
        end
        if (cycle < 4) begin
          pattern[chain].push_back(cycle == 1 || cycle == 2);
        end
        else begin
          pattern[chain].push_back(1'($urandom));
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!traced[chain] || mismatches[chain] != 0) begin
        failures++;
        $display("scan-shift: %s chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d%s",
                 level, chain, length[chain], mismatches[chain], COMPARE_BITS, first_miss[chain],
                 traced[chain] ? "" : ", trace broken");
      end
    end
    done = 1'b1;
  end

endmodule
