// ============================================================================
// rca_regs.sv
// Configuration and status registers on the agent clock
// ============================================================================

module rca_regs
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // access from the crossing
  input  logic                access_valid,
  input  logic                access_write,
  input  logic [11:2]         access_addr,
  input  logic [31:0]         access_wdata,
  output logic [31:0]         access_rdata,

  // status
  input  logic                init_done,
  input  logic                close_busy,
  input  logic                drain_wait,
  input  logic [REGION_W-1:0] close_region,

  // interrupt events
  input  logic                closed_event,
  input  logic                drain_event,
  input  logic                error_event,
  output logic                irq_level,

  // close engine and error log controls
  output logic                drain_write,
  output logic [REGION_W-1:0] drain_value,
  output logic                err_clear,
  input  logic [31:0]         err_first,
  input  logic [31:0]         err_count,

  // events
  input  logic [SLICES-1:0]   ntf_accepted,
  input  logic [SLICES-1:0]   slice_evict,
  input  logic [1:0]          sent_writeback,
  input  logic                sent_closed,

  // region-table window
  output logic [REGION_W-1:0] rt_index,
  input  logic [1:0]          rt_state,
  input  logic                rt_closing,
  input  logic [EPOCH_W-1:0]  rt_open_epoch,
  input  logic [EPOCH_W-1:0]  rt_closing_epoch,
  input  logic [BASE_W-1:0]   rt_base,
  input  logic [SIZE_W-1:0]   rt_size,

  // sequence state
  input  logic [TAG_W-1:0]    seq_next,
  input  logic [TAG_W-1:0]    seq_acked
);

  // ---------------------------------------------------------------------------
  // Register offsets, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_CTRL       = 10'h002;
  localparam logic [9:0] ADDR_STATUS     = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_DRAIN      = 10'h007;
  localparam logic [9:0] ADDR_ERR_FIRST  = 10'h008;
  localparam logic [9:0] ADDR_ERR_COUNT  = 10'h009;
  localparam logic [9:0] ADDR_ERR_CLEAR  = 10'h00A;
  localparam logic [9:0] ADDR_EV_NTF     = 10'h00C;
  localparam logic [9:0] ADDR_EV_WB      = 10'h00D;
  localparam logic [9:0] ADDR_EV_EVICT   = 10'h00E;
  localparam logic [9:0] ADDR_EV_CLOSED  = 10'h00F;
  localparam logic [9:0] ADDR_RT_INDEX   = 10'h010;
  localparam logic [9:0] ADDR_RT_STATE   = 10'h011;
  localparam logic [9:0] ADDR_RT_BASE    = 10'h012;
  localparam logic [9:0] ADDR_RT_SIZE    = 10'h013;
  localparam logic [9:0] ADDR_SEQ_NEXT   = 10'h014;
  localparam logic [9:0] ADDR_SEQ_ACKED  = 10'h015;

  localparam logic [31:0] ID_VALUE     = 32'h5243_4101;
  localparam logic [31:0] CONFIG_VALUE = {18'd0, 6'(REGIONS), 4'(BANKS), 4'(SLICES)};

  logic        ctrl_q;
  logic [2:0]  irq_status_q;
  logic [2:0]  irq_enable_q;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic        write_strobe;

  logic [SLICES-1:0] ntf_q;
  logic [SLICES-1:0] evict_q;
  logic [1:0]        writeback_q;
  logic              closed_q;
  logic [3:0]        ntf_count_q;
  logic [3:0]        evict_count_q;
  logic [1:0]        writeback_count_q;
  logic [3:0]        ntf_count;
  logic [3:0]        evict_count;
  logic [31:0]       ev_ntf_q;
  logic [31:0]       ev_wb_q;
  logic [31:0]       ev_evict_q;
  logic [31:0]       ev_closed_q;
  logic              ntf_clk;
  logic              evict_clk;
  logic              closed_clk;

  assign write_strobe = access_valid && access_write;

  // Control registers
  assign irq_set   = {error_event, drain_event, closed_event};
  // A clear of drain_request has no effect while a close waits for its
  // DRAIN write, so the request of a close that starts just after the last
  // DRAIN write is kept.
  assign irq_clear = (write_strobe && (access_addr == ADDR_IRQ_STATUS)) ? (access_wdata[2:0] & {1'b1, !drain_wait, 1'b1}) : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q       <= 1'b0;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      rt_index     <= '0;
      irq_level    <= 1'b0;
      drain_write  <= 1'b0;
      err_clear    <= 1'b0;
    end
    else begin
      if (write_strobe && (access_addr == ADDR_CTRL)) begin
        ctrl_q <= access_wdata[0];
      end
      if (write_strobe && (access_addr == ADDR_IRQ_ENABLE)) begin
        irq_enable_q <= access_wdata[2:0];
      end
      if (write_strobe && (access_addr == ADDR_RT_INDEX)) begin
        rt_index <= access_wdata[REGION_W-1:0];
      end
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_level    <= ctrl_q && ((irq_status_q & irq_enable_q) != '0);
      drain_write  <= write_strobe && (access_addr == ADDR_DRAIN);
      err_clear    <= write_strobe && (access_addr == ADDR_ERR_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (write_strobe && (access_addr == ADDR_DRAIN)) begin
      drain_value <= access_wdata[REGION_W-1:0];
    end
  end

  // Event counters
  // Each source is registered and counted before the add, so the ports and
  // the 32-bit adders sit in different cycles.
  always_comb begin
    ntf_count   = '0;
    evict_count = '0;
    for (int i = 0; i < SLICES; i++) begin
      ntf_count   = ntf_count + 4'(ntf_q[i]);
      evict_count = evict_count + 4'(evict_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_q             <= '0;
      evict_q           <= '0;
      writeback_q       <= '0;
      closed_q          <= 1'b0;
      ntf_count_q       <= '0;
      evict_count_q     <= '0;
      writeback_count_q <= '0;
      ev_wb_q           <= '0;
    end
    else begin
      ntf_q             <= ntf_accepted;
      evict_q           <= slice_evict;
      writeback_q       <= sent_writeback;
      closed_q          <= sent_closed;
      ntf_count_q       <= ntf_count;
      evict_count_q     <= evict_count;
      writeback_count_q <= 2'(writeback_q[0]) + 2'(writeback_q[1]);
      ev_wb_q           <= ev_wb_q + 32'(writeback_count_q);
    end
  end

  // A counter holds while its registered count is zero, so its gate takes
  // that count and leaves the adder as it is.
  rca_clock_gate u_ntf_gate (
    .clk         (clk),
    .enable      (!rst_n | (ntf_count_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (ntf_clk)
  );

  rca_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (!rst_n | (evict_count_q != '0)),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  rca_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (!rst_n | closed_q),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge ntf_clk) begin
    if (!rst_n) begin
      ev_ntf_q <= '0;
    end
    else begin
      ev_ntf_q <= ev_ntf_q + 32'(ntf_count_q);
    end
  end

  always_ff @(posedge evict_clk) begin
    if (!rst_n) begin
      ev_evict_q <= '0;
    end
    else begin
      ev_evict_q <= ev_evict_q + 32'(evict_count_q);
    end
  end

  always_ff @(posedge closed_clk) begin
    if (!rst_n) begin
      ev_closed_q <= '0;
    end
    else begin
      ev_closed_q <= ev_closed_q + 32'(closed_q);
    end
  end

  // Read data
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID:         access_rdata = ID_VALUE;
      ADDR_CONFIG:     access_rdata = CONFIG_VALUE;
      ADDR_CTRL:       access_rdata = {31'd0, ctrl_q};
      ADDR_STATUS:     access_rdata = {19'd0, close_region, 5'd0, drain_wait, close_busy, init_done};
      ADDR_IRQ_STATUS: access_rdata = {29'd0, irq_status_q};
      ADDR_IRQ_ENABLE: access_rdata = {29'd0, irq_enable_q};
      ADDR_ERR_FIRST:  access_rdata = err_first;
      ADDR_ERR_COUNT:  access_rdata = err_count;
      ADDR_EV_NTF:     access_rdata = ev_ntf_q;
      ADDR_EV_WB:      access_rdata = ev_wb_q;
      ADDR_EV_EVICT:   access_rdata = ev_evict_q;
      ADDR_EV_CLOSED:  access_rdata = ev_closed_q;
      ADDR_RT_INDEX:   access_rdata = {27'd0, rt_index};
      ADDR_RT_STATE:   access_rdata = {8'd0, rt_closing_epoch, rt_open_epoch, 5'd0, rt_closing, rt_state};
      ADDR_RT_BASE:    access_rdata = {2'd0, rt_base};
      ADDR_RT_SIZE:    access_rdata = {26'd0, rt_size};
      ADDR_SEQ_NEXT:   access_rdata = seq_next;
      ADDR_SEQ_ACKED:  access_rdata = seq_acked;
      default:         access_rdata = '0;
    endcase
  end

endmodule
