// ============================================================================
// rca_reg_crossing.sv
// Agent-clock side of the register access handshake
// ============================================================================

module rca_reg_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        alive,

  // held request from the hclk side
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic        ack_ok,
  output logic [31:0] ack_rdata,

  // register access
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic req_sync;
  logic ack_q;
  logic ok_q;
  logic pending_q;
  logic start;
  logic access_clk;
  logic rdata_clk;

  rca_sync u_req_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign start = req_sync && !ack_q && !pending_q;

  // Handshake
  // In reset, and until the slices are initialized, the acknowledge follows
  // the request with ok low, so no access is made and the hclk side is never
  // left waiting. ok only changes while the acknowledge is low, because the
  // hclk side samples it when the acknowledge arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      ack_q     <= req_sync;
      if (!ack_q) begin
        ok_q <= 1'b0;
      end
    end
    else begin
      if (start && alive) begin
        pending_q <= 1'b1;
      end
      else if (start) begin
        ack_q <= 1'b1;
        ok_q  <= 1'b0;
      end
      else if (pending_q) begin
        pending_q <= 1'b0;
        ack_q     <= 1'b1;
        ok_q      <= 1'b1;
      end
      else if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Request capture
  // The hclk side loads these with the request's rising edge and holds them
  // until the acknowledge returns. They are sampled only once the
  // synchronizer has passed the request.
  rca_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n | start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  rca_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (!rst_n | pending_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (pending_q) begin
      ack_rdata <= access_rdata;
    end
  end

  assign access_valid = pending_q;
  assign ack          = ack_q;
  assign ack_ok       = ok_q;

endmodule
