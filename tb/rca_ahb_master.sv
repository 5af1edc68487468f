// ============================================================================
// rca_ahb_master.sv
// AHB-Lite bus master for the register port
// ============================================================================

module rca_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam int         MAX_ITEMS   = 16;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NSEQ = 2'b10;

  // ---------------------------------------------------------------------------
  // Bus ready
  // ---------------------------------------------------------------------------
  // With ready_from_bench low, HREADY is the agent's own HREADYOUT, as on a
  // bus with one slave. Otherwise the bench forms HREADY as a bus would, from
  // the slave that owns the data phase, which can be another slave.
  bit   ready_from_bench;
  logic data_agent;
  logic data_other;
  logic other_ready;
  int   other_left;

  assign hready = !ready_from_bench ? hreadyout :
                  data_agent        ? hreadyout :
                  data_other        ? other_ready : 1'b1;

  // ---------------------------------------------------------------------------
  // Transfer list
  // ---------------------------------------------------------------------------
  bit          item_write [MAX_ITEMS];
  bit          item_other [MAX_ITEMS];
  int          item_other_waits [MAX_ITEMS];
  logic [11:0] item_addr [MAX_ITEMS];
  logic [31:0] item_wdata [MAX_ITEMS];
  logic [2:0]  item_size [MAX_ITEMS];
  logic [31:0] item_rdata [MAX_ITEMS];
  logic        item_resp [MAX_ITEMS];
  int          item_waits [MAX_ITEMS];
  bit          item_error_wait [MAX_ITEMS];
  bit          item_done [MAX_ITEMS];
  bit          aborted;
  bit          busy;
  int          timeout_cycles = 200;

  initial begin
    hsel        = 0;
    haddr       = 0;
    htrans      = HTRANS_IDLE;
    hwrite      = 0;
    hsize       = 3'd2;
    hwdata      = 0;
    data_agent  = 0;
    data_other  = 0;
    other_ready = 1;
    busy        = 0;
  end

  function automatic void set_item(int index, bit write, logic [11:0] addr, logic [31:0] wdata);
    item_write[index]       = write;
    item_other[index]       = 0;
    item_other_waits[index] = 0;
    item_addr[index]        = addr;
    item_wdata[index]       = wdata;
    item_size[index]        = 3'd2;
  endfunction

  function automatic void set_other(int index, int waits);
    item_write[index]       = 0;
    item_other[index]       = 1;
    item_other_waits[index] = waits;
    item_addr[index]        = 12'h000;
    item_wdata[index]       = 0;
    item_size[index]        = 3'd2;
  endfunction

  task automatic present(int index);
    hsel   <= !item_other[index];
    haddr  <= item_addr[index];
    htrans <= HTRANS_NSEQ;
    hwrite <= item_write[index];
    hsize  <= item_size[index];
  endtask

  task automatic go_idle();
    hsel   <= 0;
    htrans <= HTRANS_IDLE;
    hwrite <= 0;
  endtask

  // ---------------------------------------------------------------------------
  // Pipelined run of items 0 to count - 1
  // ---------------------------------------------------------------------------
  // With at_edge set the caller is already just past an hclk edge, and the
  // first address phase is sampled at the next one.
  task automatic run(input int count, input bit at_edge);
    int issue;
    int data;
    int cycles;
    bit presented;

    busy    = 1;
    aborted = 0;
    for (int i = 0; i < count; i++) begin
      item_done[i]       = 0;
      item_waits[i]      = 0;
      item_error_wait[i] = 0;
      item_resp[i]       = 0;
      item_rdata[i]      = 0;
    end
    if (!at_edge) begin
      @(posedge hclk);
    end

    issue     = 0;
    data      = -1;
    cycles    = 0;
    present(0);
    presented = 1;

    forever begin
      @(posedge hclk);
      cycles++;

      // a bus reset ends every transfer under way
      if (!hresetn || cycles > timeout_cycles) begin
        aborted = 1;
        go_idle();
        data_agent  <= 0;
        data_other  <= 0;
        other_ready <= 1;
        break;
      end

      if (hready) begin
        // end of the current data phase
        if (data >= 0) begin
          item_resp[data]  = item_other[data] ? 1'b0 : hresp;
          item_rdata[data] = item_other[data] ? 32'd0 : hrdata;
          item_done[data]  = 1;
        end

        // the address phase of this cycle moves to its data phase
        data = presented ? issue : -1;
        if (presented) begin
          issue++;
        end
        data_agent <= data >= 0 && !item_other[data];
        data_other <= data >= 0 && item_other[data];
        if (data >= 0 && item_other[data]) begin
          other_left   = item_other_waits[data];
          other_ready <= item_other_waits[data] == 0;
        end
        if (data >= 0 && item_write[data]) begin
          hwdata <= item_wdata[data];
        end

        if (issue < count) begin
          present(issue);
          presented = 1;
        end
        else begin
          go_idle();
          presented = 0;
        end
        if (data < 0) begin
          break;
        end
      end
      else if (data >= 0) begin
        item_waits[data]++;
        if (hresp && !item_other[data]) begin
          item_error_wait[data] = 1;
        end
        if (item_other[data]) begin
          other_left--;
          other_ready <= other_left <= 0;
        end
      end
    end

    data_agent <= 0;
    data_other <= 0;
    busy = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Single transfers
  // ---------------------------------------------------------------------------
  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output logic resp);
    set_item(0, 1, addr, wdata);
    run(1, 0);
    resp = aborted ? 1'b1 : item_resp[0];
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output logic resp);
    set_item(0, 0, addr, 0);
    run(1, 0);
    rdata = item_rdata[0];
    resp  = aborted ? 1'b1 : item_resp[0];
  endtask

endmodule
