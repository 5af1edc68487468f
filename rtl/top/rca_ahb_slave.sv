// ============================================================================
// rca_ahb_slave.sv
// AHB-Lite slave and hclk side of the register handshake
// ============================================================================

module rca_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // clk-side levels
  input  logic        alive,
  input  logic        irq_level,

  // handshake
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic        ack_ok,
  input  logic [31:0] ack_rdata
);

  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] WRITE     = 3'd1;
  localparam logic [2:0] HOLD      = 3'd2;
  localparam logic [2:0] WAIT      = 3'd3;
  localparam logic [2:0] ERROR     = 3'd4;
  localparam logic [2:0] ERROR_END = 3'd5;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic       ack_sync;
  logic       alive_sync;
  logic       irq_sync;
  logic [2:0] state_q;
  logic       req_q;
  logic       ready_q;
  logic       resp_q;
  logic       irq_q;
  logic       taking;
  logic       transfer;
  logic       crossing_idle;
  logic       wdata_clk;
  logic       rdata_clk;

  rca_sync u_ack_sync (
    .clk      (hclk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  rca_sync u_alive_sync (
    .clk      (hclk),
    .async_in (alive),
    .sync_out (alive_sync)
  );

  rca_sync u_irq_sync (
    .clk      (hclk),
    .async_in (irq_level),
    .sync_out (irq_sync)
  );

  assign taking        = (state_q == IDLE) || (state_q == ERROR_END);
  assign transfer      = taking && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign crossing_idle = !req_q && !ack_sync;

  // Transfer control
  // ahb_hresetn is released on an hclk edge by the bus, so it is used as a
  // plain synchronous reset and the transfer in the first cycle after it is
  // taken. The request is dropped in reset. The clk side then drops its
  // acknowledge within the reset's minimum length, so the crossing is idle
  // again before the first transfer.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state_q <= IDLE;
      req_q   <= 1'b0;
      ready_q <= 1'b1;
      resp_q  <= 1'b0;
    end
    else begin
      case (state_q)
        IDLE, ERROR_END: begin
          ready_q <= 1'b1;
          resp_q  <= 1'b0;
          state_q <= IDLE;
          if (transfer) begin
            if ((ahb_hsize != SIZE_WORD) || !alive_sync) begin
              ready_q <= 1'b0;
              resp_q  <= 1'b1;
              state_q <= ERROR;
            end
            else if (ahb_hwrite) begin
              ready_q <= 1'b0;
              state_q <= WRITE;
            end
            else if (crossing_idle) begin
              ready_q <= 1'b0;
              req_q   <= 1'b1;
              state_q <= WAIT;
            end
            else begin
              ready_q <= 1'b0;
              state_q <= HOLD;
            end
          end
        end

        WRITE, HOLD: begin
          if (crossing_idle) begin
            req_q   <= 1'b1;
            state_q <= WAIT;
          end
          else begin
            state_q <= HOLD;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            req_q <= 1'b0;
            if (ack_ok) begin
              ready_q <= 1'b1;
              state_q <= IDLE;
            end
            else begin
              resp_q  <= 1'b1;
              state_q <= ERROR;
            end
          end
        end

        ERROR: begin
          ready_q <= 1'b1;
          state_q <= ERROR_END;
        end

        default: begin
          ready_q <= 1'b1;
          resp_q  <= 1'b0;
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Held request fields
  // These carry no reset and change only while the request is low, so the
  // clk side never samples them in motion, a reset of this side included.
  always_ff @(posedge hclk) begin
    if (ahb_hresetn && transfer && !req_q) begin
      req_write <= ahb_hwrite;
      req_addr  <= ahb_haddr[11:2];
    end
  end

  rca_clock_gate u_wdata_gate (
    .clk         (hclk),
    .enable      (!ahb_hresetn | (state_q == WRITE)),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (ahb_hresetn && (state_q == WRITE)) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // Read data and interrupt
  // The read data gate leaves out ack_ok, which is of the agent clock, and
  // the load condition keeps it.
  rca_clock_gate u_rdata_gate (
    .clk         (hclk),
    .enable      (!ahb_hresetn | ((state_q == WAIT) & ack_sync & !req_write)),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end
    else if ((state_q == WAIT) && ack_sync && ack_ok && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      irq_q <= 1'b0;
    end
    else begin
      irq_q <= irq_sync;
    end
  end

  assign req           = req_q;
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = resp_q;
  assign ahb_irq       = irq_q;

  // Checks
  assert property (@(posedge hclk) !ahb_hresetn |=> ahb_hreadyout && !ahb_hresp);
  assert property (@(posedge hclk) disable iff (!ahb_hresetn) (state_q == ERROR) |=> ahb_hreadyout && ahb_hresp);

endmodule
