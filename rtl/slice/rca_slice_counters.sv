// ============================================================================
// rca_slice_counters.sv
// In-flight write counters per region and parity
// ============================================================================

module rca_slice_counters
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n_q,
  input  logic                scan_en,

  input  logic                inc_valid,
  input  logic [REGION_W-1:0] inc_region,
  input  logic                inc_parity,

  input  logic                dec_valid,
  input  logic [REGION_W-1:0] dec_region,
  input  logic                dec_parity,
  output logic                dec_zero,

  input  logic [REGION_W-1:0] cl_region,
  input  logic                cl_parity,
  output logic                cl_zero,

  output logic                near_full
);

  localparam int COUNTERS = 2 * REGIONS;

  logic [COUNT_W-1:0]  count [COUNTERS];
  logic [COUNTERS-1:0] is_zero;
  logic [COUNTERS-1:0] is_high;
  logic [COUNTERS-1:0] dec_miss;

  // --------------------------------------------------------------------------
  // Counter pairs, one clock gate per region
  // --------------------------------------------------------------------------

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic region_clk;
    logic region_enable;

    assign region_enable = !rst_n_q
                         | (inc_valid & (inc_region == r))
                         | (dec_valid & (dec_region == r));

    rca_clock_gate u_gate (
      .clk         (clk),
      .enable      (region_enable),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    for (genvar p = 0; p < 2; p++) begin : g_parity
      localparam int INDEX = 2 * r + p;

      logic               up;
      logic               down;
      logic [COUNT_W-1:0] value;

      assign up   = inc_valid & (inc_region == r) & (inc_parity == p);
      assign down = dec_valid & (dec_region == r) & (dec_parity == p) & !is_zero[INDEX];

      assign is_zero[INDEX]  = (count[INDEX] == '0);
      assign is_high[INDEX]  = (count[INDEX] >= COUNT_W'(1021));
      assign dec_miss[INDEX] = dec_valid & (dec_region == r) & (dec_parity == p) & is_zero[INDEX];

      always_ff @(posedge region_clk) begin
        if (!rst_n_q) begin
          value <= '0;
        end
        else if (up & !down) begin
          value <= value + COUNT_W'(1);
        end
        else if (down & !up) begin
          value <= value - COUNT_W'(1);
        end
      end

      assign count[INDEX] = value;

      assert property (@(posedge clk) disable iff (!rst_n_q) !(up & !down & (count[INDEX] == '1)));
    end
  end

  // --------------------------------------------------------------------------
  // Flags and count query
  // --------------------------------------------------------------------------

  // The ready register behind near_full adds one cycle, and three more
  // notifications can be counted after it. The flag therefore rises at 1,021.
  assign near_full = |is_high;
  assign dec_zero  = |dec_miss;

  // The query is registered at the slice's edge first, because the spine
  // wire and the 64-way select do not fit one cycle together.
  logic [REGION_W-1:0] query_region;
  logic                query_parity;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      query_region <= '0;
      query_parity <= 1'b0;
      cl_zero      <= 1'b0;
    end
    else begin
      query_region <= cl_region;
      query_parity <= cl_parity;
      cl_zero      <= is_zero[{query_region, query_parity}];
    end
  end

endmodule
