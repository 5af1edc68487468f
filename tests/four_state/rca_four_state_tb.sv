// ============================================================================
// rca_four_state_tb.sv
// Known control outputs after each reset
// ============================================================================

module rca_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rca_pkg::*;

  localparam real CLK_PERIOD  = 0.8333;
  localparam real HCLK_PERIOD = 3.333;

  // Minimum reset lengths: rst_n is the longer of 4 clk cycles and
  // 2 clk plus 3 hclk cycles, ahb_hresetn is 3 hclk cycles
  localparam real         RST_MIN     = (4.0 * CLK_PERIOD > 2.0 * CLK_PERIOD + 3.0 * HCLK_PERIOD) ?
                                        4.0 * CLK_PERIOD : 2.0 * CLK_PERIOD + 3.0 * HCLK_PERIOD;
  localparam int          AHB_RST_MIN = 3;
  localparam int          INIT_LIMIT  = 400;
  localparam logic [31:0] ID_VALUE    = 32'h5243_4101;

  // ==========================================================================
  // Agent and its inputs
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic ahb_hresetn;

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

  logic                hl_dlg_valid;
  logic                hl_dlg_ready;
  logic [1:0]          hl_dlg_type;
  logic [REGION_W-1:0] hl_dlg_region;
  logic [BASE_W-1:0]   hl_dlg_base;
  logic [SIZE_W-1:0]   hl_dlg_size;
  logic [EPOCH_W-1:0]  hl_dlg_epoch;
  logic [TAG_W-1:0]    hl_dlg_tag;

  logic [1:0]            hl_wb_valid;
  logic                  hl_wb_ready;
  logic [1:0]            hl_wb_kind;
  logic [2*BLOCK_W-1:0]  hl_wb_block;
  logic [2*LINES-1:0]    hl_wb_mask;
  logic [2*REGION_W-1:0] hl_wb_region;
  logic [2*EPOCH_W-1:0]  hl_wb_epoch;
  logic [2*TAG_W-1:0]    hl_wb_tag;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // One slave on the bus, so its own HREADYOUT is the bus's HREADY
  rca_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .fab_ntf_valid  (fab_ntf_valid),
    .fab_ntf_ready  (fab_ntf_ready),
    .fab_ntf_addr   (fab_ntf_addr),
    .fab_ntf_region (fab_ntf_region),
    .fab_ntf_epoch  (fab_ntf_epoch),
    .fab_cpl_valid  (fab_cpl_valid),
    .fab_cpl_ready  (fab_cpl_ready),
    .fab_cpl_region (fab_cpl_region),
    .fab_cpl_epoch  (fab_cpl_epoch),
    .hl_dlg_valid   (hl_dlg_valid),
    .hl_dlg_ready   (hl_dlg_ready),
    .hl_dlg_type    (hl_dlg_type),
    .hl_dlg_region  (hl_dlg_region),
    .hl_dlg_base    (hl_dlg_base),
    .hl_dlg_size    (hl_dlg_size),
    .hl_dlg_epoch   (hl_dlg_epoch),
    .hl_dlg_tag     (hl_dlg_tag),
    .hl_wb_valid    (hl_wb_valid),
    .hl_wb_ready    (hl_wb_ready),
    .hl_wb_kind     (hl_wb_kind),
    .hl_wb_block    (hl_wb_block),
    .hl_wb_mask     (hl_wb_mask),
    .hl_wb_region   (hl_wb_region),
    .hl_wb_epoch    (hl_wb_epoch),
    .hl_wb_tag      (hl_wb_tag),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  errors;
  int  clk_samples;
  int  hclk_samples;
  bit  clk_check_on;
  bit  hclk_check_on;
  bit  clk_reset_held;
  bit  ahb_reset_held;

  task automatic report(string text);
    errors++;
    if (errors <= 20) begin
      $display("four-state: %0.3f ns: %s", $realtime, text);
    end
  endtask

  always @(posedge clk) begin
    if (clk_check_on) begin
      clk_samples++;
      if ($isunknown(fab_ntf_ready)) report($sformatf("fab_ntf_ready is %b", fab_ntf_ready));
      if ($isunknown(fab_cpl_ready)) report($sformatf("fab_cpl_ready is %b", fab_cpl_ready));
      if ($isunknown(hl_dlg_ready))  report($sformatf("hl_dlg_ready is %b", hl_dlg_ready));
      if ($isunknown(hl_wb_valid))   report($sformatf("hl_wb_valid is %b", hl_wb_valid));
      if ($isunknown(hl_wb_kind))    report($sformatf("hl_wb_kind is %b", hl_wb_kind));
      if (clk_reset_held && (fab_ntf_ready | fab_cpl_ready | hl_dlg_ready | hl_wb_valid) !== '0) begin
        report("a ready or valid output is high while rst_n is asserted");
      end
    end
  end

  always @(posedge hclk) begin
    if (hclk_check_on) begin
      hclk_samples++;
      if ($isunknown(ahb_hreadyout)) report($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp))     report($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(ahb_irq))       report($sformatf("ahb_irq is %b", ahb_irq));
      if (ahb_reset_held && !(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_irq === 1'b0)) begin
        report("HREADYOUT low, HRESP ERROR or ahb_irq high while ahb_hresetn is asserted");
      end
    end
  end

  // The host link holds the egress off through the first reset and the
  // idle phase, so an unreset valid cannot be cleared by a ready. Later it
  // takes records on a random pattern.
  bit egress_random;

  always @(posedge clk) begin
    if (egress_random) begin
      hl_wb_ready <= 1'($urandom_range(1, 0));
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n is asserted at a point inside the clk cycle and held for its
  // minimum length. Checking starts when that length has passed.
  task automatic clk_reset();
    #(0.31);
    rst_n = 1'b0;
    #(RST_MIN);
    clk_check_on   = 1'b1;
    clk_reset_held = 1'b1;
    @(posedge clk);
    #(0.2);
    rst_n          = 1'b1;
    clk_reset_held = 1'b0;
  endtask

  // ahb_hresetn is released on an hclk edge, and a read of ID is placed
  // in the first cycle after the release.
  task automatic ahb_reset_and_read(output logic resp, output logic [31:0] data);
    @(posedge hclk);
    ahb_hresetn <= 1'b0;
    repeat (AHB_RST_MIN - 1) @(posedge hclk);
    ahb_reset_held = 1'b1;
    @(posedge hclk);
    hclk_check_on  = 1'b1;
    ahb_reset_held = 1'b0;
    ahb_hresetn   <= 1'b1;
    ahb_read(12'h000, resp, data);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ahb_read(input logic [11:0] addr, output logic resp, output logic [31:0] data);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_haddr  <= addr;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    do begin
      @(posedge hclk);
    end while (ahb_hreadyout !== 1'b1);
    resp = ahb_hresp;
    data = ahb_hrdata;
    $display("four-state: %0.3f ns: read of %h ends with HRESP %b, HRDATA %h", $realtime, addr, resp, data);
    if ($isunknown(resp) || (resp === 1'b0 && $isunknown(data))) begin
      report($sformatf("read of %h ends with HRESP %b and HRDATA %h", addr, resp, data));
    end
  endtask

  task automatic send_message(logic [1:0] kind, logic [REGION_W-1:0] region,
                              logic [BASE_W-1:0] base, logic [SIZE_W-1:0] size,
                              logic [EPOCH_W-1:0] epoch, logic [TAG_W-1:0] tag);
    hl_dlg_valid  <= 1'b1;
    hl_dlg_type   <= kind;
    hl_dlg_region <= region;
    hl_dlg_base   <= base;
    hl_dlg_size   <= size;
    hl_dlg_epoch  <= epoch;
    hl_dlg_tag    <= tag;
    do begin
      @(posedge clk);
    end while (hl_dlg_ready !== 1'b1);
    hl_dlg_valid <= 1'b0;
  endtask

  // One notification a port and cycle into region 3, lines of each port's
  // own slice, then the matching completions
  task automatic fabric_burst(int cycles);
    for (int step = 0; step < cycles; step++) begin
      for (int port = 0; port < SLICES; port++) begin
        fab_ntf_addr[port*LINE_W +: LINE_W]       <= {30'h100, step[1:0], port[2:0], step[6:2]};
        fab_ntf_region[port*REGION_W +: REGION_W] <= 5'd3;
        fab_ntf_epoch[port*EPOCH_W +: EPOCH_W]    <= 8'd5;
        fab_cpl_region[port*REGION_W +: REGION_W] <= 5'd3;
        fab_cpl_epoch[port*EPOCH_W +: EPOCH_W]    <= 8'd5;
      end
      fab_ntf_valid <= '1;
      fab_cpl_valid <= (step >= 4) ? '1 : '0;
      @(posedge clk);
    end
    fab_ntf_valid <= '0;
    fab_cpl_valid <= '0;
  endtask

  task automatic wait_initialized();
    int waited;
    waited = 0;
    while (hl_dlg_ready !== 1'b1 && waited < INIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (hl_dlg_ready !== 1'b1) report($sformatf("hl_dlg_ready not high %0d cycles after rst_n", waited));
  endtask

  logic        resp;
  logic [31:0] data;

  // The RTL's assertions are off until the first reset has reached every
  // flop, since the start state is all they would see before it.
  initial begin
    $assertoff;
    errors         = 0;
    clk_check_on   = 1'b0;
    hclk_check_on  = 1'b0;
    rst_n          = 1'b1;
    ahb_hresetn    = 1'b1;
    fab_ntf_valid  = '0;
    fab_ntf_addr   = '0;
    fab_ntf_region = '0;
    fab_ntf_epoch  = '0;
    fab_cpl_valid  = '0;
    fab_cpl_region = '0;
    fab_cpl_epoch  = '0;
    hl_dlg_valid   = 1'b0;
    hl_dlg_type    = '0;
    hl_dlg_region  = '0;
    hl_dlg_base    = '0;
    hl_dlg_size    = '0;
    hl_dlg_epoch   = '0;
    hl_dlg_tag     = '0;
    hl_wb_ready    = 1'b0;
    egress_random  = 1'b0;
    ahb_hsel       = 1'b0;
    ahb_haddr      = '0;
    ahb_htrans     = '0;
    ahb_hwrite     = 1'b0;
    ahb_hwdata     = '0;

    // Both resets from the start state, with a first-cycle read
    fork
      clk_reset();
      ahb_reset_and_read(resp, data);
    join
    $asserton;
    wait_initialized();
    repeat (100) @(posedge clk);

    // First-cycle read after ahb_hresetn alone, the agent idle
    ahb_reset_and_read(resp, data);
    if (resp !== 1'b0 || data !== ID_VALUE) begin
      report($sformatf("first read after ahb_hresetn: HRESP %b, ID %h", resp, data));
    end

    // A little traffic: delegate, notify, complete, acknowledge
    @(posedge clk);
    egress_random = 1'b1;
    send_message(MSG_DELEGATE, 5'd3, 30'h100, 6'd16, 8'd5, '0);
    repeat (12) @(posedge clk);
    fabric_burst(24);
    send_message(MSG_ACK, '0, '0, '0, '0, 32'd0);
    repeat (50) @(posedge clk);

    // rst_n alone in mid-traffic, then both resets together in traffic
    fork
      fabric_burst(40);
      begin
        repeat (10) @(posedge clk);
        clk_reset();
      end
    join
    wait_initialized();
    send_message(MSG_DELEGATE, 5'd3, 30'h100, 6'd16, 8'd5, '0);
    fork
      fabric_burst(30);
      clk_reset();
      ahb_reset_and_read(resp, data);
    join
    wait_initialized();
    repeat (4) @(posedge hclk);
    ahb_read(12'h010, resp, data);
    repeat (50) @(posedge clk);

    if (clk_samples < 500 || hclk_samples < 100) begin
      report($sformatf("only %0d clk and %0d hclk samples", clk_samples, hclk_samples));
    end
    if (errors == 0) begin
      $display("four-state: PASS, %0d clk and %0d hclk edges sampled", clk_samples, hclk_samples);
    end
    else begin
      $error("four-state: FAIL, %0d unknown or wrong outputs", errors);
    end
    $finish;
  end

  // A hung run ends as a failure
  initial begin
    #(20000);
    $error("four-state: FAIL, time-out");
    $finish;
  end

endmodule
