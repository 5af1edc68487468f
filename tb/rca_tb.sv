// ============================================================================
// rca_tb.sv
// Self-checking top-level testbench of the agent
// ============================================================================

module rca_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rca_pkg::*;
  import rca_ref_model_pkg::*;
  import rca_scoreboard_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam real HCLK_PERIOD_NS = 3.333;
  localparam int  QUIET_CYCLES   = 64;
  localparam int  INIT_MIN       = 256;
  localparam int  INIT_MAX       = 300;
  localparam int  WAITS_MAX      = 8;
  localparam real RANDOM_GOAL    = 1.96 * BANKS;
  localparam int  WALK_CYCLES    = 2048 + 200;

  string  test_name;
  int     seed;
  real    clk_period_ns;
  longint max_cycles;
  longint cycle;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  // rst_n, ahb_hresetn and scan_mode start high and fall 1 ps after time 0
  // (see the start of the run), so that every reset flop of the agent sees a
  // falling edge from any start state.
  logic    clk;
  logic    hclk;
  logic    rst_n       = 1'b1;
  logic    ahb_hresetn = 1'b1;
  realtime clk_rise_at;

  // ===========================================================================
  // Agent ports
  // ===========================================================================
  logic                       scan_en;
  logic                       scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SCAN_CHAINS-1:0]     scan_out;

  logic [SLICES-1:0]          fab_ntf_valid;
  logic [SLICES-1:0]          fab_ntf_ready;
  logic [SLICES*LINE_W-1:0]   fab_ntf_addr;
  logic [SLICES*REGION_W-1:0] fab_ntf_region;
  logic [SLICES*EPOCH_W-1:0]  fab_ntf_epoch;
  logic [SLICES-1:0]          fab_cpl_valid;
  logic [SLICES-1:0]          fab_cpl_ready;
  logic [SLICES*REGION_W-1:0] fab_cpl_region;
  logic [SLICES*EPOCH_W-1:0]  fab_cpl_epoch;

  logic                       hl_dlg_valid;
  logic                       hl_dlg_ready;
  logic [1:0]                 hl_dlg_type;
  logic [REGION_W-1:0]        hl_dlg_region;
  logic [BASE_W-1:0]          hl_dlg_base;
  logic [SIZE_W-1:0]          hl_dlg_size;
  logic [EPOCH_W-1:0]         hl_dlg_epoch;
  logic [TAG_W-1:0]           hl_dlg_tag;

  logic [1:0]                 hl_wb_valid;
  logic                       hl_wb_ready;
  logic [1:0]                 hl_wb_kind;
  logic [2*BLOCK_W-1:0]       hl_wb_block;
  logic [2*LINES-1:0]         hl_wb_mask;
  logic [2*REGION_W-1:0]      hl_wb_region;
  logic [2*EPOCH_W-1:0]       hl_wb_epoch;
  logic [2*TAG_W-1:0]         hl_wb_tag;

  logic                       ahb_hsel;
  logic [11:0]                ahb_haddr;
  logic [1:0]                 ahb_htrans;
  logic                       ahb_hwrite;
  logic [2:0]                 ahb_hsize;
  logic [31:0]                ahb_hwdata;
  logic                       ahb_hready;
  logic                       ahb_hreadyout;
  logic                       ahb_hresp;
  logic [31:0]                ahb_hrdata;
  logic                       ahb_irq;

  // ---------------------------------------------------------------------------
  // Input skew
  // ---------------------------------------------------------------------------
  // The bench changes its outputs at the clock edge and the agent sees them a
  // little later, as after a real input delay. Without the skew a simulator
  // may let a flop on a derived clock take the new value at the same edge.
  localparam real CLK_SKEW_NS  = 0.1;
  localparam real HCLK_SKEW_NS = 0.3;

  logic                       skew_ahb_hresetn;
  logic [SLICES-1:0]          skew_fab_ntf_valid;
  logic [SLICES*LINE_W-1:0]   skew_fab_ntf_addr;
  logic [SLICES*REGION_W-1:0] skew_fab_ntf_region;
  logic [SLICES*EPOCH_W-1:0]  skew_fab_ntf_epoch;
  logic [SLICES-1:0]          skew_fab_cpl_valid;
  logic [SLICES*REGION_W-1:0] skew_fab_cpl_region;
  logic [SLICES*EPOCH_W-1:0]  skew_fab_cpl_epoch;
  logic                       skew_hl_dlg_valid;
  logic [1:0]                 skew_hl_dlg_type;
  logic [REGION_W-1:0]        skew_hl_dlg_region;
  logic [BASE_W-1:0]          skew_hl_dlg_base;
  logic [SIZE_W-1:0]          skew_hl_dlg_size;
  logic [EPOCH_W-1:0]         skew_hl_dlg_epoch;
  logic [TAG_W-1:0]           skew_hl_dlg_tag;
  logic                       skew_hl_wb_ready;
  logic                       skew_ahb_hsel;
  logic [11:0]                skew_ahb_haddr;
  logic [1:0]                 skew_ahb_htrans;
  logic                       skew_ahb_hwrite;
  logic [2:0]                 skew_ahb_hsize;
  logic [31:0]                skew_ahb_hwdata;
  logic                       skew_ahb_hready;

  assign #(CLK_SKEW_NS)  skew_fab_ntf_valid  = fab_ntf_valid;
  assign #(CLK_SKEW_NS)  skew_fab_ntf_addr   = fab_ntf_addr;
  assign #(CLK_SKEW_NS)  skew_fab_ntf_region = fab_ntf_region;
  assign #(CLK_SKEW_NS)  skew_fab_ntf_epoch  = fab_ntf_epoch;
  assign #(CLK_SKEW_NS)  skew_fab_cpl_valid  = fab_cpl_valid;
  assign #(CLK_SKEW_NS)  skew_fab_cpl_region = fab_cpl_region;
  assign #(CLK_SKEW_NS)  skew_fab_cpl_epoch  = fab_cpl_epoch;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_valid   = hl_dlg_valid;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_type    = hl_dlg_type;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_region  = hl_dlg_region;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_base    = hl_dlg_base;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_size    = hl_dlg_size;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_epoch   = hl_dlg_epoch;
  assign #(CLK_SKEW_NS)  skew_hl_dlg_tag     = hl_dlg_tag;
  assign #(CLK_SKEW_NS)  skew_hl_wb_ready    = hl_wb_ready;
  assign #(HCLK_SKEW_NS) skew_ahb_hresetn    = ahb_hresetn;
  assign #(HCLK_SKEW_NS) skew_ahb_hsel       = ahb_hsel;
  assign #(HCLK_SKEW_NS) skew_ahb_haddr      = ahb_haddr;
  assign #(HCLK_SKEW_NS) skew_ahb_htrans     = ahb_htrans;
  assign #(HCLK_SKEW_NS) skew_ahb_hwrite     = ahb_hwrite;
  assign #(HCLK_SKEW_NS) skew_ahb_hsize      = ahb_hsize;
  assign #(HCLK_SKEW_NS) skew_ahb_hwdata     = ahb_hwdata;
  assign #(HCLK_SKEW_NS) skew_ahb_hready     = ahb_hready;

  // The level under test is named by a define in its design list.
  `RCA_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_hresetn    (skew_ahb_hresetn),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fab_ntf_valid  (skew_fab_ntf_valid),
    .fab_ntf_ready  (fab_ntf_ready),
    .fab_ntf_addr   (skew_fab_ntf_addr),
    .fab_ntf_region (skew_fab_ntf_region),
    .fab_ntf_epoch  (skew_fab_ntf_epoch),
    .fab_cpl_valid  (skew_fab_cpl_valid),
    .fab_cpl_ready  (fab_cpl_ready),
    .fab_cpl_region (skew_fab_cpl_region),
    .fab_cpl_epoch  (skew_fab_cpl_epoch),
    .hl_dlg_valid   (skew_hl_dlg_valid),
    .hl_dlg_ready   (hl_dlg_ready),
    .hl_dlg_type    (skew_hl_dlg_type),
    .hl_dlg_region  (skew_hl_dlg_region),
    .hl_dlg_base    (skew_hl_dlg_base),
    .hl_dlg_size    (skew_hl_dlg_size),
    .hl_dlg_epoch   (skew_hl_dlg_epoch),
    .hl_dlg_tag     (skew_hl_dlg_tag),
    .hl_wb_valid    (hl_wb_valid),
    .hl_wb_ready    (skew_hl_wb_ready),
    .hl_wb_kind     (hl_wb_kind),
    .hl_wb_block    (hl_wb_block),
    .hl_wb_mask     (hl_wb_mask),
    .hl_wb_region   (hl_wb_region),
    .hl_wb_epoch    (hl_wb_epoch),
    .hl_wb_tag      (hl_wb_tag),
    .ahb_hsel       (skew_ahb_hsel),
    .ahb_haddr      (skew_ahb_haddr),
    .ahb_htrans     (skew_ahb_htrans),
    .ahb_hwrite     (skew_ahb_hwrite),
    .ahb_hsize      (skew_ahb_hsize),
    .ahb_hwdata     (skew_ahb_hwdata),
    .ahb_hready     (skew_ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq)
  );

  rca_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ===========================================================================
  // Model and scoreboard
  // ===========================================================================
  rca_ref_model model;
  rca_scoreboard sb;

  function automatic void fail(string why);
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, why, cycle, $realtime);
    $fatal(1, "bench failed");
  endfunction

  // ===========================================================================
  // Fabric
  // ===========================================================================
  typedef struct packed {
    logic [LINE_W-1:0]   line;
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
  } ntf_t;

  typedef struct packed {
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
    logic [63:0]         due;
  } cpl_t;

  localparam int GEN_OFF    = 0;
  localparam int GEN_RANDOM = 1;
  localparam int GEN_STREAM = 2;
  localparam int GEN_LIST   = 3;

  int                  gen_mode [SLICES];
  ntf_t                ntf_list [SLICES][$];
  ntf_t                ntf_current [SLICES];
  int                  ntf_gap [SLICES];
  int                  ntf_burst [SLICES];
  int                  gap_left [SLICES];
  longint              stream_position [SLICES];
  longint              ntf_accepted [SLICES];
  int                  stall_run [SLICES];
  longint              last_accept_at [SLICES];

  cpl_t                cpl_queue [SLICES][$];
  cpl_t                cpl_current [SLICES];
  int                  cpl_latency_min [SLICES];
  int                  cpl_latency_max [SLICES];
  bit                  cpl_hold [SLICES];
  bit                  cpl_zero_allowed;
  bit                  errors_expected;

  // traffic windows for the random and stream generators
  int                  traffic_count;
  logic [REGION_W-1:0] traffic_region [4];
  logic [LINE_W-1:0]   traffic_base [4];
  int                  traffic_bits [4];
  bit                  traffic_on [4];
  logic [EPOCH_W-1:0]  fabric_epoch [REGIONS];

  // accepted notifications by region and epoch, with the first and last cycle
  longint              epoch_ntf_count [logic [12:0]];
  longint              epoch_ntf_first [logic [12:0]];
  longint              epoch_ntf_last [logic [12:0]];
  longint              drain_request_at;
  longint              epoch_switch_at;

  // throughput window
  bit                  window_open;
  longint              window_ntf;
  longint              window_cycles;

  // ===========================================================================
  // Host link
  // ===========================================================================
  typedef struct packed {
    logic [1:0]          kind;
    logic [REGION_W-1:0] region;
    logic [BASE_W-1:0]   base;
    logic [SIZE_W-1:0]   size;
    logic [EPOCH_W-1:0]  epoch;
    logic [TAG_W-1:0]    tag;
  } msg_t;

  localparam int EG_READY   = 0;
  localparam int EG_STALL   = 1;
  localparam int EG_TRICKLE = 2;
  localparam int EG_PULSE   = 3;

  msg_t                msg_queue [$];
  msg_t                msg_current;
  int                  messages_taken;
  int                  egress_mode;
  int                  trickle_period;
  int                  pulse_parity;
  bit                  ack_enable;
  bit                  ack_below_watch;
  int                  ack_interval;
  logic [TAG_W-1:0]    ack_last;
  bit                  ack_any;
  bit                  ack_queued;

  // first cycle of hl_wb_ready high after it was low
  bit                  egress_ready_before;
  bit                  egress_ready_seen;
  longint              egress_ready_at;

  // records a cycle while the egress is measured
  bit                  egress_log_on;
  longint              egress_log [$];

  // ===========================================================================
  // Reset and edge monitors
  // ===========================================================================
  bit                  monitors_on;
  int                  rst_edges;
  bit                  init_watch;
  bit                  init_done_seen;
  int                  release_edges;
  bit                  ntf_ready_seen [SLICES];
  bit                  cpl_ready_seen [SLICES];
  bit                  dlg_ready_seen;
  longint              last_activity;
  bit                  ahb_reset_seen;
  int                  rst_low_hclk_edges;

  // ===========================================================================
  // Generators
  // ===========================================================================
  function automatic logic [LINE_W-1:0] window_mask(int bits);
    return (40'd1 << bits) - 40'd1;
  endfunction

  function automatic logic [LINE_W-1:0] random_line(int t, int port);
    logic [LINE_W-1:0] offset;
    offset        = {$urandom, $urandom} & window_mask(traffic_bits[t]);
    offset[7:5]   = 3'(port);
    return traffic_base[t] | offset;
  endfunction

  function automatic logic [LINE_W-1:0] stream_line(int t, int port);
    longint            k;
    logic [LINE_W-1:0] offset;
    k      = stream_position[port];
    stream_position[port]++;
    offset = (40'((k >> 5) * SLICES + port) << 5) | 40'(k & 31);
    return traffic_base[t] | (offset & window_mask(traffic_bits[t]));
  endfunction

  function automatic bit next_item(int port, output ntf_t item);
    int choices [$];
    int t;
    item = '0;
    case (gen_mode[port])
      GEN_RANDOM, GEN_STREAM: begin
        for (int i = 0; i < traffic_count; i++) begin
          if (traffic_on[i]) choices.push_back(i);
        end
        if (choices.size() == 0) return 0;
        t = gen_mode[port] == GEN_STREAM ? choices[0] : choices[$urandom_range(choices.size() - 1)];
        item.region = traffic_region[t];
        item.epoch  = fabric_epoch[traffic_region[t]];
        item.line   = gen_mode[port] == GEN_STREAM ? stream_line(t, port) : random_line(t, port);
        return 1;
      end
      GEN_LIST: begin
        if (ntf_list[port].size() == 0) return 0;
        item = ntf_list[port].pop_front();
        return 1;
      end
      default: return 0;
    endcase
  endfunction

  // ===========================================================================
  // One clk edge
  // ===========================================================================
  // Every input changes just after a rising edge and every handshake is
  // judged on the values before it, so the agent and the bench never race.
  function automatic void edge_messages();
    bit taken;
    taken = hl_dlg_valid && hl_dlg_ready;
    if (taken) begin
      model.message(msg_current.kind, msg_current.region, msg_current.base, msg_current.size,
                    msg_current.epoch, msg_current.tag);
      if (msg_current.kind == MSG_ACK) ack_queued = 0;
      messages_taken++;
    end
    if (hl_dlg_valid) last_activity = cycle;
    if (!hl_dlg_valid || taken) begin
      if (msg_queue.size() > 0) begin
        msg_current    = msg_queue.pop_front();
        hl_dlg_valid  <= 1;
        hl_dlg_type   <= msg_current.kind;
        hl_dlg_region <= msg_current.region;
        hl_dlg_base   <= msg_current.base;
        hl_dlg_size   <= msg_current.size;
        hl_dlg_epoch  <= msg_current.epoch;
        hl_dlg_tag    <= msg_current.tag;
      end
      else begin
        hl_dlg_valid <= 0;
      end
    end
  endfunction

  function automatic void edge_notifications();
    bit     taken;
    ntf_t   item;
    check_t result;
    int     latency;
    int     accepted_now;
    accepted_now = 0;
    for (int p = 0; p < SLICES; p++) begin
      taken = fab_ntf_valid[p] && fab_ntf_ready[p];
      if (fab_ntf_valid[p]) last_activity = cycle;
      stall_run[p] = fab_ntf_valid[p] && !fab_ntf_ready[p] ? stall_run[p] + 1 : 0;
      if (taken) begin
        item   = ntf_current[p];
        result = model.notify(p, item.line, item.region, item.epoch);
        if (result.ambiguous) begin
          fail($sformatf("notification on port %0d, region %0d epoch %0d, sent in a window whose outcome is free",
                         p, item.region, item.epoch));
        end
        if (result.code != ERR_NONE && !errors_expected) begin
          fail($sformatf("notification on port %0d line %h region %0d epoch %0d fails with code %0d",
                         p, item.line, item.region, item.epoch, result.code));
        end
        ntf_accepted[p]++;
        last_accept_at[p] = cycle;
        if (!epoch_ntf_count.exists({item.region, item.epoch})) begin
          epoch_ntf_count[{item.region, item.epoch}] = 0;
          epoch_ntf_first[{item.region, item.epoch}] = cycle;
        end
        epoch_ntf_count[{item.region, item.epoch}]++;
        epoch_ntf_last[{item.region, item.epoch}] = cycle;
        accepted_now++;
        latency = cpl_latency_min[p] == cpl_latency_max[p] ? cpl_latency_min[p] :
                  $urandom_range(cpl_latency_max[p], cpl_latency_min[p]);
        cpl_queue[p].push_back('{region: item.region, epoch: item.epoch, due: cycle + latency});
        // with a burst length set, the gap follows only every burst's last
        gap_left[p] = (ntf_burst[p] == 0 || ntf_accepted[p] % ntf_burst[p] == 0) ? ntf_gap[p] : 0;
      end
      if (!fab_ntf_valid[p] || taken) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
          fab_ntf_valid[p] <= 0;
        end
        else if (next_item(p, item)) begin
          ntf_current[p]                              = item;
          fab_ntf_valid[p]                           <= 1;
          fab_ntf_addr[p*LINE_W +: LINE_W]           <= item.line;
          fab_ntf_region[p*REGION_W +: REGION_W]     <= item.region;
          fab_ntf_epoch[p*EPOCH_W +: EPOCH_W]        <= item.epoch;
        end
        else begin
          fab_ntf_valid[p] <= 0;
        end
      end
    end
    if (window_open) begin
      window_cycles++;
      window_ntf += accepted_now;
    end
  endfunction

  function automatic void edge_completions();
    bit taken;
    for (int p = 0; p < SLICES; p++) begin
      taken = fab_cpl_valid[p] && fab_cpl_ready[p];
      if (fab_cpl_valid[p]) last_activity = cycle;
      if (taken) begin
        if (!model.complete(p, cpl_current[p].region, cpl_current[p].epoch) && !cpl_zero_allowed) begin
          fail($sformatf("completion on port %0d region %0d epoch %0d with none outstanding",
                         p, cpl_current[p].region, cpl_current[p].epoch));
        end
      end
      if (!fab_cpl_valid[p] || taken) begin
        if (cpl_queue[p].size() > 0 && cpl_queue[p][0].due <= cycle && !cpl_hold[p]) begin
          cpl_current[p]                           = cpl_queue[p].pop_front();
          fab_cpl_valid[p]                        <= 1;
          fab_cpl_region[p*REGION_W +: REGION_W]  <= cpl_current[p].region;
          fab_cpl_epoch[p*EPOCH_W +: EPOCH_W]     <= cpl_current[p].epoch;
        end
        else begin
          fab_cpl_valid[p] <= 0;
        end
      end
    end
  endfunction

  function automatic void edge_egress();
    record_t lane [2];
    string   problem;
    int      taken;
    for (int k = 0; k < 2; k++) begin
      lane[k].kind   = hl_wb_kind[k];
      lane[k].block  = hl_wb_block[k*BLOCK_W +: BLOCK_W];
      lane[k].mask   = hl_wb_mask[k*LINES +: LINES];
      lane[k].region = hl_wb_region[k*REGION_W +: REGION_W];
      lane[k].epoch  = hl_wb_epoch[k*EPOCH_W +: EPOCH_W];
      lane[k].tag    = hl_wb_tag[k*TAG_W +: TAG_W];
    end
    if (hl_wb_valid != 0) last_activity = cycle;
    problem = sb.egress(hl_wb_valid, hl_wb_ready, lane);
    if (problem != "") fail(problem);
    taken = hl_wb_ready ? int'(hl_wb_valid[0]) + int'(hl_wb_valid[1]) : 0;
    if (egress_log_on) begin
      for (int i = 0; i < taken; i++) egress_log.push_back(cycle);
    end

    egress_ready_seen = egress_ready_seen || (hl_wb_ready && !egress_ready_before);
    if (hl_wb_ready && !egress_ready_before) egress_ready_at = cycle;
    egress_ready_before = hl_wb_ready;

    // A pulse raises hl_wb_ready for one edge of the given parity, then
    // holds the egress again.
    case (egress_mode)
      EG_READY:   hl_wb_ready <= 1;
      EG_STALL:   hl_wb_ready <= 0;
      EG_PULSE: begin
        hl_wb_ready <= (cycle % 2) == pulse_parity;
        if ((cycle % 2) == pulse_parity) egress_mode = EG_STALL;
      end
      default:    hl_wb_ready <= (cycle % trickle_period) == 0;
    endcase
  endfunction

  // With ack_below_watch set, the host stops one tag short of the watched
  // line's WRITEBACK.
  function automatic void edge_acks();
    msg_t             ack;
    logic [TAG_W-1:0] upto;
    if (!ack_enable || ack_queued || !sb.any_tag || (cycle % ack_interval) != 0) return;
    upto = (ack_below_watch && sb.watch_seen) ? sb.watch_tag - 1 : sb.last_tag;
    if (ack_any && ack_last == upto) return;
    ack        = '0;
    ack.kind   = MSG_ACK;
    ack.tag    = upto;
    ack_last   = upto;
    ack_any    = 1;
    ack_queued = 1;
    msg_queue.push_back(ack);
  endfunction

  function automatic void edge_reset();
    rst_edges++;
    if (rst_edges >= 4 && monitors_on &&
        (fab_ntf_ready != 0 || fab_cpl_ready != 0 || hl_dlg_ready || hl_wb_valid != 0)) begin
      fail("a ready or valid output is still high after the third edge of rst_n");
    end
    fab_ntf_valid <= 0;
    fab_cpl_valid <= 0;
    hl_dlg_valid  <= 0;
    case (egress_mode)
      EG_STALL: hl_wb_ready <= 0;
      default:  hl_wb_ready <= 1;
    endcase
  endfunction

  function automatic void edge_init();
    int rise;
    if (rst_edges > 0) begin
      rst_edges     = 0;
      init_watch    = 1;
      release_edges = 0;
      foreach (ntf_ready_seen[p]) begin
        ntf_ready_seen[p] = 0;
        cpl_ready_seen[p] = 0;
      end
      dlg_ready_seen = 0;
    end
    if (!init_watch) return;
    release_edges++;
    rise = release_edges - 1;
    for (int p = 0; p < SLICES; p++) begin
      if (fab_ntf_ready[p] && !ntf_ready_seen[p]) begin
        ntf_ready_seen[p] = 1;
        if (rise < INIT_MIN || rise > INIT_MAX) begin
          fail($sformatf("fab_ntf_ready[%0d] rose %0d cycles after rst_n", p, rise));
        end
      end
      if (fab_cpl_ready[p] && !cpl_ready_seen[p]) begin
        cpl_ready_seen[p] = 1;
        if (rise < INIT_MIN || rise > INIT_MAX) begin
          fail($sformatf("fab_cpl_ready[%0d] rose %0d cycles after rst_n", p, rise));
        end
      end
    end
    if (hl_dlg_ready && !dlg_ready_seen) begin
      dlg_ready_seen = 1;
      if (rise < INIT_MIN || rise > INIT_MAX) begin
        fail($sformatf("hl_dlg_ready rose %0d cycles after rst_n", rise));
      end
    end
    if (hl_wb_valid != 0 && monitors_on) begin
      fail("egress valid during initialization");
    end
    if (dlg_ready_seen && fab_ntf_ready == '1 && fab_cpl_ready == '1) begin
      init_watch     = 0;
      init_done_seen = 1;
    end
    else if (rise > INIT_MAX + 2) begin
      fail("a port is still not ready 300 cycles after rst_n");
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    model.now = cycle;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    end
    if (!rst_n) begin
      edge_reset();
    end
    else begin
      edge_init();
      edge_messages();
      edge_notifications();
      edge_completions();
      edge_egress();
      edge_acks();
    end
  end

  // rst_n asserted: every clk-side record, count and register is lost
  always @(negedge rst_n) begin
    init_done_seen = 0;
    model.reset_clk();
    sb.flush();
    foreach (cpl_queue[p]) cpl_queue[p].delete();
    msg_queue.delete();
    epoch_ntf_count.delete();
    epoch_ntf_first.delete();
    epoch_ntf_last.delete();
    ack_queued = 0;
    ack_any    = 0;
    window_open = 0;
  end

  // ===========================================================================
  // Monitors
  // ===========================================================================
  // Ready and valid outputs may change only at a rising clk edge, also while
  // rst_n is asserted at an arbitrary point of the cycle.
  always @(fab_ntf_ready or fab_cpl_ready or hl_dlg_ready or hl_wb_valid) begin
    if (monitors_on && $realtime != clk_rise_at) begin
      fail($sformatf("a clk-side ready or valid output changed %0t after the clk edge",
                     $realtime - clk_rise_at));
    end
  end

  always @(posedge hclk) begin
    if (monitors_on && ahb_reset_seen && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
      fail("HREADYOUT low or HRESP ERROR while ahb_hresetn is asserted");
    end
    if (monitors_on && (ahb_reset_seen || rst_low_hclk_edges >= 5) && ahb_irq !== 1'b0) begin
      fail("ahb_irq high while a reset is asserted");
    end
    ahb_reset_seen     = !skew_ahb_hresetn;
    rst_low_hclk_edges = rst_n ? 0 : rst_low_hclk_edges + 1;
  end

  // ===========================================================================
  // Basic steps
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic real rst_min_ns();
    real by_clk;
    real by_hclk;
    by_clk  = 4.0 * clk_period_ns;
    by_hclk = 2.0 * clk_period_ns + 3.0 * HCLK_PERIOD_NS;
    return by_clk > by_hclk ? by_clk : by_hclk;
  endfunction

  // a point of the clk cycle picked at random, 1 ps clear of both edges
  task automatic random_offset();
    int span;
    span = int'(clk_period_ns * 1000.0) - 2;
    #(real'($urandom_range(span, 1)) * 0.001);
  endtask

  task automatic wait_initialized();
    int waited;
    waited = 0;
    while (!init_done_seen) begin
      @(posedge clk);
      waited++;
      if (waited > INIT_MAX + 50) fail("the agent did not finish initializing");
    end
    wait_cycles(2);
  endtask

  task automatic start_agent();
    rst_n       = 0;
    ahb_hresetn = 0;
    #(rst_min_ns() + 2.0 * HCLK_PERIOD_NS);
    @(posedge hclk);
    ahb_hresetn <= 1;
    @(posedge clk);
    random_offset();
    $asserton;
    rst_n = 1;
    wait_cycles(4);
    monitors_on = 1;
    wait_initialized();
    wait_ahb_ready();
  endtask

  // the hclk side sees the initialization within three hclk cycles
  task automatic wait_ahb_ready();
    repeat (4) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------
  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    longint start;
    bit     quiet;
    logic   resp;
    string  problem;
    start = cycle;
    quiet = cycle - last_activity >= QUIET_CYCLES;
    u_ahb.read(addr, value, resp);
    if (resp) fail($sformatf("read of %h ended with ERROR", addr));
    if (u_ahb.item_waits[0] > WAITS_MAX) begin
      fail($sformatf("read of %h took %0d wait states", addr, u_ahb.item_waits[0]));
    end
    quiet   = quiet && last_activity < start;
    problem = sb.read(addr, value, quiet);
    if (problem != "") fail(problem);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic resp;
    u_ahb.write(addr, value, resp);
    if (resp) fail($sformatf("write of %h ended with ERROR", addr));
    if (u_ahb.item_waits[0] > WAITS_MAX) begin
      fail($sformatf("write of %h took %0d wait states", addr, u_ahb.item_waits[0]));
    end
    if (model.reg_write(addr, value)) begin
      fail($sformatf("write of %h at a point where its outcome is free", addr));
    end
    last_activity = cycle;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    if (value != expected) begin
      fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Delegation messages
  // ---------------------------------------------------------------------------
  task automatic send_message(logic [1:0] kind, logic [REGION_W-1:0] region,
                              logic [BASE_W-1:0] base, logic [SIZE_W-1:0] size,
                              logic [EPOCH_W-1:0] epoch, logic [TAG_W-1:0] tag);
    msg_t message;
    int   target;
    int   waited;
    message = '{kind: kind, region: region, base: base, size: size, epoch: epoch, tag: tag};
    target  = messages_taken + msg_queue.size() + (hl_dlg_valid ? 1 : 0) + 1;
    msg_queue.push_back(message);
    waited = 0;
    while (messages_taken < target) begin
      @(posedge clk);
      waited++;
      if (waited > 200) fail("a delegation message was not taken");
    end
  endtask

  function automatic logic [BASE_W-1:0] base_of(logic [LINE_W-1:0] line);
    return line[LINE_W-1:10];
  endfunction

  task automatic delegate(logic [REGION_W-1:0] region, logic [LINE_W-1:0] base_line,
                          logic [SIZE_W-1:0] size, logic [EPOCH_W-1:0] epoch);
    send_message(MSG_DELEGATE, region, base_of(base_line), size, epoch, 0);
    fabric_epoch[region] = epoch;
    wait_cycles(12);
  endtask

  task automatic add_traffic(logic [REGION_W-1:0] region, logic [LINE_W-1:0] base_line,
                             int line_bits);
    traffic_region[traffic_count] = region;
    traffic_base[traffic_count]   = base_line;
    traffic_bits[traffic_count]   = line_bits;
    traffic_on[traffic_count]     = 1;
    traffic_count++;
  endtask

  function automatic void set_traffic(logic [REGION_W-1:0] region, bit on);
    for (int i = 0; i < traffic_count; i++) begin
      if (traffic_region[i] == region) traffic_on[i] = on;
    end
  endfunction

  function automatic void set_generators(int mode);
    foreach (gen_mode[p]) gen_mode[p] = mode;
  endfunction

  function automatic void set_latency(int low, int high);
    foreach (cpl_latency_min[p]) begin
      cpl_latency_min[p] = low;
      cpl_latency_max[p] = high;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Close procedure of the accelerator's control
  // ---------------------------------------------------------------------------
  task automatic start_close(logic [REGION_W-1:0] region, bit revoke);
    send_message(revoke ? MSG_REVOKE : MSG_CLOSE, region, 0, 0, 0, 0);
  endtask

  task automatic wait_drain_request(logic [REGION_W-1:0] region);
    logic [31:0] value;
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(REG_STATUS, value);
      if (value[2] && value[12:8] == region) begin
        drain_request_at = cycle;
        return;
      end
    end
    fail($sformatf("no drain request for region %0d", region));
  endtask

  task automatic wait_old_epoch_gone(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
    bit busy;
    int waited;
    waited = 0;
    do begin
      busy = 0;
      for (int p = 0; p < SLICES; p++) begin
        if (fab_ntf_valid[p] && ntf_current[p].region == region && ntf_current[p].epoch == epoch) busy = 1;
        for (int i = 0; i < ntf_list[p].size(); i++) begin
          if (ntf_list[p][i].region == region && ntf_list[p][i].epoch == epoch) busy = 1;
        end
      end
      if (busy) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) fail("notifications of a closing epoch were never taken");
      end
    end while (busy);
    wait_cycles(2);
  endtask

  // drain_request, new epoch, writers moved, DRAIN, request cleared
  task automatic drain_close(logic [REGION_W-1:0] region);
    logic [31:0]        value;
    logic [EPOCH_W-1:0] closing;
    wait_drain_request(region);
    reg_write(REG_RT_INDEX, region);
    reg_read(REG_RT_STATE, value);
    reg_read(REG_RT_BASE, value);
    reg_read(REG_RT_SIZE, value);
    reg_read(REG_RT_STATE, value);
    closing = model.closing_epoch(region);
    if (model.region_state(region) == ST_REVOKING) set_traffic(region, 0);
    else fabric_epoch[region] = value[15:8];
    epoch_switch_at = cycle;
    wait_old_epoch_gone(region, closing);
    reg_write(REG_DRAIN, region);
    reg_write(REG_IRQ_STATUS, 32'h2);
  endtask

  task automatic wait_closed(int target, int timeout);
    int waited;
    waited = 0;
    while (sb.closed_seen < target) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("CLOSED %0d did not arrive within %0d cycles", target, timeout));
      end
    end
  endtask

  task automatic close_region(logic [REGION_W-1:0] region, bit revoke);
    int target;
    target = sb.closed_seen + 1;
    start_close(region, revoke);
    drain_close(region);
    wait_closed(target, 6000);
  endtask

  // ---------------------------------------------------------------------------
  // Quiet agent
  // ---------------------------------------------------------------------------
  task automatic quiesce();
    bit busy;
    int waited;
    foreach (gen_mode[p]) begin
      if (gen_mode[p] != GEN_LIST) gen_mode[p] = GEN_OFF;
    end
    foreach (cpl_hold[p]) cpl_hold[p] = 0;
    waited = 0;
    do begin
      busy = fab_ntf_valid != 0 || fab_cpl_valid != 0 || hl_dlg_valid || msg_queue.size() > 0;
      foreach (ntf_list[p]) if (ntf_list[p].size() > 0) busy = 1;
      foreach (cpl_queue[p]) if (cpl_queue[p].size() > 0) busy = 1;
      if (cycle - last_activity < QUIET_CYCLES) busy = 1;
      if (busy) begin
        @(posedge clk);
        waited++;
        if (waited > 8000) fail("the agent did not go quiet");
      end
    end while (busy);
    set_generators(GEN_OFF);
  endtask

  // close every region that holds an epoch, then check the registers
  bit close_empty = 1;

  task automatic close_all();
    int target;
    int live [$];
    quiesce();
    for (int r = 0; r < REGIONS; r++) begin
      if (model.region_state(5'(r)) == ST_LIVE && model.close_phase(5'(r)) == PH_NONE) begin
        live.push_back(r);
      end
    end
    foreach (live[i]) begin
      if (!close_empty && !model.open_epoch_has_lines(5'(live[i]))) continue;
      target = sb.closed_seen + 1;
      start_close(5'(live[i]), 0);
      drain_close(5'(live[i]));
      wait_closed(target, 6000);
    end
    quiesce();
  endtask

  task automatic final_checks();
    logic [31:0] value;
    close_all();
    wait_cycles(QUIET_CYCLES);
    reg_read(REG_ID, value);
    reg_read(REG_CONFIG, value);
    reg_read(REG_STATUS, value);
    reg_read(REG_IRQ_STATUS, value);
    reg_read(REG_ERR_FIRST, value);
    reg_read(REG_ERR_COUNT, value);
    reg_read(REG_EV_NTF, value);
    reg_read(REG_EV_WB, value);
    reg_read(REG_EV_EVICT, value);
    reg_read(REG_EV_CLOSED, value);
    reg_read(REG_SEQ_NEXT, value);
    reg_read(REG_SEQ_ACKED, value);
    if (!errors_expected && model.error_count() != 0) begin
      fail($sformatf("%0d errors logged in a run without errors", model.error_count()));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Throughput window
  // ---------------------------------------------------------------------------
  task automatic open_window();
    window_ntf    = 0;
    window_cycles = 0;
    window_open   = 1;
  endtask

  function automatic real close_window();
    window_open = 0;
    return window_cycles == 0 ? 0.0 : real'(window_ntf) / real'(window_cycles);
  endfunction

  // ===========================================================================
  // Addresses
  // ===========================================================================
  // Line addresses of region windows, each aligned to its region's size.
  localparam logic [LINE_W-1:0] BASE_16MB_A = 40'h00_3A4C_0000;
  localparam logic [LINE_W-1:0] BASE_8MB_A  = 40'h00_51E0_0000;
  localparam logic [LINE_W-1:0] BASE_8MB_B  = 40'h00_51E2_0000;
  localparam logic [LINE_W-1:0] BASE_1GB    = 40'h00_8900_0000;
  localparam logic [LINE_W-1:0] BASE_64KB_A = 40'h00_2233_4400;
  localparam logic [LINE_W-1:0] BASE_64KB_B = 40'h00_2233_8800;
  localparam logic [LINE_W-1:0] BASE_1MB    = 40'h00_7710_4000;
  localparam logic [LINE_W-1:0] BASE_64GB_LOW  = 40'h40_0000_0000;
  localparam logic [LINE_W-1:0] BASE_64GB_HIGH = 40'hBF_C000_0000;
  localparam logic [LINE_W-1:0] BASE_16MB_B = 40'h00_6C00_0000;
  localparam logic [LINE_W-1:0] BASE_SWEEP  = 40'h00_6E00_0000;

  function automatic logic [LINE_W-1:0] line_at(logic [LINE_W-1:0] base, int tag, int set,
                                                int bank, int slice, int line);
    return base | (40'(tag) << TAG_LSB) | (40'(set) << SET_LSB) | (40'(bank % BANKS) << BANK_LSB) |
           (40'(slice) << SLICE_LSB) | 40'(line);
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // workload: random lines on every port at full rate
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real rate;
    max_cycles = 40000;
    start_agent();
    delegate(27, BASE_16MB_A, 24, 8'h21);
    add_traffic(27, BASE_16MB_A, 16 + BANK_BITS);
    set_latency(4, 40);
    set_generators(GEN_RANDOM);

    wait_cycles(500);
    open_window();
    wait_cycles(2000);
    rate = close_window();
    $display("FIGURE random_ntf_per_cycle %.4f", rate);

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // stream: sequential lines, completions 300 cycles late
  // ---------------------------------------------------------------------------
  task automatic test_stream();
    real rate;
    max_cycles = 30000;
    start_agent();
    delegate(18, BASE_16MB_A, 24, 8'h90);
    add_traffic(18, BASE_16MB_A, 16 + BANK_BITS);
    set_latency(300, 300);
    set_generators(GEN_STREAM);

    wait_cycles(600);
    open_window();
    wait_cycles(2000);
    rate = close_window();
    $display("FIGURE stream_ntf_per_cycle %.4f", rate);
    for (int p = 0; p < SLICES; p++) begin
      if (model.outstanding(p, 18, 0) < 290) begin
        fail($sformatf("port %0d holds %0d writes in flight, expected about 300", p,
                       model.outstanding(p, 18, 0)));
      end
    end

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // close_load: a close and a revoke under the full random workload
  // ---------------------------------------------------------------------------
  task automatic walk_rate(logic [REGION_W-1:0] region, bit revoke, string figure);
    int  target;
    int  records;
    real rate;
    target = sb.closed_seen + 1;
    start_close(region, revoke);
    drain_close(region);
    records = sb.writebacks_seen;
    open_window();
    wait_closed(target, 6000);
    rate = close_window();
    $display("FIGURE %s %.4f", figure, rate);
    records = sb.writebacks_seen - records;
    $display("walk of region %0d: %0d cycles from DRAIN to CLOSED, %0d records", region,
             window_cycles, records);

    // A walk takes at most 2,048 cycles at one slot in four, and its records
    // leave at two a cycle. The count, marker and acknowledgement steps
    // around it take well under 200 cycles.
    if (window_cycles > 2048 + records / 2 + 200) begin
      fail($sformatf("the close of region %0d took %0d cycles after its DRAIN for %0d records",
                     region, window_cycles, records));
    end
    if (rate < RANDOM_GOAL) begin
      fail($sformatf("%0.4f notifications a cycle during the walk of region %0d, goal %0.2f",
                     rate, region, RANDOM_GOAL));
    end
  endtask

  // The writers keep the closing epoch up to the drain request and take the
  // open epoch that the region table shows from then on.
  task automatic steady_writes(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] old_epoch);
    logic [EPOCH_W-1:0] new_epoch;
    logic [12:0]        old_key;
    logic [12:0]        new_key;
    new_epoch = old_epoch + 8'd1;
    old_key   = {region, old_epoch};
    new_key   = {region, new_epoch};
    if (fabric_epoch[region] != new_epoch) begin
      fail($sformatf("RT_STATE gave open epoch %h for region %0d after closing %h",
                     fabric_epoch[region], region, old_epoch));
    end
    if (!epoch_ntf_last.exists(old_key) || epoch_ntf_last[old_key] < drain_request_at) begin
      fail($sformatf("the writers of region %0d left epoch %h before its drain request", region,
                     old_epoch));
    end
    if (!epoch_ntf_first.exists(new_key) || epoch_ntf_first[new_key] < epoch_switch_at) begin
      fail($sformatf("no write of region %0d in epoch %h after the switch", region, new_epoch));
    end
    if (!sb.epoch_lines.exists(old_key)) begin
      fail($sformatf("no line of region %0d epoch %h was written back", region, old_epoch));
    end
    $display("steady_writes: region %0d on epoch %h %0d cycles past drain_request, then on %h",
             region, old_epoch, epoch_ntf_last[old_key] - drain_request_at, new_epoch);
    $display("steady_writes: %0d lines of epoch %h written back before CLOSED, %0d writes of %h",
             sb.epoch_lines[old_key], old_epoch, epoch_ntf_count[new_key], new_epoch);
  endtask

  // A close under a saturating load on one bank of every slice. Slice p
  // loads bank p % 4 in bursts of 12 notifications with 4 idle cycles after
  // each, on 64 blocks that hit in the table and never meet in the merge
  // buffer, so the bank's merge buffer and entry register stay full while the
  // port register empties between bursts. Slices 0 to 3 write the closing
  // region's new open epoch, slices 4 to 7 a region whose open epoch has the
  // closing epoch's parity. The walker takes one update slot in four on the
  // loaded bank, so the close ends within 2,048 cycles of its DRAIN plus half
  // its records and the steps around the walk, with the load still running.
  task automatic bank_load_walk();
    logic [31:0]        value;
    logic [EPOCH_W-1:0] open;
    int                 target;
    int                 records;
    longint             started;
    delegate(20, BASE_16MB_A, 24, 8'h40);
    delegate(21, BASE_16MB_B, 24, 8'h52);
    set_latency(4, 40);

    // lines of the closing epoch, outside the banks that will be loaded
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 8; i++) begin
        ntf_list[p].push_back('{line: line_at(BASE_16MB_A, 0, 100 + 7 * i, (p + 1 + i % 3) % 4, p,
                                              (3 * i + p) % 32),
                                region: 20, epoch: 8'h40});
      end
      gen_mode[p] = GEN_LIST;
    end
    quiesce();

    target = sb.closed_seen + 1;
    start_close(20, 0);
    wait_drain_request(20);
    reg_write(REG_RT_INDEX, 20);
    reg_read(REG_RT_STATE, value);
    open            = value[15:8];
    fabric_epoch[20] = open;
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 2000; i++) begin
        if (p < 4) begin
          ntf_list[p].push_back('{line: line_at(BASE_16MB_A, 0, i % 64, p % 4, p, (i / 64) % 32),
                                  region: 20, epoch: open});
        end
        else begin
          ntf_list[p].push_back('{line: line_at(BASE_16MB_B, 0, i % 64, p % 4, p, (i / 64) % 32),
                                  region: 21, epoch: 8'h52});
        end
      end
      ntf_burst[p] = 12;
      ntf_gap[p]   = 4;
      gen_mode[p]  = GEN_LIST;
    end
    wait_cycles(100);
    reg_write(REG_DRAIN, 20);
    reg_write(REG_IRQ_STATUS, 32'h2);

    records = sb.writebacks_seen;
    started = cycle;
    while (sb.closed_seen < target) begin
      @(posedge clk);
      if (cycle - started > 2048 + (sb.writebacks_seen - records) / 2 + 200) begin
        fail($sformatf("the close of region 20 under a load on one bank of each slice took over %0d cycles after its DRAIN for %0d records",
                       cycle - started, sb.writebacks_seen - records));
      end
      foreach (ntf_list[p]) begin
        if (ntf_list[p].size() == 0) fail($sformatf("the load on port %0d ran out during the walk", p));
      end
    end
    $display("bank_load_walk: CLOSED of region 20 %0d cycles after its DRAIN under a load on one bank of each slice, %0d records",
             cycle - started, sb.writebacks_seen - records);
    foreach (ntf_list[p]) begin
      ntf_list[p].delete();
      ntf_burst[p] = 0;
      ntf_gap[p]   = 0;
    end
    quiesce();
  endtask

  task automatic test_close_load();
    logic [EPOCH_W-1:0] old_epoch;
    max_cycles = 40000;
    start_agent();
    delegate(11, BASE_8MB_A, 23, 8'hFF);
    delegate(30, BASE_8MB_B, 23, 8'hFE);
    add_traffic(11, BASE_8MB_A, 17);
    add_traffic(30, BASE_8MB_B, 17);
    set_latency(4, 60);
    set_generators(GEN_RANDOM);
    wait_cycles(600);

    old_epoch = fabric_epoch[11];
    walk_rate(11, 0, "close_walk_ntf_per_cycle");
    steady_writes(11, old_epoch);
    wait_cycles(200);
    walk_rate(30, 1, "revoke_walk_ntf_per_cycle");
    wait_cycles(300);

    // the freed region comes back with a new epoch
    delegate(30, BASE_8MB_B, 23, 8'h03);
    set_traffic(30, 1);
    wait_cycles(400);
    bank_load_walk();

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // r1_cpl_overtake: a completion right behind a notification in a full pipe
  // ---------------------------------------------------------------------------
  task automatic test_r1_cpl_overtake();
    ntf_t        item;
    longint      accepted;
    int          waited;
    int          target;
    int          most;
    logic [31:0] value;
    max_cycles = 40000;
    start_agent();
    delegate(17, BASE_1GB, 30, 8'h33);
    delegate(22, BASE_64KB_A, 16, 8'h70);
    set_latency(0, 0);

    // every slice fills its bank 0 with conflicting blocks behind a held egress
    egress_mode = EG_STALL;
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 600; i++) begin
        item.region = 17;
        item.epoch  = 8'h33;
        item.line   = line_at(BASE_1GB, (i / 8) % 64, i % 8, 0, p, (i + p) % 32);
        ntf_list[p].push_back(item);
      end
      gen_mode[p] = GEN_LIST;
    end
    waited = 0;
    while (stall_run[0] < 32) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("port 0 never stalled behind the held egress");
    end
    for (int p = 1; p < SLICES; p++) begin
      if (stall_run[p] == 0) fail($sformatf("port %0d is not stalled behind the held egress", p));
    end

    // the notification for the idle region goes next, its completion one cycle later
    foreach (ntf_list[p]) ntf_list[p].delete();
    item.region = 22;
    item.epoch  = 8'h70;
    item.line   = line_at(BASE_64KB_A, 0, 0, 0, 0, 17);
    ntf_list[0].push_back(item);
    accepted       = ntf_accepted[0];
    trickle_period = 8;
    egress_mode    = EG_TRICKLE;
    waited = 0;
    while (ntf_accepted[0] < accepted + 2) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("the notification for the idle region was never taken");
    end
    wait_cycles(200);
    egress_mode = EG_READY;
    quiesce();
    reg_read(REG_ERR_COUNT, value);
    if (value != 0) fail($sformatf("ERR_COUNT reads %0d after the overtaking completion", value));
    close_region(22, 0);

    // a close waits for every outstanding completion
    set_latency(2, 20);
    cpl_hold[1] = 1;
    for (int i = 0; i < 40; i++) begin
      item.region = 17;
      item.epoch  = 8'h33;
      item.line   = line_at(BASE_1GB, 3, i, i % 4, 1, i % 32);
      ntf_list[1].push_back(item);
    end
    gen_mode[1] = GEN_LIST;
    while (ntf_list[1].size() > 0 || fab_ntf_valid[1]) @(posedge clk);
    target = sb.closed_seen + 1;
    start_close(17, 0);
    drain_close(17);
    wait_cycles(600);
    if (sb.closed_seen >= target) fail("CLOSED went out with completions outstanding");
    reg_read(REG_STATUS, value);
    if (value[1] != 1'b1) fail("close_busy low while completions are outstanding");
    cpl_hold[1] = 0;
    wait_closed(target, 6000);

    // the counters throttle the port at 1,021
    cpl_hold[2] = 1;
    traffic_count = 0;
    add_traffic(17, BASE_1GB, 24);
    gen_mode[2] = GEN_STREAM;
    waited = 0;
    while (stall_run[2] < 40) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("port 2 was not throttled by its in-flight counter");
    end
    most = model.slice_max_count(2);
    $display("port 2 throttled with %0d writes in flight", most);
    if (most < 1021 || most > 1023) begin
      fail($sformatf("port 2 throttled at %0d writes in flight, expected 1,021 to 1,023", most));
    end
    cpl_hold[2] = 0;
    accepted = ntf_accepted[2];
    wait_cycles(1200);
    if (ntf_accepted[2] < accepted + 1000) fail("port 2 did not resume after its completions");
    gen_mode[2] = GEN_OFF;
    quiesce();
    throttle_boundary();
    last_tag_ack();
    held_before_drain();
    ack_at_step4();
    complete_before_drain();
    drain_clear();

    final_checks();
  endtask

  // Port 0 keeps its ready high with 1,020 writes of one counter in flight
  // and drops it by 1,023.
  task automatic throttle_boundary();
    int waited;
    int most;
    delegate(0, BASE_16MB_B, 24, 8'h2C);
    cpl_hold[0] = 1;
    for (int i = 0; i < 1020; i++) begin
      ntf_list[0].push_back('{line: line_at(BASE_16MB_B, 0, (i / 4) % SETS, i % 4, 0, i % 32),
                              region: 0, epoch: 8'h2C});
    end
    gen_mode[0] = GEN_LIST;
    waited = 0;
    while (ntf_list[0].size() > 0 || fab_ntf_valid[0]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("port 0 stopped at %0d writes in flight", model.outstanding(0, 0, 0)));
      end
    end
    for (int i = 0; i < 32; i++) begin
      @(posedge clk);
      if (!fab_ntf_ready[0]) fail("port 0 dropped its ready with 1,020 writes in flight");
    end

    // three more, of which at least one is taken
    for (int i = 1020; i < 1023; i++) begin
      ntf_list[0].push_back('{line: line_at(BASE_16MB_B, 0, (i / 4) % SETS, i % 4, 0, i % 32),
                              region: 0, epoch: 8'h2C});
    end
    wait_cycles(12);
    for (int i = 0; i < 32; i++) begin
      @(posedge clk);
      if (fab_ntf_ready[0]) begin
        fail($sformatf("port 0 is ready with %0d writes in flight", model.outstanding(0, 0, 0)));
      end
    end
    most = model.outstanding(0, 0, 0);
    if (most < 1021 || most > 1023) begin
      fail($sformatf("port 0 throttled at %0d writes in flight, expected 1,021 to 1,023", most));
    end
    cpl_hold[0] = 0;
    quiesce();
    $display("throttle_boundary: port 0 ready at 1,020 writes in flight, throttled at %0d", most);
  endtask

  // CLOSED goes out once the host acknowledges the epoch's last tag, and not
  // one tag before
  task automatic last_tag_ack();
    logic [TAG_W-1:0] last;
    bit               has_tag;
    int               target;
    int               waited;
    delegate(9, BASE_64KB_B, 16, 8'h90);
    for (int i = 0; i < 24; i++) begin
      ntf_list[i % SLICES].push_back('{line: line_at(BASE_64KB_B, 0, 0, i % 4, i % SLICES, i),
                                       region: 9, epoch: 8'h90});
      gen_mode[i % SLICES] = GEN_LIST;
    end
    quiesce();
    ack_enable = 0;
    target = sb.closed_seen + 1;
    start_close(9, 0);
    drain_close(9);
    waited = 0;
    while (model.epoch_last_tag(9, 8'h90, has_tag) == 0 || !has_tag ||
           cycle - sb.last_record_at < 200) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("the walk of region 9 did not end");
    end
    last = model.epoch_last_tag(9, 8'h90, has_tag);
    send_message(MSG_ACK, 0, 0, 0, 0, last - 1);
    wait_cycles(300);
    if (sb.closed_seen >= target) fail("CLOSED went out before its last tag was acknowledged");
    send_message(MSG_ACK, 0, 0, 0, 0, last - 5);
    wait_cycles(100);
    if (sb.closed_seen >= target) fail("an older ACK let CLOSED out");
    send_message(MSG_ACK, 0, 0, 0, 0, last);
    wait_closed(target, 200);
    ack_enable = 1;
    quiesce();
  endtask

  // A notification of the closing epoch waits on port 1 from before the close
  // starts until after its drain request. The close must stay at its drain
  // step, with the egress free, until the DRAIN write that follows the
  // notification's transfer.
  task automatic held_before_drain();
    logic [31:0]       value;
    logic [LINE_W-1:0] line;
    longint            accepted;
    int                target;
    int                waited;
    delegate(3, BASE_1MB, 20, 8'hB0);
    set_latency(2, 20);

    // port 1 throttled by 1,021 writes in flight, with nothing on it
    cpl_hold[1] = 1;
    for (int i = 0; i < 1021; i++) begin
      ntf_list[1].push_back('{line: line_at(BASE_1GB, 5, (i / 4) % SETS, i % 4, 1, i % 32),
                              region: 17, epoch: fabric_epoch[17]});
    end
    gen_mode[1] = GEN_LIST;
    waited = 0;
    while (ntf_list[1].size() > 0 || fab_ntf_valid[1]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("port 1 did not take 1,021 notifications");
    end
    wait_cycles(4);
    if (fab_ntf_ready[1]) fail("port 1 is ready with 1,021 writes in flight");

    // the notification goes on the port, then the close starts
    line     = line_at(BASE_1MB, 0, 12, 2, 1, 6);
    accepted = ntf_accepted[1];
    ntf_list[1].push_back('{line: line, region: 3, epoch: 8'hB0});
    sb.watch(line, 3, 8'hB0);
    wait_cycles(4);
    if (!fab_ntf_valid[1]) fail("the notification of region 3 is not on port 1");
    target = sb.closed_seen + 1;
    start_close(3, 0);
    wait_drain_request(3);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[IRQ_DRAIN]) fail("IRQ_STATUS.drain_request is low at the drain step of region 3");
    reg_write(REG_RT_INDEX, 3);
    reg_read(REG_RT_STATE, value);
    if (value[2:0] != 3'b101 || value[15:8] != 8'hB1 || value[23:16] != 8'hB0) begin
      fail($sformatf("RT_STATE of region 3 reads %h at its drain step", value));
    end
    fabric_epoch[3] = value[15:8];

    // no walk and no late error while the DRAIN write is missing
    wait_cycles(400);
    reg_read(REG_STATUS, value);
    if (value[2:1] != 2'b11 || value[12:8] != 5'd3) begin
      fail($sformatf("STATUS reads %h with the DRAIN of region 3 not written", value));
    end
    if (sb.closed_seen >= target) fail("CLOSED of region 3 went out before its DRAIN write");
    if (ntf_accepted[1] != accepted) fail("port 1 took a notification while throttled");
    expect_read(REG_ERR_COUNT, 0);

    // the completions free the port, and DRAIN follows the transfer
    cpl_hold[1] = 0;
    wait_old_epoch_gone(3, 8'hB0);
    reg_write(REG_DRAIN, 3);
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_closed(target, 6000);
    quiesce();
    expect_read(REG_ERR_COUNT, 0);
    $display("held_before_drain: line %h of region 3 epoch b0 written back at cycle %0d, before CLOSED",
             line, sb.watch_seen_at);
  endtask

  // Every slice fills bank 0 with conflicting blocks of region 17 behind a
  // held egress, until port 0 stalls.
  task automatic stall_behind_egress();
    int waited;
    egress_mode = EG_STALL;
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 600; i++) begin
        ntf_list[p].push_back('{line: line_at(BASE_1GB, (i / 8) % 64, i % 8, 0, p, (i + p) % 32),
                                region: 17, epoch: fabric_epoch[17]});
      end
      gen_mode[p] = GEN_LIST;
    end
    waited = 0;
    while (stall_run[0] < 32) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("port 0 never stalled behind the held egress");
    end
  endtask

  // A close waits at its acknowledgement step while early evictions queue
  // behind the held egress. Its CLOSED must take the first tag stamped
  // after the ACK, ahead of every waiting WRITEBACK.
  task automatic ack_at_step4();
    logic [TAG_W-1:0] last;
    logic [31:0]      next;
    int               target;
    int               writebacks;
    delegate(8, BASE_8MB_A, 23, 8'h5C);
    for (int i = 0; i < 16; i++) begin
      ntf_list[i % SLICES].push_back('{line: line_at(BASE_8MB_A, 0, 3 * i, i % 4, i % SLICES, i),
                                       region: 8, epoch: 8'h5C});
      gen_mode[i % SLICES] = GEN_LIST;
    end
    quiesce();

    // the walk ends with its last tag unacknowledged
    ack_enable = 0;
    target = sb.closed_seen + 1;
    start_close(8, 0);
    drain_close(8);
    wait_cycles(WALK_CYCLES);
    if (model.epoch_pending(8, 8'h5C) != 0) fail("the walk of region 8 left lines unreported");
    if (sb.closed_seen >= target) fail("CLOSED of region 8 went out before its ACK");
    last = sb.last_tag;
    expect_read(REG_SEQ_NEXT, last + 1);

    // writebacks of region 17 wait behind the held egress
    stall_behind_egress();
    wait_cycles(8);
    reg_read(REG_SEQ_NEXT, next);
    send_message(MSG_ACK, 0, 0, 0, 0, last);
    wait_cycles(40);
    if (sb.closed_seen >= target) fail("CLOSED of region 8 went out through a held egress");
    writebacks  = sb.writebacks_seen;
    egress_mode = EG_READY;
    wait_closed(target, 400);
    if (sb.last_closed_tag != next) begin
      fail($sformatf("CLOSED of region 8 has tag %0d, the first tag after its ACK was %0d",
                     sb.last_closed_tag, next));
    end
    wait_cycles(100);
    if (sb.writebacks_seen - writebacks < 16) begin
      fail("no writebacks were waiting behind the CLOSED of region 8");
    end
    foreach (ntf_list[p]) ntf_list[p].delete();
    ack_enable = 1;
    quiesce();
    $display("ack_at_step4: CLOSED of region 8 took tag %0d ahead of waiting writebacks, last tag %0d",
             next, last);
  endtask

  // A notification of the closing epoch is taken behind the held egress and
  // completed in the next cycle, so the count reads zero while it is still in
  // the pipeline when DRAIN is written. It must be recorded and written back.
  task automatic complete_before_drain();
    logic [31:0]        value;
    logic [LINE_W-1:0]  line;
    logic [EPOCH_W-1:0] closing;
    int                 target;
    int                 waited;
    closing = fabric_epoch[22];
    target  = sb.closed_seen + 1;
    start_close(22, 0);
    wait_drain_request(22);
    reg_write(REG_RT_INDEX, 22);
    reg_read(REG_RT_STATE, value);
    fabric_epoch[22] = value[15:8];
    stall_behind_egress();

    // the notification next on port 0, its completion one cycle behind it
    foreach (ntf_list[p]) ntf_list[p].delete();
    set_latency(0, 0);
    line = line_at(BASE_64KB_A, 0, 0, 1, 0, 9);
    sb.watch(line, 22, closing);
    ntf_list[0].push_back('{line: line, region: 22, epoch: closing});
    trickle_period = 8;
    egress_mode    = EG_TRICKLE;
    waited = 0;
    while (ntf_list[0].size() > 0 || (fab_ntf_valid[0] && ntf_current[0].region == 22)) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("the notification of region 22 was never taken");
    end
    egress_mode = EG_STALL;
    wait_cycles(2);
    if (model.outstanding(0, 22, closing[0]) != 0) begin
      fail("the completion of region 22 was not taken in the cycle after its notification");
    end

    // DRAIN while the pipeline is held, then the walk
    reg_write(REG_DRAIN, 22);
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(100);
    egress_mode = EG_READY;
    set_latency(2, 20);
    wait_closed(target, 6000);
    quiesce();
    expect_read(REG_ERR_COUNT, 0);
    $display("complete_before_drain: line %h of region 22 epoch %h written back before CLOSED",
             line, closing);
  endtask

  // Two closes are queued. The control writes DRAIN for the first and clears
  // drain_request only after the second close has raised it again. The
  // clear must leave the request set, and ahb_irq high, until the DRAIN
  // write of the second close.
  task automatic drain_clear();
    logic [31:0] value;
    int          target;
    delegate(1, BASE_16MB_A, 24, 8'h05);
    delegate(2, BASE_8MB_B, 23, 8'h09);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_CTRL, 1);
    target = sb.closed_seen + 1;
    start_close(1, 0);
    start_close(2, 0);
    wait_drain_request(1);
    reg_write(REG_RT_INDEX, 1);
    reg_read(REG_RT_STATE, value);
    fabric_epoch[1] = value[15:8];
    reg_write(REG_DRAIN, 1);
    wait_closed(target, 6000);

    // a late clear of the request
    wait_drain_request(2);
    reg_write(REG_IRQ_STATUS, 32'h2);
    expect_read(REG_IRQ_STATUS, 32'h3);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b1) fail("ahb_irq is low while the close of region 2 waits for its DRAIN write");

    reg_write(REG_RT_INDEX, 2);
    reg_read(REG_RT_STATE, value);
    fabric_epoch[2] = value[15:8];
    reg_write(REG_DRAIN, 2);
    reg_write(REG_IRQ_STATUS, 32'h3);
    wait_closed(target + 1, 6000);
    reg_write(REG_CTRL, 0);
    reg_write(REG_IRQ_ENABLE, 0);
    quiesce();
    $display("drain_clear: drain_request of region 2 kept through a clear at its drain step, CLOSED at cycle %0d",
             cycle);
  endtask

  // ---------------------------------------------------------------------------
  // egress_half: writebacks from slices 0 to 3 only
  // ---------------------------------------------------------------------------
  task automatic test_egress_half();
    ntf_t   item;
    int     target;
    int     first;
    int     last;
    real    rate;
    max_cycles = 30000;
    start_agent();
    delegate(13, BASE_16MB_A, 24, 8'h05);
    set_latency(4, 20);
    for (int p = 0; p < 4; p++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          item.region = 13;
          item.epoch  = 8'h05;
          item.line   = line_at(BASE_16MB_A, 0, set, bank, p, $urandom_range(31));
          ntf_list[p].push_back(item);
        end
      end
      gen_mode[p] = GEN_LIST;
    end
    quiesce();

    egress_log.delete();
    egress_log_on = 1;
    target = sb.closed_seen + 1;
    start_close(13, 0);
    drain_close(13);
    wait_closed(target, 8000);
    egress_log_on = 0;

    // rate over the middle of the walk
    first = egress_log.size() / 10;
    last  = egress_log.size() - 1 - egress_log.size() / 10;
    rate  = real'(last - first) / real'(egress_log[last] - egress_log[first]);
    $display("FIGURE egress_half_records_per_cycle %.4f", rate);
    if (egress_log.size() < 1000 * BANKS) fail($sformatf("only %0d records in the walk", egress_log.size()));
    if (rate < 1.95) fail($sformatf("%.4f records a cycle from four slices, expected two", rate));

    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // evict: set conflicts with exact victims and order
  // ---------------------------------------------------------------------------
  task automatic test_evict();
    ntf_t        item;
    int          tags [3][8];
    int          set;
    int          bank;
    logic [31:0] value;
    max_cycles = 40000;
    start_agent();
    delegate(6, BASE_1GB, 30, 8'hC4);
    set_latency(3, 30);
    model.spaced = 1;

    // directed order on slice 0: fill, hit, then two misses
    for (int i = 0; i < 4; i++) begin
      item = '{line: line_at(BASE_1GB, i, 9, 2, 0, i), region: 6, epoch: 8'hC4};
      ntf_list[0].push_back(item);
    end
    ntf_list[0].push_back('{line: line_at(BASE_1GB, 0, 9, 2, 0, 20), region: 6, epoch: 8'hC4});
    ntf_list[0].push_back('{line: line_at(BASE_1GB, 4, 9, 2, 0, 21), region: 6, epoch: 8'hC4});
    ntf_list[0].push_back('{line: line_at(BASE_1GB, 5, 9, 2, 0, 22), region: 6, epoch: 8'hC4});
    ntf_list[0].push_back('{line: line_at(BASE_1GB, 2, 9, 2, 0, 23), region: 6, epoch: 8'hC4});

    // random conflicts on every slice and bank, from two 64 GB regions whose
    // address, region and parity bits are complements of each other
    delegate(25, BASE_64GB_LOW, 36, 8'h3B);
    delegate(10, BASE_64GB_HIGH, 36, 8'h44);
    for (int p = 0; p < SLICES; p++) begin
      for (int s = 0; s < 3; s++) begin
        for (int t = 0; t < 8; t++) begin
          tags[s][t] = $urandom_range(12'hFFF);
        end
      end
      for (int i = 0; i < 200; i++) begin
        set  = $urandom_range(2);
        bank = $urandom_range(3);
        if ($urandom_range(1)) begin
          item = '{line: line_at(BASE_64GB_LOW, tags[set][$urandom_range(7)], 85 * set, bank, p,
                                 $urandom_range(31)), region: 25, epoch: 8'h3B};
        end
        else begin
          item = '{line: line_at(BASE_64GB_HIGH, tags[set][$urandom_range(7)], 85 * set, bank,
                                 p, $urandom_range(31)), region: 10, epoch: 8'h44};
        end
        ntf_list[p].push_back(item);
      end
      ntf_gap[p]  = 12;
      gen_mode[p] = GEN_LIST;
    end
    quiesce();
    for (int p = 0; p < SLICES; p++) begin
      if (model.pending_evictions(p) != 0) begin
        fail($sformatf("slice %0d still owes %0d early evictions", p, model.pending_evictions(p)));
      end
    end
    reg_read(REG_EV_EVICT, value);
    $display("evict: %0d early evictions", value);
    if (value < 400) fail($sformatf("only %0d early evictions", value));
    evict_before_completion();
    evict_held_egress();
    stopped_bank_walk();
    stopped_bank_open_walk(16, BASE_16MB_B, 8'h81, 2, 2, 220);
    stopped_bank_open_walk(18, BASE_SWEEP, 8'h90, 5, 3, 230);
    walk_after_drain();
    delegate(5, BASE_16MB_A, 24, 8'h62);
    marker_evict(0, 120);
    marker_evict(1, 122);
    late_mark_open();
    late_mark_ended();

    final_checks();
  endtask

  // A block is evicted while the completion of one of its lines is held. The
  // WRITEBACK may go first, but the CLOSED of the epoch must wait for that
  // completion and for the ACK of the epoch's last tag.
  task automatic evict_before_completion();
    cpl_t              held;
    logic [LINE_W-1:0] line;
    logic [TAG_W-1:0]  last;
    logic [31:0]       value;
    longint            completed_at;
    int                target;
    int                waited;
    line = line_at(BASE_1GB, 40, 40, 1, 3, 11);
    sb.watch(line, 6, 8'hC4);
    cpl_hold[3] = 1;
    send_one(3, line, 6, 8'hC4);
    held = cpl_queue[3].pop_back();
    cpl_hold[3] = 0;

    // four newer blocks of the set push it out
    for (int t = 41; t < 45; t++) begin
      ntf_list[3].push_back('{line: line_at(BASE_1GB, t, 40, 1, 3, t % 32), region: 6,
                              epoch: 8'hC4});
    end
    waited = 0;
    while (!sb.watch_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("the block with a write in flight was not evicted");
    end

    // the close waits for the held completion, with every tag acknowledged
    target = sb.closed_seen + 1;
    start_close(6, 0);
    drain_close(6);
    wait_cycles(WALK_CYCLES);
    if (sb.closed_seen >= target) fail("CLOSED of region 6 went out with a write in flight");
    reg_read(REG_STATUS, value);
    if (value[2:1] != 2'b01) begin
      fail($sformatf("STATUS reads %h while region 6 waits for its count", value));
    end
    ack_enable = 0;
    held.due   = cycle;
    cpl_queue[3].push_back(held);
    waited = 0;
    while (model.outstanding(3, 6, 0) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100) fail("the held completion was not taken");
    end
    completed_at = cycle;

    // and for the ACK of its last tag
    wait_cycles(WALK_CYCLES);
    if (model.epoch_pending(6, 8'hC4) != 0) fail("the walk of region 6 left lines unreported");
    if (sb.closed_seen >= target) fail("CLOSED of region 6 went out before its ACK");
    last = sb.last_tag;
    send_message(MSG_ACK, 0, 0, 0, 0, last - 1);
    wait_cycles(300);
    if (sb.closed_seen >= target) fail("CLOSED of region 6 went out one tag before its last");
    send_message(MSG_ACK, 0, 0, 0, 0, last);
    wait_closed(target, 300);
    ack_enable = 1;
    quiesce();
    $display("evict_before_completion: line %h written back at cycle %0d, completed at cycle %0d",
             line, sb.watch_seen_at, completed_at);
    $display("evict_before_completion: CLOSED of region 6 after the ACK of its last tag %0d", last);
  endtask

  // Early evictions of two regions, alternating, wait two deep in bank 1's
  // writeback queue of every slice behind the held egress, and each leaves
  // with its own region once the egress moves.
  task automatic evict_held_egress();
    int waited;
    bit busy;
    egress_mode = EG_STALL;
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 14; i++) begin
        if (i % 2 == 0) begin
          ntf_list[p].push_back('{line: line_at(BASE_64GB_LOW, 12'h900 + i, 200, 1, p, i), region: 25,
                                  epoch: 8'h3B});
        end
        else begin
          ntf_list[p].push_back('{line: line_at(BASE_64GB_HIGH, 12'h900 + i, 200, 1, p, i), region: 10,
                                  epoch: 8'h44});
        end
      end
      gen_mode[p] = GEN_LIST;
    end
    waited = 0;
    do begin
      @(posedge clk);
      busy = fab_ntf_valid != 0;
      foreach (ntf_list[p]) if (ntf_list[p].size() > 0) busy = 1;
      waited++;
      if (waited > 3000) fail("the ports did not take the evicting notifications behind the held egress");
    end while (busy);
    wait_cycles(50);
    egress_mode = EG_READY;
    quiesce();
    for (int p = 0; p < SLICES; p++) begin
      if (model.pending_evictions(p) != 0) begin
        fail($sformatf("slice %0d still owes %0d early evictions", p, model.pending_evictions(p)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // A bank stopped behind the held egress
  // ---------------------------------------------------------------------------
  // A new block of one set of the bank, of regions 25 and 10 in turn, each of
  // which evicts a block once the set is full.
  function automatic ntf_t set_filler(int port, int bank, int set, int i);
    if (i % 2 == 0) begin
      return '{line: line_at(BASE_64GB_LOW, 12'hA00 + i, set, bank, port, i % 32), region: 25,
               epoch: 8'h3B};
    end
    return '{line: line_at(BASE_64GB_HIGH, 12'hA00 + i, set, bank, port, i % 32), region: 10,
             epoch: 8'h44};
  endfunction

  int stop_taken;

  // With the egress held, the bank stops at the eviction that finds its
  // writeback queue full. The port then takes nine more notifications: four
  // for the merge buffer, the bank's entry register and skid entry, E1, and
  // the port register and its skid entry, and stalls. This finds how many
  // the port takes from an idle agent, filling a fresh set.
  task automatic stop_count(int port, int bank, int set, output int taken);
    longint taken_from;
    int     waited;
    set_latency(3, 30);
    ntf_gap[port]  = 0;
    taken_from         = ntf_accepted[port];
    egress_mode    = EG_STALL;
    for (int i = 0; i < 64; i++) ntf_list[port].push_back(set_filler(port, bank, set, i));
    gen_mode[port] = GEN_LIST;
    waited = 0;
    while (stall_run[port] < 32) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("port %0d never stalled behind the held egress", port));
    end
    taken = int'(ntf_accepted[port] - taken_from);
    ntf_list[port].delete();
    egress_mode = EG_READY;
    quiesce();
    if (taken < 14 || taken > 60) fail($sformatf("port %0d stalled after %0d notifications", port, taken));
    stop_taken = taken;
  endtask

  // The same from an idle agent on a fresh set, with the last nine given:
  // tail[0] to tail[3] end in the merge buffer, tail[4] in the bank's entry
  // register, tail[5] in its skid entry, tail[6] in E1, tail[7] in the port
  // register and tail[8] in its skid entry. The port must take them all and
  // then stay not ready.
  task automatic stop_bank(int port, int bank, int set, int taken, ntf_t tail [9]);
    int waited;
    egress_mode    = EG_STALL;
    for (int i = 0; i < taken - 9; i++) ntf_list[port].push_back(set_filler(port, bank, set, i));
    for (int i = 0; i < 9; i++) ntf_list[port].push_back(tail[i]);
    gen_mode[port] = GEN_LIST;
    waited = 0;
    while (ntf_list[port].size() > 0 || fab_ntf_valid[port]) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail($sformatf("port %0d did not take %0d notifications behind the held egress", port, taken));
    end
    for (int i = 0; i < 64; i++) begin
      @(posedge clk);
      if (fab_ntf_ready[port]) begin
        fail($sformatf("port %0d is ready after %0d notifications behind the held egress", port, taken));
      end
    end
  endtask

  // A notification of the closing epoch waits in the skid entry of a stopped
  // bank (slice 0, bank 3) when the walk begins, accepted and completed
  // before the DRAIN write, while the bank's merge buffer, entry register and
  // E1 hold blocks of other regions. The walk must wait for it, so that it is
  // written back before CLOSED.
  task automatic stopped_bank_walk();
    ntf_t        tail [9];
    logic [LINE_W-1:0] line;
    int          taken;
    int          target;
    delegate(14, BASE_16MB_A, 24, 8'h70);
    stop_count(0, 3, 210, taken);
    line = line_at(BASE_16MB_A, 0, 1, 3, 0, 5);
    for (int i = 0; i < 9; i++) tail[i] = set_filler(0, 3, 2 + i, 40 + i);
    tail[5] = '{line: line, region: 14, epoch: 8'h70};
    sb.watch(line, 14, 8'h70);
    stop_bank(0, 3, 211, taken, tail);
    while (model.outstanding(0, 14, 0) != 0) @(posedge clk);

    target = sb.closed_seen + 1;
    start_close(14, 1);
    drain_close(14);
    wait_cycles(WALK_START_MAX + 200);
    egress_mode = EG_READY;
    wait_closed(target, 6000);
    quiesce();
    $display("stopped_bank_walk: line %h of region 14 from a stopped bank's skid entry written back at cycle %0d",
             line, sb.watch_seen_at);
  endtask

  // A close starts while a stopped bank holds the closing region's new open
  // epoch in all four merge-buffer entries, its skid entry and the port
  // register, and its entry register holds another region with the closing
  // epoch's parity. None of these belongs to the walk, which reads that bank
  // in its idle slots and ends its reads within 2,048 cycles. With the egress
  // held that long after the DRAIN write, CLOSED must follow the release
  // within half the waiting records and the steps after the walk.
  task automatic stopped_bank_open_walk(logic [REGION_W-1:0] region, logic [LINE_W-1:0] base,
                                        logic [EPOCH_W-1:0] epoch, int port, int bank, int set);
    ntf_t               tail [9];
    logic [31:0]        value;
    logic [EPOCH_W-1:0] open;
    int                 taken;
    int                 target;
    int                 records;
    longint             released;
    delegate(region, base, 24, epoch);
    stop_count(port, bank, set, taken);
    target = sb.closed_seen + 1;
    start_close(region, 0);
    wait_drain_request(region);
    reg_write(REG_RT_INDEX, region);
    reg_read(REG_RT_STATE, value);
    open                 = value[15:8];
    fabric_epoch[region] = open;
    for (int i = 0; i < 9; i++) begin
      if (i == 4) begin
        tail[i] = epoch[0] ? '{line: line_at(BASE_64GB_LOW, 12'hB00, 2 + i, bank, port, i), region: 25,
                               epoch: 8'h3B}
                           : '{line: line_at(BASE_64GB_HIGH, 12'hB00, 2 + i, bank, port, i), region: 10,
                               epoch: 8'h44};
      end
      else if (i == 6 || i == 8) begin
        tail[i] = set_filler(port, bank, 2 + i, 40 + i);
      end
      else begin
        tail[i] = '{line: line_at(base, 0, 2 + i, bank, port, i), region: region, epoch: open};
      end
    end
    stop_bank(port, bank, set + 1, taken, tail);

    reg_write(REG_DRAIN, 32'(region));
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(2048 + WALK_START_MAX + 100);
    if (sb.closed_seen >= target) fail($sformatf("CLOSED of region %0d went out through a held egress", region));
    records     = sb.writebacks_seen;
    released    = cycle;
    egress_mode = EG_READY;
    while (sb.closed_seen < target) begin
      @(posedge clk);
      if (cycle - released > (sb.writebacks_seen - records) / 2 + 200) begin
        fail($sformatf("CLOSED of region %0d took over %0d cycles after the egress moved, %0d records, %0d cycles after its DRAIN",
                       region, cycle - released, sb.writebacks_seen - records, 2048 + WALK_START_MAX + 100));
      end
    end
    $display("stopped_bank_open_walk: CLOSED of region %0d %0d cycles after the egress moved, %0d records (slice %0d bank %0d stopped)",
             region, cycle - released, sb.writebacks_seen - records, port, bank);
    quiesce();
  endtask

  // The walk waits in its drain step for the E5 write of the last
  // notification of its region and parity in the bank, and reads its first
  // set no earlier than two cycles after that write. Bank 0 of slice 0 is
  // stopped behind the held egress with one notification of region 20 as the
  // only entry of its merge buffer, and the walk reaches the slice while the
  // egress is held, every other bank idle. From the first cycle that the
  // egress is ready, the WRITEBACK of that line must not come before
  // WALK_DRAIN_MIN cycles.
  localparam int WALK_DRAIN_SET = 100;
  localparam int WALK_DRAIN_MIN = 218;

  task automatic walk_after_drain();
    logic [LINE_W-1:0] line;
    int                taken;
    int                target;
    int                waited;
    int                gap;
    longint            ready_at;
    delegate(20, BASE_8MB_A, 23, 8'h5D);
    stop_count(0, 0, 240, taken);
    line    = line_at(BASE_8MB_A, 0, WALK_DRAIN_SET, 0, 0, 13);
    egress_mode = EG_STALL;
    for (int i = 0; i < taken - 9; i++) ntf_list[0].push_back(set_filler(0, 0, 241, i));
    ntf_list[0].push_back('{line: line, region: 20, epoch: 8'h5D});
    gen_mode[0] = GEN_LIST;
    waited = 0;
    while (ntf_list[0].size() > 0 || fab_ntf_valid[0] || model.outstanding(0, 20, 1) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("port 0 did not take and complete the notifications behind the held egress");
    end
    sb.watch(line, 20, 8'h5D);

    target = sb.closed_seen + 1;
    start_close(20, 0);
    drain_close(20);
    wait_cycles(WALK_START_MAX + 200);
    if (sb.watch_seen) fail("the line of region 20 left through a held egress");
    egress_ready_seen = 0;
    egress_mode       = EG_READY;
    waited = 0;
    while (!egress_ready_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 4) fail("hl_wb_ready did not rise");
    end
    ready_at = egress_ready_at;
    wait_closed(target, 6000);
    gap = int'(sb.watch_seen_at - ready_at);
    $display("walk_after_drain: egress ready at cycle %0d, WRITEBACK of line %h at %0d, %0d cycles later (bound %0d)",
             ready_at, line, sb.watch_seen_at, gap, WALK_DRAIN_MIN);
    if (gap < WALK_DRAIN_MIN) begin
      fail($sformatf("the walk's WRITEBACK came %0d cycles after the egress became ready, bound %0d",
                     gap, WALK_DRAIN_MIN));
    end
    quiesce();
  endtask

  // ---------------------------------------------------------------------------
  // Early evictions of the walked epoch
  // ---------------------------------------------------------------------------
  // Block X of region 5 is the oldest way of a full set in bank 0 of slice 0.
  // With the egress held, blocks of regions 25 and 10 fill the way out of
  // slice 0 up to the queue of the filling bank, and a new block in X's set
  // evicts X. Its record waits in bank 0's queue when bank 1 filled the way
  // out, and in bank 0's eviction register when bank 0 did. The walk then
  // reads every set and finds nothing of the epoch. Once the egress moves,
  // X's WRITEBACK must come before the slice's marker, so CLOSED waits for
  // the ACK of X's tag. The host acknowledges every tag before it and stops.
  task automatic marker_evict(bit in_register, int set);
    logic [31:0]        value;
    logic [LINE_W-1:0]  line;
    logic [EPOCH_W-1:0] epoch;
    string              name;
    ntf_t               evicting;
    int                 bank;
    int                 taken;
    int                 target;
    int                 waited;
    name  = in_register ? "marker_evict_register" : "marker_evict_queue";
    bank  = in_register ? 0 : 1;
    epoch = fabric_epoch[5];
    line  = line_at(BASE_16MB_A, 0, set, 0, 0, 17);
    if (stop_taken == 0) stop_count(0, 1, 250, taken);

    // Evictions that wait in two banks of a slice leave in either order, so
    // the model predicts none of them.
    model.spaced = 0;

    // X first, then three blocks of other regions in its set
    ntf_list[0].push_back('{line: line, region: 5, epoch: epoch});
    for (int i = 0; i < 3; i++) ntf_list[0].push_back(set_filler(0, 0, set, i));
    gen_mode[0] = GEN_LIST;
    quiesce();

    target = sb.closed_seen + 1;
    start_close(5, 0);
    wait_drain_request(5);
    reg_write(REG_RT_INDEX, 5);
    reg_read(REG_RT_STATE, value);
    fabric_epoch[5] = value[15:8];

    // four fills and as many evictions as the way out holds
    egress_mode = EG_STALL;
    for (int i = 0; i < stop_taken - 10; i++) ntf_list[0].push_back(set_filler(0, bank, set + 1, 100 + i));
    gen_mode[0] = GEN_LIST;
    waited = 0;
    while (ntf_list[0].size() > 0 || fab_ntf_valid[0]) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("%s: port 0 did not take the blocks that fill the way out", name));
    end
    wait_cycles(100);
    if (!fab_ntf_ready[0]) fail($sformatf("%s: port 0 stalled before X was evicted", name));

    // the fifth block of X's set
    evicting = set_filler(0, 0, set, 3);
    send_one(0, evicting.line, evicting.region, evicting.epoch);
    wait_cycles(100);

    // the walk ends behind the held egress
    sb.watch(line, 5, epoch);
    ack_below_watch = 1;
    reg_write(REG_DRAIN, 5);
    reg_write(REG_IRQ_STATUS, 32'h2);
    wait_cycles(WALK_START_MAX + 2 * SETS + 100);
    egress_mode = EG_READY;
    waited = 0;
    while (!sb.watch_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("%s: X was not written back", name));
    end
    wait_cycles(300);
    if (sb.closed_seen >= target) begin
      fail($sformatf("%s: CLOSED of region 5 epoch %h went out before the ACK of X's tag %0d", name, epoch,
                     sb.watch_tag));
    end
    ack_below_watch = 0;
    wait_closed(target, 400);
    quiesce();
    model.spaced = 1;
    $display("%s: X written back with tag %0d, CLOSED of region 5 epoch %h with tag %0d after its ACK",
             name, sb.watch_tag, epoch, sb.last_closed_tag);
  endtask

  // ---------------------------------------------------------------------------
  // A notification of the open epoch taken during the walk of the closing one
  // ---------------------------------------------------------------------------
  // The walk of region 5's closing epoch ends with its last tag unacknowledged.
  // Ports 1 and 5 then stall behind the held egress, one in each half. A
  // pulse of hl_wb_ready lets exactly one cycle's pair be stamped, both from
  // the half that the sequence stage takes first in that cycle, which
  // alternates, so a pulse moves one of the two ports by two notifications.
  // A pulse of the parity that serves port 1 lets it take the open epoch's
  // notification into its skid entry, and pulses of the other parity then
  // carry CLOSED to the host. The notification still waits on port 1 when
  // its own epoch closes. It was accepted while its epoch was open, so it
  // must be recorded and written back before that epoch's CLOSED.
  localparam int LATE_PORT  = 1;
  localparam int OTHER_PORT = 5;

  task automatic egress_pulse(int parity);
    pulse_parity = parity;
    egress_mode  = EG_PULSE;
    while (egress_mode == EG_PULSE) @(posedge clk);
  endtask

  task automatic late_mark_open();
    int                 pair [2];
    longint             earlier [2];
    bit                 moved [2];
    logic [LINE_W-1:0]  line;
    logic [LINE_W-1:0]  late_line;
    logic [EPOCH_W-1:0] open;
    logic [TAG_W-1:0]   walk_tag;
    longint             taken_from;
    int                 late_parity;
    int                 target;
    int                 waited;
    pair = '{LATE_PORT, OTHER_PORT};

    // the walk's only record leaves unacknowledged
    ack_enable = 0;
    line = line_at(BASE_16MB_A, 0, SETS - 1, 0, 3, 7);
    send_one(3, line, 5, fabric_epoch[5]);
    quiesce();
    sb.watch(line, 5, fabric_epoch[5]);
    target = sb.closed_seen + 1;
    start_close(5, 0);
    drain_close(5);
    open   = fabric_epoch[5];
    waited = 0;
    while (!sb.watch_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail("late_mark_open: the walk of region 5 did not end");
    end
    walk_tag = sb.watch_tag;
    wait_cycles(64);

    // both ports stall behind the held egress
    egress_mode = EG_STALL;
    foreach (pair[k]) begin
      for (int i = 0; i < 64; i++) ntf_list[pair[k]].push_back(set_filler(pair[k], 1, 160, i));
      gen_mode[pair[k]] = GEN_LIST;
    end
    waited = 0;
    while (stall_run[LATE_PORT] < 32 || stall_run[OTHER_PORT] < 32) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) fail("late_mark_open: ports 1 and 5 did not stall behind the held egress");
    end

    // the pulse parity that serves port 1
    foreach (pair[k]) earlier[k] = ntf_accepted[pair[k]];
    egress_pulse(0);
    wait_cycles(40);
    foreach (pair[k]) moved[k] = ntf_accepted[pair[k]] != earlier[k];
    if (moved[0] == moved[1]) fail("late_mark_open: a pulse of the egress did not move exactly one of ports 1 and 5");
    late_parity = moved[0] ? 0 : 1;

    // port 1 takes the open epoch's notification into its skid entry
    late_line = line_at(BASE_16MB_A, 0, 161, 1, LATE_PORT, 9);
    ntf_list[LATE_PORT].delete();
    ntf_list[LATE_PORT].push_back('{line: late_line, region: 5, epoch: open});
    taken_from = ntf_accepted[LATE_PORT];
    egress_pulse(late_parity);
    wait_cycles(40);
    if (ntf_accepted[LATE_PORT] != taken_from + 2 || fab_ntf_valid[LATE_PORT] || fab_ntf_ready[LATE_PORT]) begin
      fail("late_mark_open: one pulse did not leave the open epoch's notification in port 1's skid entry");
    end

    // CLOSED passes on the other half's pulses
    send_message(MSG_ACK, 0, 0, 0, 0, walk_tag);
    wait_cycles(20);
    for (int i = 0; sb.closed_seen < target; i++) begin
      if (i == 8) fail("late_mark_open: CLOSED of region 5 did not pass in eight pulses");
      egress_pulse(1 - late_parity);
      wait_cycles(8);
    end
    if (fab_ntf_ready[LATE_PORT]) fail("late_mark_open: port 1 moved while CLOSED passed");

    // its own epoch closes while it waits
    sb.watch(late_line, 5, open);
    target = sb.closed_seen + 1;
    start_close(5, 0);
    wait_drain_request(5);
    ack_enable  = 1;
    egress_mode = EG_READY;
    drain_close(5);
    wait_closed(target, 6000);
    ntf_list[OTHER_PORT].delete();
    quiesce();
    expect_read(REG_ERR_COUNT, 0);
    $display("late_mark_open: line %h of region 5 epoch %h, taken during the walk of epoch %h, written back at cycle %0d",
             late_line, open, open - 8'd1, sb.watch_seen_at);
  endtask

  // ---------------------------------------------------------------------------
  // A notification held from before its own close, after an ended walk
  // ---------------------------------------------------------------------------
  // Region 11 is revoked, which walks its epoch, and delegated again with an
  // epoch of the same parity before any other region is walked. With the
  // egress held, every port then takes new blocks of one set, one at a
  // time, until its skid entry stays full. Its last two notifications wait in
  // the port register and the skid entry while the close of their epoch
  // starts. The revoke's walk ended with its CLOSED, so they are not late and
  // must be recorded and written back before the CLOSED of their epoch.
  // The model predicts no evictions here, so that a line lost at the check
  // shows as a line unreported at CLOSED and not as a changed victim order.
  localparam logic [LINE_W-1:0] BASE_1GB_B = 40'h00_C700_0000;
  localparam int                HELD_SET   = 180;

  task automatic late_mark_ended();
    logic [LINE_W-1:0]  line [SLICES];
    logic [LINE_W-1:0]  last [SLICES];
    longint             taken_from [SLICES];
    bit                 held [SLICES];
    bit                 stalled [SLICES];
    logic [EPOCH_W-1:0] walked;
    logic [EPOCH_W-1:0] epoch;
    int                 moving;
    int                 rounds;
    int                 target;
    walked = 8'hB6;
    epoch  = walked + 8'd2;

    // the revoke's walk is the last one before the hold
    delegate(11, BASE_1GB_B, 30, walked);
    close_region(11, 1);
    delegate(11, BASE_1GB_B, 30, epoch);

    // one new block a round on every port that still moves
    model.spaced = 0;
    egress_mode  = EG_STALL;
    foreach (held[p]) held[p] = 0;
    moving = SLICES;
    rounds = 0;
    while (moving > 0) begin
      rounds++;
      if (rounds > 120) fail("late_mark_ended: a port did not stall behind the held egress");
      for (int p = 0; p < SLICES; p++) begin
        if (held[p]) continue;
        line[p]       = line_at(BASE_1GB_B, rounds, HELD_SET, 1, p, rounds % 32);
        taken_from[p] = ntf_accepted[p];
        ntf_list[p].push_back('{line: line[p], region: 11, epoch: epoch});
        gen_mode[p] = GEN_LIST;
      end

      // A block that is not taken leaves the port stalled on the two before.
      for (int i = 0; i < 64; i++) begin
        @(posedge clk);
        foreach (stalled[p]) stalled[p] = !held[p] && ntf_accepted[p] == taken_from[p];
        if (stalled.or() == 0) break;
      end
      wait_cycles(16);
      foreach (stalled[p]) stalled[p] = !held[p] && !fab_ntf_ready[p];
      if (stalled.or() != 0) begin
        for (int i = 0; i < 48; i++) begin
          @(posedge clk);
          foreach (stalled[p]) if (fab_ntf_ready[p]) stalled[p] = 0;
        end
      end
      for (int p = 0; p < SLICES; p++) begin
        if (held[p]) continue;
        if (ntf_accepted[p] != taken_from[p]) last[p] = line[p];
        if (stalled[p]) begin
          held[p] = 1;
          moving--;
        end
      end
    end

    // the close of their epoch starts while they wait
    sb.watch(last[2], 11, epoch);
    target = sb.closed_seen + 1;
    start_close(11, 0);
    wait_drain_request(11);
    egress_mode = EG_READY;
    drain_close(11);
    wait_closed(target, 6000);
    quiesce();
    model.spaced = 1;
    expect_read(REG_ERR_COUNT, 0);
    $display("late_mark_ended: %0d rounds, line %h of region 11 epoch %h held in slice 2 after the walk of epoch %h, written back at cycle %0d",
             rounds, last[2], epoch, walked, sb.watch_seen_at);
  endtask

  // ---------------------------------------------------------------------------
  // errors: every error code and the log
  // ---------------------------------------------------------------------------
  task automatic expect_error(logic [3:0] code, logic [3:0] source, logic [REGION_W-1:0] region,
                              logic [EPOCH_W-1:0] epoch, int count);
    logic [31:0] value;
    logic        level;
    wait_cycles(QUIET_CYCLES);
    reg_read(REG_ERR_FIRST, value);
    if (value != {1'b1, 7'd0, epoch, 3'd0, region, source, code}) begin
      fail($sformatf("ERR_FIRST reads %h, expected code %0d source %0d region %0d epoch %h",
                     value, code, source, region, epoch));
    end
    reg_read(REG_ERR_COUNT, value);
    if (value != count) fail($sformatf("ERR_COUNT reads %0d, expected %0d", value, count));
    reg_read(REG_IRQ_STATUS, value);
    repeat (4) @(posedge hclk);
    if (model.irq_known(level) && ahb_irq !== level) begin
      fail($sformatf("ahb_irq is %b, expected %b", ahb_irq, level));
    end
    reg_write(REG_ERR_CLEAR, 0);
    reg_write(REG_IRQ_STATUS, 32'h4);
    repeat (4) @(posedge hclk);
    if (model.irq_known(level) && ahb_irq !== level) begin
      fail($sformatf("ahb_irq is %b after the clear, expected %b", ahb_irq, level));
    end
    reg_read(REG_ERR_FIRST, value);
    reg_read(REG_ERR_COUNT, value);
  endtask

  task automatic send_one(int port, logic [LINE_W-1:0] line, logic [REGION_W-1:0] region,
                          logic [EPOCH_W-1:0] epoch);
    longint previous;
    int     waited;
    previous = ntf_accepted[port];
    ntf_list[port].push_back('{line: line, region: region, epoch: epoch});
    gen_mode[port] = GEN_LIST;
    waited = 0;
    while (ntf_accepted[port] == previous) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) fail($sformatf("port %0d did not take a notification", port));
    end
  endtask

  // Every in-flight counter of every slice: a notification and its
  // completion leave it at zero, and a stray completion then finds zero.
  task automatic counter_sweep();
    for (int p = 0; p < SLICES; p++) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int q = 0; q < 2; q++) begin
          ntf_list[p].push_back('{line: line_at(BASE_64KB_B, 0, 0, r % 4, p, r),
                                  region: 5'(r), epoch: 8'(4 * r + q)});
        end
      end
      gen_mode[p] = GEN_LIST;
    end
    quiesce();
    cpl_zero_allowed = 1;
    for (int p = 0; p < SLICES; p++) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int q = 0; q < 2; q++) begin
          cpl_queue[p].push_back('{region: 5'(r), epoch: 8'(4 * r + q + 2), due: 0});
        end
      end
    end
    quiesce();
    cpl_zero_allowed = 0;
    expect_error(ERR_NOT_DELEGATED, 0, 0, 8'd0, 4 * SLICES * REGIONS);
  endtask

  // Steady writes of one region and epoch on every port, with completions
  // 4 to 40 cycles late, so that increments of a counter meet a completion
  // port that still holds the same region and parity with its valid low. A
  // lost increment shows as a completion that meets a zero count.
  task automatic counted_burst(logic [REGION_W-1:0] region, logic [LINE_W-1:0] base,
                               logic [EPOCH_W-1:0] epoch, int errors_before);
    int waited;
    bit busy;
    set_latency(4, 40);
    for (int p = 0; p < SLICES; p++) begin
      for (int i = 0; i < 24; i++) begin
        ntf_list[p].push_back('{line: line_at(base, 0, 0, $urandom_range(BANKS - 1), p, $urandom_range(31)),
                                region: region, epoch: epoch});
      end
      gen_mode[p] = GEN_LIST;
    end
    waited = 0;
    do begin
      @(posedge clk);
      busy = fab_ntf_valid != 0 || fab_cpl_valid != 0;
      foreach (ntf_list[p]) if (ntf_list[p].size() > 0) busy = 1;
      foreach (cpl_queue[p]) if (cpl_queue[p].size() > 0) busy = 1;
      waited++;
      if (waited > 2000) fail($sformatf("the writes of region %0d epoch %h did not complete", region, epoch));
    end while (busy);
    set_latency(2, 10);
    wait_cycles(8);
    expect_read(REG_ERR_COUNT, errors_before);
  endtask

  // Every region goes through a close and then a revoke. Each slice takes a
  // write of the closing epoch at the drain step, which must be written back,
  // and one once the walk has begun, which must be refused as late.
  task automatic region_sweep();
    logic [LINE_W-1:0]  base;
    logic [EPOCH_W-1:0] epoch;
    logic [EPOCH_W-1:0] first;
    int                 target;
    int                 waited;
    for (int r = 0; r < REGIONS; r++) begin
      if (model.region_state(5'(r)) == ST_FREE) begin
        base  = BASE_SWEEP | (40'(r) << SET_LSB);
        epoch = 8'(8 * r + 3);
        delegate(5'(r), base, 16, epoch);
      end
      else begin
        base  = {model.regions[r].base, 10'd0};
        epoch = model.open_epoch(5'(r));
      end
      if (r == 0) first = epoch;
      for (int pass = 0; pass < 2; pass++) begin
        counted_burst(5'(r), base, epoch, SLICES * (2 * r + pass));
        target = sb.closed_seen + 1;
        start_close(5'(r), pass[0]);
        wait_drain_request(5'(r));

        // writes of the closing epoch before DRAIN
        for (int p = 0; p < SLICES; p++) begin
          ntf_list[p].push_back('{line: line_at(base, 0, 0, (r + p) % 4, p, r), region: 5'(r),
                                  epoch: epoch});
          gen_mode[p] = GEN_LIST;
        end
        wait_old_epoch_gone(5'(r), epoch);
        egress_mode = EG_STALL;
        reg_write(REG_DRAIN, 32'(r));

        // late ones while the walk's records wait behind the held egress
        waited = 0;
        while (!model.walk_begun(5'(r))) begin
          @(posedge clk);
          waited++;
          if (waited > 400) fail($sformatf("the walk of region %0d did not begin", r));
        end
        for (int p = 0; p < SLICES; p++) begin
          ntf_list[p].push_back('{line: line_at(base, 0, 0, (r + p + 1) % 4, p, 31 - r),
                                  region: 5'(r), epoch: epoch});
        end
        wait_old_epoch_gone(5'(r), epoch);
        egress_mode = EG_READY;
        wait_closed(target, 6000);
        epoch = epoch + 8'd1;
      end
    end
    quiesce();
    reg_write(REG_IRQ_STATUS, 32'h3);
    expect_error(ERR_LATE, 0, 0, first, 2 * SLICES * REGIONS);
  endtask

  // Writes of a closing epoch are taken on port 0 just as the held egress
  // stalls it, and sit in its register and skid entry while DRAIN and the
  // walk command pass. They were taken before the walk, so they must be
  // written back with no error. The write that waits on the port is taken
  // after the walk began and is the only late one.
  task automatic held_across_walk();
    logic [31:0] value;
    int          target;
    int          waited;
    set_latency(0, 0);
    target = sb.closed_seen + 1;
    start_close(15, 0);
    wait_drain_request(15);
    reg_write(REG_RT_INDEX, 15);
    reg_read(REG_RT_STATE, value);
    fabric_epoch[15] = value[15:8];

    egress_mode = EG_STALL;
    for (int i = 0; i < 300; i++) begin
      ntf_list[0].push_back('{line: line_at(40'hC0_0000_0000, i, 7, 1, 0, i % 32), region: 15,
                              epoch: 8'h0F});
    end
    gen_mode[0] = GEN_LIST;
    waited = 0;
    while (stall_run[0] < 32) begin
      @(posedge clk);
      waited++;
      if (waited > 4000) fail("port 0 never stalled behind the held egress");
    end
    ntf_list[0].delete();

    reg_write(REG_DRAIN, 15);
    reg_write(REG_IRQ_STATUS, 32'h2);
    waited = 0;
    while (!model.walk_begun(15)) begin
      @(posedge clk);
      waited++;
      if (waited > 400) fail("the walk of region 15 did not begin");
    end
    wait_cycles(40);
    egress_mode = EG_READY;
    set_latency(2, 10);
    wait_closed(target, 6000);
    quiesce();
    expect_error(ERR_LATE, 0, 15, 8'h0F, 1);
  endtask

  // Every region size from 64 KB to 64 GB on every port: the highest line
  // bit inside the region passes the range check, the lowest bit above it
  // does not.
  task automatic range_sweep();
    logic [LINE_W-1:0] base;
    logic [LINE_W-1:0] pattern;
    int                size;
    logic [31:0]       value;
    int                region;
    pattern = 40'hA5_96C3_5A69;
    for (int i = 0; i <= 20; i++) begin
      region = i < 16 ? 16 + i : (i < 20 ? i - 16 : 5);
      size   = 16 + i;
      base   = (pattern ^ (40'(i) << 34)) & ~window_mask(size - 6);
      delegate(5'(region), base, 6'(size), 8'(i + 100));
      for (int p = 0; p < SLICES; p++) begin
        ntf_list[p].push_back('{line: base | (40'd1 << (size - 7)) | (40'(p) << SLICE_LSB),
                                region: 5'(region), epoch: 8'(i + 99)});
        ntf_list[p].push_back('{line: (base ^ (40'd1 << (size - 6))) | (40'(p) << SLICE_LSB),
                                region: 5'(region), epoch: 8'(i + 100)});
        gen_mode[p] = GEN_LIST;
      end
    end
    quiesce();
    expect_error(ERR_EPOCH, 0, 16, 8'd99, 2 * 21 * SLICES);
    for (int r = 0; r < REGIONS; r++) begin
      reg_write(REG_RT_INDEX, 32'(r));
      reg_read(REG_RT_STATE, value);
      reg_read(REG_RT_BASE, value);
      reg_read(REG_RT_SIZE, value);
    end
  endtask

  task automatic test_errors();
    logic [31:0] value;
    logic        resp;
    int          target;
    logic [7:0]  open4;
    max_cycles = 160000;
    errors_expected = 1;
    start_agent();
    set_latency(2, 10);
    close_empty = 0;
    counter_sweep();
    range_sweep();
    reg_write(REG_CTRL, 1);
    reg_write(REG_IRQ_ENABLE, 32'h4);
    delegate(4, BASE_64KB_A, 16, 8'h40);
    delegate(7, BASE_1MB, 20, 8'h70);

    // notification checks, one at a time
    send_one(3, line_at(BASE_64KB_B, 0, 0, 1, 3, 4), 9, 8'h12);
    expect_error(ERR_NOT_DELEGATED, 3, 9, 8'h12, 1);
    send_one(2, line_at(BASE_64KB_B, 0, 0, 1, 2, 4), 4, 8'h40);
    expect_error(ERR_RANGE, 2, 4, 8'h40, 1);
    send_one(5, line_at(BASE_64KB_A, 0, 0, 1, 2, 4), 4, 8'h40);
    expect_error(ERR_SLICE, 5, 4, 8'h40, 1);
    send_one(1, line_at(BASE_64KB_A, 0, 0, 1, 1, 4), 4, 8'h45);
    expect_error(ERR_EPOCH, 1, 4, 8'h45, 1);

    // a completion with nothing in flight
    cpl_zero_allowed = 1;
    cpl_queue[6].push_back('{region: 4, epoch: 8'h40, due: cycle});
    wait_cycles(20);
    cpl_zero_allowed = 0;
    expect_error(ERR_CPL_ZERO, 6, 4, 8'h40, 1);

    // messages that do not fit, the first one logged, all counted
    send_message(MSG_DELEGATE, 4, base_of(BASE_64KB_B), 16, 8'h41, 0);
    wait_cycles(30);
    send_message(MSG_CLOSE, 9, 0, 0, 8'h09, 0);
    wait_cycles(30);
    send_message(MSG_REVOKE, 11, 0, 0, 8'h0B, 0);
    wait_cycles(30);
    send_message(MSG_DELEGATE, 12, base_of(BASE_64KB_B), 40, 8'h0C, 0);
    wait_cycles(30);
    send_message(MSG_DELEGATE, 13, base_of(BASE_1MB) | 30'h1, 20, 8'h0D, 0);
    wait_cycles(30);
    send_message(MSG_ACK, 14, 0, 0, 8'h0E, 32'h0001_0000);
    wait_cycles(30);
    expect_error(ERR_MSG_STATE, 8, 4, 8'h41, 6);

    // DRAIN with no close waiting, every region bit at both values
    reg_write(REG_DRAIN, 7);
    expect_error(ERR_DRAIN, 8, 7, 8'h00, 1);
    reg_write(REG_DRAIN, 24);
    expect_error(ERR_DRAIN, 8, 24, 8'h00, 1);
    reg_write(REG_DRAIN, 0);
    expect_error(ERR_DRAIN, 8, 0, 8'h00, 1);
    reg_write(REG_DRAIN, 31);
    expect_error(ERR_DRAIN, 8, 31, 8'h00, 1);

    // two slices in one cycle: the lower source is first
    ntf_list[6].push_back('{line: line_at(BASE_64KB_B, 0, 2, 0, 6, 1), region: 9, epoch: 8'h66});
    ntf_list[2].push_back('{line: line_at(BASE_64KB_B, 0, 2, 0, 2, 1), region: 9, epoch: 8'h22});
    gen_mode[6] = GEN_LIST;
    gen_mode[2] = GEN_LIST;
    wait_cycles(20);
    expect_error(ERR_NOT_DELEGATED, 2, 9, 8'h22, 2);

    // a notification error and a completion error of one slice in one cycle
    cpl_zero_allowed = 1;
    ntf_list[3].push_back('{line: line_at(BASE_64KB_B, 0, 0, 2, 3, 7), region: 10, epoch: 8'hA0});
    cpl_queue[3].push_back('{region: 4, epoch: 8'h40, due: cycle});
    gen_mode[3] = GEN_LIST;
    wait_cycles(20);
    cpl_zero_allowed = 0;
    expect_error(ERR_NOT_DELEGATED, 3, 10, 8'hA0, 2);

    // the largest region and an address just past it
    delegate(15, 40'hC0_0000_0000, 36, 8'h0F);
    send_one(6, line_at(40'hC0_0000_0000, 12'hFFF, 255, 3, 6, 31), 15, 8'h0F);
    wait_cycles(QUIET_CYCLES);
    expect_read(REG_ERR_COUNT, 0);
    send_one(6, line_at(40'hC0_4000_0000, 12'hFFF, 255, 3, 6, 31), 15, 8'h0F);
    expect_error(ERR_RANGE, 6, 15, 8'h0F, 1);

    // an ACK older than SEQ_ACKED changes nothing
    send_message(MSG_ACK, 0, 0, 0, 0, 32'hFFFF_FFF0);
    wait_cycles(QUIET_CYCLES);
    expect_read(REG_ERR_COUNT, 0);
    expect_read(REG_SEQ_ACKED, model.acked);

    // a close of region 4 with region 7 queued behind it
    for (int i = 0; i < 12; i++) begin
      send_one(i % 3, line_at(BASE_64KB_A, 0, 0, i % 4, i % 3, i), 4, 8'h40);
    end
    quiesce();
    egress_mode = EG_STALL;
    start_close(4, 0);
    start_close(7, 0);

    // region 7's new epoch before its drain request
    send_one(4, line_at(BASE_1MB, 0, 3, 0, 4, 2), 7, 8'h71);
    expect_error(ERR_EPOCH, 4, 7, 8'h71, 1);

    // messages against a closing region
    send_message(MSG_CLOSE, 4, 0, 0, 8'h44, 0);
    wait_cycles(30);
    send_message(MSG_REVOKE, 4, 0, 0, 8'h45, 0);
    wait_cycles(30);
    send_message(MSG_DELEGATE, 4, base_of(BASE_64KB_A), 16, 8'h46, 0);
    expect_error(ERR_MSG_STATE, 8, 4, 8'h44, 3);

    // DRAIN for the wrong region while region 4 waits
    wait_drain_request(4);
    reg_write(REG_DRAIN, 7);
    expect_error(ERR_DRAIN, 8, 7, 8'h00, 1);
    reg_read(REG_STATUS, value);
    if (value[2] != 1'b1) fail("the close stopped waiting after a wrong DRAIN");

    // a late notification once the walk has begun
    open4 = model.open_epoch(4);
    drain_close(4);
    wait_cycles(WALK_START_MAX + 40);
    if (!model.walk_begun(4)) fail("the walk of region 4 should have begun");
    send_one(0, line_at(BASE_64KB_A, 0, 0, 1, 0, 9), 4, open4 - 8'd1);
    expect_error(ERR_LATE, 0, 4, open4 - 8'd1, 1);
    reg_write(REG_DRAIN, 4);
    expect_error(ERR_DRAIN, 8, 4, 8'h00, 1);

    // the closes finish once the egress moves
    target      = sb.closed_seen + 1;
    egress_mode = EG_READY;
    wait_closed(target, 6000);
    drain_close(7);
    wait_closed(target + 1, 6000);

    // ACKs of unstamped tags, one for each tag bit
    for (int b = 5; b < 32; b++) begin
      send_message(MSG_ACK, 5'(b), 0, 0, 8'(b), (32'd1 << b) | 32'd1);
      wait_cycles(3);
    end
    expect_error(ERR_MSG_STATE, 8, 5, 8'd5, 27);

    // the closed and drain interrupts
    reg_write(REG_IRQ_ENABLE, 32'h3);
    wait_cycles(QUIET_CYCLES);
    reg_read(REG_IRQ_STATUS, value);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b1) fail("ahb_irq low with IRQ_STATUS.closed set and enabled");
    reg_write(REG_IRQ_STATUS, 32'h7);
    repeat (4) @(posedge hclk);
    if (ahb_irq !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
    reg_read(REG_IRQ_STATUS, value);
    reg_write(REG_CTRL, 0);
    reg_write(REG_IRQ_ENABLE, 32'h4);

    // transfer sizes other than 32 bits
    u_ahb.set_item(0, 1, REG_CTRL, 32'h1);
    u_ahb.item_size[0] = 3'd0;
    u_ahb.run(1, 0);
    if (u_ahb.item_resp[0] != 1'b1 || u_ahb.item_waits[0] != 1 || !u_ahb.item_error_wait[0]) begin
      fail("a byte write did not get a two-cycle ERROR response");
    end
    u_ahb.set_item(0, 0, REG_ID, 0);
    u_ahb.item_size[0] = 3'd1;
    u_ahb.run(1, 0);
    if (u_ahb.item_resp[0] != 1'b1) fail("a halfword read did not get ERROR");
    expect_read(REG_CTRL, 32'h0);

    // unmapped offsets and read-only registers
    expect_read(12'h0F0, 0);
    expect_read(12'h00C, 0);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(12'h0F0, 32'hFFFF_FFFF);
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_DRAIN, 0);
    expect_read(REG_ERR_CLEAR, 0);

    held_across_walk();
    region_sweep();
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // reset_clk: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------
  bit ahb_loop_on;
  int ahb_loop_errors;

  // reads ID over and over while rst_n comes and goes
  task automatic ahb_read_loop();
    logic [31:0] value;
    logic        resp;
    while (ahb_loop_on) begin
      u_ahb.read(REG_ID, value, resp);
      if (u_ahb.aborted) fail("an AHB read hung while rst_n was asserted");
      if (!resp && value != ID_VALUE) fail($sformatf("ID read %h with OKAY", value));
      if (resp) ahb_loop_errors++;
    end
  endtask

  task automatic clk_reset_in_traffic(int round);
    int          target;
    logic [31:0] value;
    logic        resp;
    realtime     length;

    // a walk in flight, every port busy and AHB reads running
    delegate(19, BASE_16MB_A, 24, 8'(8'h30 + round));
    traffic_count = 0;
    add_traffic(19, BASE_16MB_A, 16 + BANK_BITS);
    set_generators(GEN_RANDOM);
    wait_cycles(400);
    target = sb.records_seen;
    start_close(19, 0);
    drain_close(19);
    while (sb.records_seen < target + 40) @(posedge clk);
    ahb_loop_on = 1;
    fork
      ahb_read_loop();
    join_none
    wait_cycles($urandom_range(60, 20));

    // rst_n at a random point of the cycle, at its minimum length
    @(posedge clk);
    random_offset();
    rst_n = 0;
    set_generators(GEN_OFF);
    length = rst_min_ns();
    #(length);
    ahb_loop_on = 0;
    wait (!u_ahb.busy);

    // every port and the AHB slave see an access in the first cycle after it
    for (int p = 0; p < SLICES; p++) begin
      ntf_list[p].delete();
      ntf_list[p].push_back('{line: line_at(BASE_64KB_B, 0, p, 0, p, p), region: 20,
                              epoch: 8'h20});
      gen_mode[p] = GEN_LIST;
      cpl_queue[p].push_back('{region: 22, epoch: 8'h22, due: 0});
    end
    cpl_zero_allowed = 1;
    msg_queue.push_back('{kind: MSG_DELEGATE, region: 21, base: base_of(BASE_1MB), size: 20,
                          epoch: 8'h21, tag: 0});
    target = messages_taken + 1;
    errors_expected = 1;
    random_offset();
    rst_n = 1;
    @(posedge hclk);
    u_ahb.set_item(0, 0, REG_ID, 0);
    u_ahb.run(1, 1);
    if (u_ahb.item_resp[0] != 1'b1 || u_ahb.item_waits[0] != 1 || !u_ahb.item_error_wait[0]) begin
      fail("an AHB read in the first cycle after rst_n did not get a two-cycle ERROR");
    end
    wait_initialized();
    wait_ahb_ready();
    while (messages_taken < target) @(posedge clk);
    fabric_epoch[21] = 8'h21;
    quiesce();
    errors_expected  = 0;
    cpl_zero_allowed = 0;

    // the clk side starts from its reset state
    expect_read(REG_ERR_COUNT, 2 * SLICES);
    reg_read(REG_ERR_FIRST, value);
    expect_read(REG_EV_NTF, SLICES);
    expect_read(REG_SEQ_NEXT, 0);
    expect_read(REG_SEQ_ACKED, ACKED_RESET);
    expect_read(REG_CTRL, 0);
    reg_write(REG_RT_INDEX, 19);
    expect_read(REG_RT_STATE, 0);
    reg_write(REG_RT_INDEX, 21);
    reg_read(REG_RT_STATE, value);
    reg_write(REG_ERR_CLEAR, 0);
    close_region(21, 1);
  endtask

  // rst_n alone falls at a fraction of the clk period after an edge, with
  // every port idle and, if asked, a WRITEBACK presented behind the held
  // egress. The top's copy of the synchronized reset falls at the next edge,
  // so no ready or valid output may change at that edge. The agent then
  // starts again from its reset state.
  task automatic reset_phase(real fraction, bit held_record);
    logic [SLICES-1:0] ntf_ready;
    logic [SLICES-1:0] cpl_ready;
    logic              dlg_ready;
    logic [1:0]        wb_valid;
    bit                busy;
    int                waited;
    int                percent;
    string             changes;
    percent = int'(100.0 * fraction);
    if (held_record) begin
      delegate(24, BASE_1GB, 30, 8'h24);
      egress_mode = EG_STALL;
      for (int i = 0; i < 5; i++) begin
        ntf_list[0].push_back('{line: line_at(BASE_1GB, i, 7, 1, 0, i), region: 24, epoch: 8'h24});
      end
      gen_mode[0] = GEN_LIST;
      waited = 0;
      do begin
        @(posedge clk);
        busy = hl_wb_valid == 0 || fab_ntf_valid != 0 || fab_cpl_valid != 0 || ntf_list[0].size() > 0 ||
               cpl_queue[0].size() > 0;
        waited++;
        if (waited > 1000) fail("reset_phase: no WRITEBACK is presented behind the held egress");
      end while (busy);
      wait_cycles(QUIET_CYCLES);
    end

    @(posedge clk);
    #(fraction * clk_period_ns);
    ntf_ready = fab_ntf_ready;
    cpl_ready = fab_cpl_ready;
    dlg_ready = hl_dlg_ready;
    wb_valid  = hl_wb_valid;
    rst_n     = 0;
    @(posedge clk);
    #(CLK_SKEW_NS);
    if (fab_ntf_ready != ntf_ready || fab_cpl_ready != cpl_ready || hl_dlg_ready != dlg_ready ||
        hl_wb_valid != wb_valid) begin
      changes = $sformatf("fab_ntf_ready %h to %h, fab_cpl_ready %h to %h, hl_dlg_ready %b to %b, hl_wb_valid %b to %b",
                          ntf_ready, fab_ntf_ready, cpl_ready, fab_cpl_ready, dlg_ready, hl_dlg_ready, wb_valid,
                          hl_wb_valid);
      fail($sformatf("rst_n fell %0d%% into a clk cycle and a ready or valid output changed at the next edge: %s",
                     percent, changes));
    end

    #(rst_min_ns());
    egress_mode = EG_READY;
    random_offset();
    rst_n = 1;
    wait_initialized();
    wait_ahb_ready();
    expect_read(REG_STATUS, 32'h1);
    expect_read(REG_SEQ_NEXT, 0);
    expect_read(REG_ERR_COUNT, 0);
    $display("reset_phase: rst_n %0d%% into a clk cycle, %0d WRITEBACK held, no ready or valid output changed at the next edge",
             percent, held_record);
  endtask

  task automatic test_reset_clk();
    max_cycles = 40000;
    start_agent();
    set_latency(4, 40);
    for (int round = 0; round < 3; round++) begin
      clk_reset_in_traffic(round);
    end
    $display("reset_clk: %0d AHB reads ended with ERROR around the resets", ahb_loop_errors);
    reset_phase(0.3, 0);
    reset_phase(0.7, 1);

    delegate(19, BASE_16MB_A, 24, 8'h77);
    traffic_count = 0;
    add_traffic(19, BASE_16MB_A, 16 + BANK_BITS);
    set_generators(GEN_RANDOM);
    wait_cycles(600);
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // reset_ahb: ahb_hresetn alone in mid-traffic
  // ---------------------------------------------------------------------------
  // Asserts ahb_hresetn just after an hclk edge, holds it for count edges and
  // releases it just after the last one, as a bus would.
  task automatic ahb_reset(int count);
    @(posedge hclk);
    ahb_hresetn <= 0;
    repeat (count) @(posedge hclk);
    ahb_hresetn <= 1;
  endtask

  task automatic four_writes_after_reset(bit bench_ready, logic [31:0] ctrl_value,
                                         logic [2:0] enable_value, logic [4:0] index_value);
    u_ahb.ready_from_bench = bench_ready;

    // a write cut by the reset
    fork
      begin
        u_ahb.set_item(0, 1, REG_CTRL, 32'h1);
        u_ahb.run(1, 0);
      end
      begin
        repeat (3) @(posedge hclk);
        ahb_reset(3);
      end
    join
    model.reg_write_unsure(REG_CTRL);

    // four writes in the four cycles after the release
    u_ahb.set_item(0, 1, REG_CTRL, ctrl_value);
    u_ahb.set_item(1, 1, REG_IRQ_ENABLE, 32'h7);
    u_ahb.set_item(2, 1, REG_RT_INDEX, 32'(index_value));
    u_ahb.set_item(3, 1, REG_IRQ_ENABLE, 32'(enable_value));
    u_ahb.run(4, 1);
    for (int i = 0; i < 4; i++) begin
      if (u_ahb.aborted || !u_ahb.item_done[i] || u_ahb.item_resp[i] != 1'b0) begin
        fail($sformatf("write %0d after ahb_hresetn did not end with OKAY", i));
      end
      void'(model.reg_write(u_ahb.item_addr[i], u_ahb.item_wdata[i]));
    end
    expect_read(REG_CTRL, ctrl_value);
    expect_read(REG_IRQ_ENABLE, 32'(enable_value));
    expect_read(REG_RT_INDEX, 32'(index_value));
  endtask

  // Register accesses with the crossing idle before each. A read's request
  // rises at its address phase and passes two clk synchronizer stages; the
  // clk side reads the register in the next cycle and raises its
  // acknowledge in the one after, which the hclk side sees through two
  // stages, and HREADYOUT rises at the next edge: three wait states, four
  // when a clk edge meets an hclk edge. A write first takes its data, one
  // more. The accesses step through the phases of the two clocks.
  task automatic idle_access_waits();
    int          waits [2][8];
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      repeat (13) @(posedge hclk);
      if (i % 2 == 0) begin
        reg_read(REG_RT_INDEX, value);
      end
      else begin
        reg_write(REG_RT_INDEX, 32'(i % 32));
      end
      waits[i % 2][u_ahb.item_waits[0] < 7 ? u_ahb.item_waits[0] : 7]++;
    end
    $display("idle_access_waits: reads %0d %0d %0d %0d %0d, writes %0d %0d %0d %0d %0d with 2 to 6 wait states",
             waits[0][2], waits[0][3], waits[0][4], waits[0][5], waits[0][6],
             waits[1][2], waits[1][3], waits[1][4], waits[1][5], waits[1][6]);
    if (waits[0][3] < 16 || waits[0][3] + waits[0][4] != 20) begin
      fail($sformatf("%0d of 20 reads with the crossing idle took three wait states, %0d four",
                     waits[0][3], waits[0][4]));
    end
    if (waits[1][4] < 16 || waits[1][4] + waits[1][5] != 20) begin
      fail($sformatf("%0d of 20 writes with the crossing idle took four wait states, %0d five",
                     waits[1][4], waits[1][5]));
    end
  endtask

  task automatic test_reset_ahb();
    logic [31:0] value;
    max_cycles = 40000;
    start_agent();
    delegate(26, BASE_16MB_A, 24, 8'h5A);
    add_traffic(26, BASE_16MB_A, 16 + BANK_BITS);
    set_latency(4, 40);
    foreach (ntf_gap[p]) ntf_gap[p] = 2;
    set_generators(GEN_RANDOM);
    wait_cycles(300);

    four_writes_after_reset(0, 32'h1, 3'h5, 5'd21);
    four_writes_after_reset(1, 32'h0, 3'h3, 5'd3);
    four_writes_after_reset(0, 32'h1, 3'h6, 5'd9);

    // another slave on the bus with wait states around the agent's transfers
    u_ahb.ready_from_bench = 1;
    u_ahb.set_other(0, 2);
    u_ahb.set_item(1, 1, REG_RT_INDEX, 32'd26);
    u_ahb.set_other(2, 1);
    u_ahb.set_item(3, 0, REG_RT_STATE, 0);
    u_ahb.set_item(4, 0, REG_RT_INDEX, 0);
    u_ahb.run(5, 0);
    if (u_ahb.item_resp[1] || u_ahb.item_resp[3] || u_ahb.item_resp[4]) begin
      fail("a transfer beside another slave's did not end with OKAY");
    end
    void'(model.reg_write(REG_RT_INDEX, 32'd26));
    if (u_ahb.item_rdata[4] != 26) fail("RT_INDEX lost a write made beside another slave's transfer");
    if (u_ahb.item_rdata[3][1:0] != ST_LIVE[1:0]) fail("RT_STATE of region 26 is not LIVE");
    u_ahb.ready_from_bench = 0;

    // the clk side kept its state
    reg_write(REG_RT_INDEX, 26);
    reg_read(REG_RT_STATE, value);
    if (value[1:0] != ST_LIVE[1:0]) fail("region 26 lost its delegation across ahb_hresetn");

    // both resets together
    both_resets(0);
    set_latency(4, 40);
    delegate(26, BASE_16MB_A, 24, 8'h6A);
    fabric_epoch[26] = 8'h6A;
    set_generators(GEN_RANDOM);
    wait_cycles(300);
    foreach (ntf_gap[p]) ntf_gap[p] = 0;
    idle_access_waits();
    final_checks();
  endtask

  // ---------------------------------------------------------------------------
  // reset_both: both resets together and each reset in each cycle of a transfer
  // ---------------------------------------------------------------------------
  // order 0 releases ahb_hresetn first, order 1 rst_n first
  task automatic both_resets(int order);
    logic [31:0] value;
    set_generators(GEN_OFF);
    @(posedge hclk);
    ahb_hresetn <= 0;
    random_offset();
    rst_n = 0;
    #(rst_min_ns() + HCLK_PERIOD_NS);
    if (order == 0) begin
      @(posedge hclk);
      ahb_hresetn <= 1;
      #(1.7);
      rst_n = 1;
    end
    else begin
      rst_n = 1;
      #(1.3);
      @(posedge hclk);
      ahb_hresetn <= 1;
    end
    wait_initialized();
    wait_ahb_ready();
    expect_read(REG_ID, ID_VALUE);
    expect_read(REG_STATUS, 32'h1);
    expect_read(REG_SEQ_ACKED, ACKED_RESET);
  endtask

  // The first CLOSED after reset is covered by the reset value of SEQ_ACKED,
  // and a second one with no record between them waits for the ACK of the
  // first one's tag.
  task automatic closes_from_reset();
    int     target;
    longint started;
    longint span;
    ack_enable = 0;
    expect_read(REG_SEQ_NEXT, 0);
    expect_read(REG_SEQ_ACKED, ACKED_RESET);
    delegate(2, BASE_64KB_A, 16, 8'h2E);
    delegate(5, BASE_64KB_B, 16, 8'h5E);
    target = sb.closed_seen + 1;
    start_close(2, 0);
    drain_close(2);
    started = cycle;
    wait_closed(target, 4000);
    span = cycle - started;
    if (sb.last_closed_tag != 0) begin
      fail($sformatf("the first CLOSED after reset has tag %0d", sb.last_closed_tag));
    end

    start_close(5, 0);
    drain_close(5);
    wait_cycles(2 * span + 200);
    if (sb.closed_seen > target) begin
      fail("the second CLOSED after reset went out before tag 0 was acknowledged");
    end
    expect_read(REG_SEQ_NEXT, 1);
    expect_read(REG_SEQ_ACKED, ACKED_RESET);
    send_message(MSG_ACK, 0, 0, 0, 0, 32'd0);
    wait_closed(target + 1, 200);
    if (sb.last_closed_tag != 1) begin
      fail($sformatf("the second CLOSED after reset has tag %0d", sb.last_closed_tag));
    end
    expect_read(REG_SEQ_ACKED, 0);
    ack_enable = 1;
    $display("closes_from_reset: CLOSED tags 0 and 1, the second held %0d cycles until ACK 0",
             2 * span + 200);
  endtask

  task automatic transfer_length(output int length);
    u_ahb.set_item(0, 1, REG_IRQ_ENABLE, 32'h2);
    u_ahb.run(1, 0);
    void'(model.reg_write(REG_IRQ_ENABLE, 32'h2));
    length = u_ahb.item_waits[0] + 1;
  endtask

  task automatic test_reset_both();
    int          length;
    int          previous;
    bit          finished;
    logic [31:0] value;
    max_cycles = 60000;
    start_agent();
    set_latency(4, 40);
    delegate(12, BASE_16MB_A, 24, 8'h11);
    add_traffic(12, BASE_16MB_A, 16 + BANK_BITS);
    set_generators(GEN_RANDOM);
    wait_cycles(200);

    both_resets(0);
    both_resets(1);
    closes_from_reset();
    transfer_length(length);
    $display("reset_both: a register write takes %0d hclk cycles", length);

    // rst_n from each cycle of a transfer
    for (int k = 0; k <= length; k++) begin
      u_ahb.set_item(0, 1, REG_RT_INDEX, 32'(k + 1));
      fork
        u_ahb.run(1, 0);
        begin
          repeat (k + 1) @(posedge hclk);
          random_offset();
          rst_n = 0;
          #(rst_min_ns());
          rst_n = 1;
        end
      join
      if (u_ahb.aborted) fail($sformatf("the transfer hung with rst_n in its cycle %0d", k));
      wait_initialized();
      wait_ahb_ready();
      expect_read(REG_RT_INDEX, 0);
      reg_write(REG_RT_INDEX, 32'(k + 7));
      expect_read(REG_RT_INDEX, 32'(k + 7));
    end

    // rst_n from each cycle of a read: OKAY only with the served data
    for (int k = 0; k <= length; k++) begin
      u_ahb.set_item(0, 0, REG_ID, 0);
      fork
        u_ahb.run(1, 0);
        begin
          repeat (k + 1) @(posedge hclk);
          random_offset();
          rst_n = 0;
          #(rst_min_ns());
          rst_n = 1;
        end
      join
      if (u_ahb.aborted) fail($sformatf("the read hung with rst_n in its cycle %0d", k));
      if (!u_ahb.item_resp[0] && u_ahb.item_rdata[0] != ID_VALUE) begin
        fail($sformatf("a read cut by rst_n in its cycle %0d ended OKAY with %h", k,
                       u_ahb.item_rdata[0]));
      end
      wait_initialized();
      wait_ahb_ready();
    end
    reg_write(REG_RT_INDEX, 32'(length + 7));

    // ahb_hresetn from each cycle of a transfer
    previous = length + 7;
    for (int k = 0; k <= length; k++) begin
      u_ahb.set_item(0, 1, REG_RT_INDEX, 32'(k + 11));
      fork
        u_ahb.run(1, 0);
        begin
          repeat (k) @(posedge hclk);
          ahb_reset(3);
        end
      join
      finished = !u_ahb.aborted;
      if (finished && u_ahb.item_resp[0]) fail("a write before ahb_hresetn ended with ERROR");
      model.reg_write_unsure(REG_RT_INDEX);
      reg_read(REG_RT_INDEX, value);
      if (value != k + 11 && value != previous) begin
        fail($sformatf("RT_INDEX reads %0d after a write cut by ahb_hresetn, expected %0d or %0d",
                       value, previous, k + 11));
      end
      if (finished && value != k + 11) begin
        fail($sformatf("a write of RT_INDEX that ended with OKAY before ahb_hresetn in its cycle %0d was lost (reads %0d)",
                       k, value));
      end
      reg_write(REG_RT_INDEX, 32'(k + 21));
      expect_read(REG_RT_INDEX, 32'(k + 21));
      expect_read(REG_ID, ID_VALUE);
      previous = k + 21;
    end

    delegate(12, BASE_16MB_A, 24, 8'h12);
    fabric_epoch[12] = 8'h12;
    set_generators(GEN_RANDOM);
    wait_cycles(400);
    final_checks();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    realtime hclk_phase;

    // The agent's assertions are off until the first reset has reached every
    // flop: the reset copies are plain flops, so the first clk edges still
    // see the start state, which a netlist run draws at random.
    $assertoff;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8333;
    void'($urandom(seed));
    max_cycles = 40000;

    model = new();
    sb    = new(model);

    // bench state
    cycle              = 0;
    clk                = 0;
    hclk               = 0;
    clk_rise_at        = -1.0;
    scan_en            = 0;
    scan_in            = '0;
    fab_ntf_valid      = '0;
    fab_ntf_addr       = '0;
    fab_ntf_region     = '0;
    fab_ntf_epoch      = '0;
    fab_cpl_valid      = '0;
    fab_cpl_region     = '0;
    fab_cpl_epoch      = '0;
    hl_dlg_valid       = 0;
    hl_dlg_type        = 0;
    hl_dlg_region      = 0;
    hl_dlg_base        = 0;
    hl_dlg_size        = 0;
    hl_dlg_epoch       = 0;
    hl_dlg_tag         = 0;
    hl_wb_ready        = 1;
    egress_mode        = EG_READY;
    trickle_period     = 4;
    pulse_parity       = 0;
    ack_enable         = 1;
    ack_below_watch    = 0;
    ack_interval       = 16;
    monitors_on        = 0;
    last_activity      = 0;
    traffic_count      = 0;
    errors_expected    = 0;
    cpl_zero_allowed   = 0;
    ahb_loop_on        = 0;
    ahb_loop_errors    = 0;
    stop_taken         = 0;
    rst_low_hclk_edges = 0;
    foreach (gen_mode[p]) begin
      gen_mode[p]        = GEN_OFF;
      ntf_gap[p]         = 0;
      ntf_burst[p]       = 0;
      gap_left[p]        = 0;
      stream_position[p] = 0;
      ntf_accepted[p]    = 0;
      cpl_hold[p]        = 0;
      stall_run[p]       = 0;
    end
    set_latency(4, 40);

    // clocks
    hclk_phase = real'($urandom_range(3000, 100)) * 0.001;
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk_rise_at = $realtime;
        clk = 1;
        #(clk_period_ns / 2.0);
        clk = 0;
      end
      begin
        #(hclk_phase);
        forever begin
          hclk = 1;
          #(HCLK_PERIOD_NS / 2.0);
          hclk = 0;
          #(HCLK_PERIOD_NS / 2.0);
        end
      end
    join_none

    // a second watchdog in time, should the clocks stop
    fork
      begin
        #(200us);
        fail("watchdog: 200 us passed");
      end
    join_none

    // The random start state is set in the first time step, and the nets
    // that follow from rst_n and scan_mode (the synchronizer's output, the
    // slices' reset inputs) are first computed in it, so a fall in that step
    // is no edge for the registers that they clear. rst_n, ahb_hresetn and
    // scan_mode therefore fall 1 ps later, before the first edge of either
    // clock.
    #1ps;
    rst_n       = 0;
    ahb_hresetn = 0;
    scan_mode   = 0;

    $display("rca_tb: test %s, seed %0d, clk %.4f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload":        test_workload();
      "stream":          test_stream();
      "close_load":      test_close_load();
      "r1_cpl_overtake": test_r1_cpl_overtake();
      "egress_half":     test_egress_half();
      "evict":           test_evict();
      "errors":          test_errors();
      "reset_clk":       test_reset_clk();
      "reset_ahb":       test_reset_ahb();
      "reset_both":      test_reset_both();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    $display("rca_tb: %0d cycles, %0d records, %0d closes", cycle, sb.records_seen,
             sb.closed_seen);
    $display("BENCH PASS");
    $finish;
  end

endmodule
