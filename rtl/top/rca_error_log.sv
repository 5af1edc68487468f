// ============================================================================
// rca_error_log.sv
// First-error log and saturating error count
// ============================================================================

module rca_error_log
  import rca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [SLICES-1:0]                  slice_err_valid,
  input  logic [SLICES-1:0]                  slice_err_second,
  input  logic [SLICES-1:0][ERR_CODE_W-1:0]  slice_err_code,
  input  logic [SLICES-1:0][REGION_W-1:0]    slice_err_region,
  input  logic [SLICES-1:0][EPOCH_W-1:0]     slice_err_epoch,

  input  logic                               msg_err_valid,
  input  logic [REGION_W-1:0]                msg_err_region,
  input  logic [EPOCH_W-1:0]                 msg_err_epoch,
  input  logic                               drain_err_valid,
  input  logic [REGION_W-1:0]                drain_err_region,

  input  logic                               clear,
  output logic                               error_event,
  output logic [31:0]                        err_first,
  output logic [31:0]                        err_count
);

  localparam logic [3:0] TOP_SOURCE = 4'd8;

  localparam int REPORTS = 2 * SLICES + 2;

  logic [SLICES-1:0]                 valid_q;
  logic [SLICES-1:0]                 second_q;
  logic [SLICES-1:0][ERR_CODE_W-1:0] code_q;
  logic [SLICES-1:0][REGION_W-1:0]   region_q;
  logic [SLICES-1:0][EPOCH_W-1:0]    epoch_q;
  logic                              msg_q;
  logic [REGION_W-1:0]               msg_region_q;
  logic [EPOCH_W-1:0]                msg_epoch_q;
  logic                              drain_q;
  logic [REGION_W-1:0]               drain_region_q;

  logic [REPORTS-1:0]                reports;
  logic [4:0]                        report_count;
  logic [20:0]                       selected;
  logic                              any;

  logic [4:0]                        increment_q;
  logic                              any_q;
  logic [20:0]                       selected_q;
  logic                              first_valid_q;
  logic [20:0]                       first_q;
  logic [31:0]                       count_q;
  logic [32:0]                       count_sum;
  logic [31:0]                       count_base;
  logic                              log_clk;

  // Report registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q  <= '0;
      second_q <= '0;
      msg_q    <= 1'b0;
      drain_q  <= 1'b0;
    end
    else begin
      valid_q  <= slice_err_valid;
      second_q <= slice_err_second;
      msg_q    <= msg_err_valid;
      drain_q  <= drain_err_valid;
    end
  end

  always_ff @(posedge clk) begin
    code_q         <= slice_err_code;
    region_q       <= slice_err_region;
    epoch_q        <= slice_err_epoch;
    msg_region_q   <= msg_err_region;
    msg_epoch_q    <= msg_err_epoch;
    drain_region_q <= drain_err_region;
  end

  // Count and priority
  // The lowest source wins, the top's message errors before its drain
  // errors.
  assign reports = {drain_q, msg_q, second_q, valid_q};
  assign any     = (valid_q != '0) || msg_q || drain_q;

  always_comb begin
    report_count = '0;
    for (int i = 0; i < REPORTS; i++) begin
      report_count = report_count + 5'(reports[i]);
    end
  end

  always_comb begin
    selected = '0;
    if (drain_q) begin
      selected = {8'd0, drain_region_q, TOP_SOURCE, ERR_DRAIN};
    end
    if (msg_q) begin
      selected = {msg_epoch_q, msg_region_q, TOP_SOURCE, ERR_MSG_STATE};
    end
    for (int i = SLICES - 1; i >= 0; i--) begin
      if (valid_q[i]) begin
        selected = {epoch_q[i], region_q[i], 4'(i), code_q[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      any_q       <= 1'b0;
    end
    else begin
      increment_q <= report_count;
      any_q       <= any;
    end
  end

  always_ff @(posedge clk) begin
    selected_q <= selected;
  end

  // Log
  // A clear in the same cycle as a report starts the new log with it.
  assign count_base = clear ? 32'd0 : count_q;
  assign count_sum  = {1'b0, count_base} + 33'(increment_q);

  // The log holds without a report or a clear. A report always counts, so
  // the increment covers the first-error load, and the gate stays off the
  // count's carry.
  rca_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (!rst_n | clear | (increment_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_q       <= '0;
      count_q       <= '0;
    end
    else begin
      if (any_q && (clear || !first_valid_q)) begin
        first_valid_q <= 1'b1;
        first_q       <= selected_q;
      end
      else if (clear) begin
        first_valid_q <= 1'b0;
        first_q       <= '0;
      end
      count_q <= count_sum[32] ? '1 : count_sum[31:0];
    end
  end

  assign error_event = any_q;
  assign err_first   = {first_valid_q, 7'd0, first_q[20:13], 3'd0, first_q[12:0]};
  assign err_count   = count_q;

endmodule
