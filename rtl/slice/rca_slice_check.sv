// ============================================================================
// rca_slice_check.sv
// Region, range and epoch check, error port
// ============================================================================

module rca_slice_check
  import rca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n_q,
  input  logic [2:0]                         slice_id,

  input  logic                               head_valid,
  output logic                               head_hold,
  input  logic [LINE_W-1:0]                  head_addr,
  input  logic [REGION_W-1:0]                head_region,
  input  logic [EPOCH_W-1:0]                 head_epoch,
  input  logic                               head_late,
  input  logic                               head_quick,

  input  logic [REGIONS-1:0]                 live,
  input  logic [REGIONS-1:0][BASE_W-1:0]     base,
  input  logic [REGIONS-1:0][SIZE_W-1:0]     size,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    open_epoch,
  input  logic [REGIONS-1:0]                 closing,
  input  logic [REGIONS-1:0][EPOCH_W-1:0]    closing_epoch,

  input  logic [BANKS-1:0]                   bank_ready,
  output logic                               e1_valid,
  output logic [BANK_BITS-1:0]               e1_bank,
  output logic [SET_BITS-1:0]                e1_set,
  output logic [WAY_TAG_W-1:0]               e1_tag,
  output logic [4:0]                         e1_line,
  output logic [REGION_W-1:0]                e1_region,
  output logic                               e1_parity,
  output logic                               e1_quick,

  input  logic                               cpl_error,
  input  logic [REGION_W-1:0]                cpl_region,
  input  logic [EPOCH_W-1:0]                 cpl_epoch,

  output logic                               err_valid,
  output logic [ERR_CODE_W-1:0]              err_code,
  output logic [REGION_W-1:0]                err_region,
  output logic [EPOCH_W-1:0]                 err_epoch,
  output logic                               err_second
);

  localparam int HIGH_W = LINE_W - 10;

  // --------------------------------------------------------------------------
  // Region lookup
  // --------------------------------------------------------------------------

  logic                here_live;
  logic [BASE_W-1:0]   here_base;
  logic [SIZE_W-1:0]   here_size;
  logic [EPOCH_W-1:0]  here_open;
  logic                here_closing;
  logic [EPOCH_W-1:0]  here_closing_epoch;

  assign here_live          = live[head_region];
  assign here_base          = base[head_region];
  assign here_size          = size[head_region];
  assign here_open          = open_epoch[head_region];
  assign here_closing       = closing[head_region];
  assign here_closing_epoch = closing_epoch[head_region];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Line address bit 10 + j is byte address bit 16 + j, which the region
  // fixes when it lies at or above the region size.
  logic [HIGH_W-1:0] care;
  logic              in_range;

  for (genvar j = 0; j < HIGH_W; j++) begin : g_care
    assign care[j] = (here_size <= SIZE_W'(j + 16));
  end

  assign in_range = ((head_addr[LINE_W-1:10] ^ here_base) & care) == '0;

  logic                  delegated;
  logic                  slice_match;
  logic                  open_match;
  logic                  closing_match;
  logic                  pass;
  logic [ERR_CODE_W-1:0] code;

  assign delegated     = here_live | here_closing;
  assign slice_match   = (head_addr[SLICE_LSB +: 3] == slice_id);
  assign open_match    = here_live & (head_epoch == here_open);
  assign closing_match = here_closing & (head_epoch == here_closing_epoch);

  always_comb begin
    if (!delegated) begin
      code = ERR_NOT_DELEGATED;
    end
    else if (!in_range) begin
      code = ERR_RANGE;
    end
    else if (!slice_match) begin
      code = ERR_SLICE;
    end
    else if (open_match) begin
      code = ERR_NONE;
    end
    else if (closing_match) begin
      code = head_late ? ERR_LATE : ERR_NONE;
    end
    else begin
      code = ERR_EPOCH;
    end
  end

  assign pass = (code == ERR_NONE);

  // --------------------------------------------------------------------------
  // E1 register toward the banks
  // --------------------------------------------------------------------------

  logic head_take;

  assign head_hold = e1_valid & !bank_ready[e1_bank];
  assign head_take = head_valid & !head_hold;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      e1_valid  <= 1'b0;
      e1_bank   <= '0;
      e1_set    <= '0;
      e1_tag    <= '0;
      e1_line   <= '0;
      e1_region <= '0;
      e1_parity <= 1'b0;
      e1_quick  <= 1'b0;
    end
    else if (!head_hold) begin
      e1_valid  <= head_take & pass;
      e1_bank   <= head_addr[BANK_LSB +: BANK_BITS];
      e1_set    <= head_addr[SET_LSB +: SET_BITS];
      e1_tag    <= WAY_TAG_W'(head_addr[LINE_W-1:TAG_LSB]);
      e1_line   <= head_addr[4:0];
      e1_region <= head_region;
      e1_parity <= head_epoch[0];
      e1_quick  <= head_quick;
    end
    else begin
      e1_quick <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Error port
  // --------------------------------------------------------------------------

  logic check_error;

  assign check_error = head_take & !pass;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      err_valid  <= 1'b0;
      err_code   <= ERR_NONE;
      err_region <= '0;
      err_epoch  <= '0;
      err_second <= 1'b0;
    end
    else begin
      err_valid  <= check_error | cpl_error;
      err_second <= check_error & cpl_error;
      if (check_error) begin
        err_code   <= code;
        err_region <= head_region;
        err_epoch  <= head_epoch;
      end
      else if (cpl_error) begin
        err_code   <= ERR_CPL_ZERO;
        err_region <= cpl_region;
        err_epoch  <= cpl_epoch;
      end
    end
  end

endmodule
