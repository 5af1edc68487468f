// ============================================================================
// rca_icg_cell.sv
// Clock gate cell model for simulation
// ============================================================================

// The kit models only the regular-Vt gate, so the low-Vt one used by the
// RTL is modelled here. The enable is latched while the clock is low.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
