// ============================================================================
// rca_bank_occupancy.sv
// Per-bank update occupancy in the workload window
// ============================================================================

// A bank's update is a read of its tag and mask words at E4 and their write
// at E5, and the bank starts no read in a write cycle, so it takes at most one
// update every two cycles. Occupancy is the number of tag SRAM write cycles
// (ce_in and we_in high) in the workload's measurement window, divided by half
// the window's cycles: 1.0 is a saturated bank. Walk writes count as updates.
//
// The taps sit in the SRAM model and take slice and bank from the instance
// name (u_slice_N, g_bank[B], u_tag_ram). The file is compiled beside the
// bench in a build of its own and not in the sign-off bench lists, because
// the sign-off command's design check refuses a bench that binds into the
// design.

package rca_bank_occupancy_pkg;

  import rca_pkg::*;

  bit     counting                  = 1'b0;
  int     taps                      = 0;
  bit     watched    [SLICES*BANKS] = '{default: 1'b0};
  longint tag_writes [SLICES*BANKS] = '{default: 0};

endpackage

// ----------------------------------------------------------------------------
// Tap, one in every SRAM
// ----------------------------------------------------------------------------

module rca_bank_tag_tap (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  import rca_pkg::*;
  import rca_bank_occupancy_pkg::*;

  int slice = -1;
  int bank  = -1;

  // Number after the first occurrence of key in text, else -1
  function automatic int number_after(string text, string key);
    int value;
    int digits;
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) begin
        value  = 0;
        digits = 0;
        for (int j = i + key.len(); j < text.len(); j++) begin
          if (text.getc(j) < "0" || text.getc(j) > "9") break;
          value = value * 10 + int'(text.getc(j) - "0");
          digits++;
        end
        return digits > 0 ? value : -1;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string text, string key);
    for (int i = 0; i + key.len() <= text.len(); i++) begin
      if (text.substr(i, i + key.len() - 1) == key) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (contains(path, "u_tag_ram")) begin
      slice = number_after(path, "u_slice_");
      bank  = number_after(path, "g_bank[");
      if (slice < 0 || slice >= SLICES || bank < 0 || bank >= BANKS) begin
        $display("BENCH FAIL bank occupancy: tag SRAM %s has no slice and bank in its name", path);
        $fatal(1, "bank occupancy tap");
      end
      if (watched[slice*BANKS + bank]) begin
        $display("BENCH FAIL bank occupancy: two tag SRAMs for slice %0d bank %0d (%s)", slice, bank, path);
        $fatal(1, "bank occupancy tap");
      end
      watched[slice*BANKS + bank] = 1'b1;
      taps++;
    end
  end

  always @(posedge clk) begin
    if (slice >= 0 && counting && ce_in && we_in) tag_writes[slice*BANKS + bank]++;
  end

endmodule

// ----------------------------------------------------------------------------
// Report, in the bench's scope
// ----------------------------------------------------------------------------

module rca_bank_occupancy (
  input logic clk,
  input bit   window_open
);

  import rca_pkg::*;
  import rca_bank_occupancy_pkg::*;

  string  test_name;
  longint cycles = 0;
  bit     closed = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  end

  function automatic void fail(string why);
    $display("BENCH FAIL %s: bank occupancy: %s", test_name, why);
    $fatal(1, "bank occupancy");
  endfunction

  function automatic void report();
    if (taps == 0) fail("no tag SRAM found to watch");
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!watched[s*BANKS + b]) fail($sformatf("no tag SRAM found for slice %0d bank %0d", s, b));
      end
    end
    if (cycles < 2) fail($sformatf("a window of %0d cycles", cycles));
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        $display("FIGURE bank_occupancy_s%0d_b%0d %.4f", s, b,
                 real'(tag_writes[s*BANKS + b]) / (real'(cycles) / 2.0));
      end
    end
  endfunction

  // The window flag is sampled at the falling edge, half a cycle from every
  // change the bench makes, so the taps and the cycle count see one window.
  // The lines follow the bench's figure, which is printed at the closing edge.
  always @(negedge clk) begin
    if (test_name == "workload") begin
      if (window_open && !counting) begin
        cycles = 0;
        foreach (tag_writes[i]) tag_writes[i] = 0;
      end
      if (!window_open && counting && !closed) begin
        closed = 1'b1;
        report();
      end
      counting = window_open;
    end
  end

  always @(posedge clk) begin
    if (counting) cycles++;
  end

  final begin
    if (test_name == "workload" && !closed) begin
      $error("bank occupancy: the workload's window never closed, nothing reported");
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Binds
// ----------------------------------------------------------------------------

bind fakeram_256x128 rca_bank_tag_tap u_bank_tag_tap (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind rca_tb rca_bank_occupancy u_bank_occupancy (.clk(clk), .window_open(window_open));
