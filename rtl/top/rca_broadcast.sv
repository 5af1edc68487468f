// ============================================================================
// rca_broadcast.sv
// Region-state, walk and count-query spine to the slices
// ============================================================================

module rca_broadcast
  import rca_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             msg_valid,
  input  logic                             close_busy,

  input  logic                             bc_load,
  input  logic [REGION_W-1:0]              bc_region,
  input  logic                             bc_live,
  input  logic [BASE_W-1:0]                bc_base,
  input  logic [SIZE_W-1:0]                bc_size,
  input  logic [EPOCH_W-1:0]               bc_open_epoch,
  input  logic                             bc_closing,
  input  logic [EPOCH_W-1:0]               bc_closing_epoch,

  input  logic                             wk_load,
  input  logic [REGION_W-1:0]              wk_region,
  input  logic                             wk_parity,

  input  logic [REGION_W-1:0]              cl_region,
  input  logic                             cl_parity,
  output logic                             cl_zero_all,

  output logic [SLICES-1:0]                slice_bc_valid,
  output logic [SLICES-1:0][REGION_W-1:0]  slice_bc_region,
  output logic [SLICES-1:0]                slice_bc_live,
  output logic [SLICES-1:0][BASE_W-1:0]    slice_bc_base,
  output logic [SLICES-1:0][SIZE_W-1:0]    slice_bc_size,
  output logic [SLICES-1:0][EPOCH_W-1:0]   slice_bc_open_epoch,
  output logic [SLICES-1:0]                slice_bc_closing,
  output logic [SLICES-1:0][EPOCH_W-1:0]   slice_bc_closing_epoch,
  output logic [SLICES-1:0]                slice_wk_valid,
  output logic [SLICES-1:0][REGION_W-1:0]  slice_wk_region,
  output logic [SLICES-1:0]                slice_wk_parity,
  output logic [SLICES-1:0][REGION_W-1:0]  slice_cl_region,
  output logic [SLICES-1:0]                slice_cl_parity,
  input  logic [SLICES-1:0]                slice_cl_zero
);

  localparam int HALVES = 2;
  localparam int HALF   = SLICES / HALVES;

  typedef struct packed {
    logic [REGION_W-1:0] bc_region;
    logic                bc_live;
    logic [BASE_W-1:0]   bc_base;
    logic [SIZE_W-1:0]   bc_size;
    logic [EPOCH_W-1:0]  bc_open_epoch;
    logic                bc_closing;
    logic [EPOCH_W-1:0]  bc_closing_epoch;
    logic [REGION_W-1:0] wk_region;
    logic                wk_parity;
    logic [REGION_W-1:0] cl_region;
    logic                cl_parity;
  } spine_word_t;

  logic                    source_bc_valid;
  logic                    source_wk_valid;
  logic [REGION_W-1:0]     source_bc_region;
  logic                    source_bc_live;
  logic [BASE_W-1:0]       source_bc_base;
  logic [SIZE_W-1:0]       source_bc_size;
  logic [EPOCH_W-1:0]      source_bc_open_epoch;
  logic                    source_bc_closing;
  logic [EPOCH_W-1:0]      source_bc_closing_epoch;
  logic [REGION_W-1:0]     source_wk_region;
  logic                    source_wk_parity;
  logic [REGION_W-1:0]     source_cl_region;
  logic                    source_cl_parity;
  spine_word_t             source_word;
  logic                    source_clk;

  logic [HALVES-1:0]       trunk_bc_valid;
  logic [HALVES-1:0]       trunk_wk_valid;
  spine_word_t [HALVES-1:0] trunk_word;

  logic [SLICES-1:0]       branch_bc_valid;
  logic [SLICES-1:0]       branch_wk_valid;
  spine_word_t [SLICES-1:0] branch_word;

  logic [SLICES-1:0]       zero_q;
  logic [HALVES-1:0]       half_zero_q;
  logic                    zero_all_q;

  // Source stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_bc_valid <= 1'b0;
      source_wk_valid <= 1'b0;
    end
    else begin
      source_bc_valid <= bc_load;
      source_wk_valid <= wk_load;
    end
  end

  // The source gate sees the message register and the close engine's state
  // alone, since the table checks and the sequence stage's grant behind
  // bc_load arrive late. A broadcast needs a DELEGATE in the message register
  // or a close under way, and a walk command a close under way.
  rca_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (!rst_n | msg_valid | close_busy),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (bc_load) begin
      source_bc_region        <= bc_region;
      source_bc_live          <= bc_live;
      source_bc_base          <= bc_base;
      source_bc_size          <= bc_size;
      source_bc_open_epoch    <= bc_open_epoch;
      source_bc_closing       <= bc_closing;
      source_bc_closing_epoch <= bc_closing_epoch;
    end
    if (wk_load) begin
      source_wk_region <= wk_region;
      source_wk_parity <= wk_parity;
    end
  end

  always_ff @(posedge clk) begin
    source_cl_region <= cl_region;
    source_cl_parity <= cl_parity;
  end

  always_comb begin
    source_word.bc_region        = source_bc_region;
    source_word.bc_live          = source_bc_live;
    source_word.bc_base          = source_bc_base;
    source_word.bc_size          = source_bc_size;
    source_word.bc_open_epoch    = source_bc_open_epoch;
    source_word.bc_closing       = source_bc_closing;
    source_word.bc_closing_epoch = source_bc_closing_epoch;
    source_word.wk_region        = source_wk_region;
    source_word.wk_parity        = source_wk_parity;
    source_word.cl_region        = source_cl_region;
    source_word.cl_parity        = source_cl_parity;
  end

  // Trunk stage, one register set a half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_bc_valid <= '0;
      trunk_wk_valid <= '0;
    end
    else begin
      trunk_bc_valid <= {HALVES{source_bc_valid}};
      trunk_wk_valid <= {HALVES{source_wk_valid}};
    end
  end

  always_ff @(posedge clk) begin
    trunk_word <= {HALVES{source_word}};
  end

  // Branch stage, one register set a slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_bc_valid <= '0;
      branch_wk_valid <= '0;
    end
    else begin
      for (int i = 0; i < SLICES; i++) begin
        branch_bc_valid[i] <= trunk_bc_valid[i / HALF];
        branch_wk_valid[i] <= trunk_wk_valid[i / HALF];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      branch_word[i] <= trunk_word[i / HALF];
    end
  end

  // Slice ports
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      slice_bc_valid[i]         = branch_bc_valid[i];
      slice_bc_region[i]        = branch_word[i].bc_region;
      slice_bc_live[i]          = branch_word[i].bc_live;
      slice_bc_base[i]          = branch_word[i].bc_base;
      slice_bc_size[i]          = branch_word[i].bc_size;
      slice_bc_open_epoch[i]    = branch_word[i].bc_open_epoch;
      slice_bc_closing[i]       = branch_word[i].bc_closing;
      slice_bc_closing_epoch[i] = branch_word[i].bc_closing_epoch;
      slice_wk_valid[i]         = branch_wk_valid[i];
      slice_wk_region[i]        = branch_word[i].wk_region;
      slice_wk_parity[i]        = branch_word[i].wk_parity;
      slice_cl_region[i]        = branch_word[i].cl_region;
      slice_cl_parity[i]        = branch_word[i].cl_parity;
    end
  end

  // Count-query return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_q      <= '0;
      half_zero_q <= '0;
      zero_all_q  <= 1'b0;
    end
    else begin
      zero_q <= slice_cl_zero;
      for (int h = 0; h < HALVES; h++) begin
        half_zero_q[h] <= &zero_q[h*HALF +: HALF];
      end
      zero_all_q <= &half_zero_q;
    end
  end

  assign cl_zero_all = zero_all_q;

endmodule
