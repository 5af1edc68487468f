// ============================================================================
// rca_region_table.sv
// Region table, message rules and broadcast source
// ============================================================================

module rca_region_table
  import rca_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // registered delegation message
  input  logic                msg_valid,
  input  logic [1:0]          msg_type,
  input  logic [REGION_W-1:0] msg_region,
  input  logic [BASE_W-1:0]   msg_base,
  input  logic [SIZE_W-1:0]   msg_size,
  input  logic [EPOCH_W-1:0]  msg_epoch,

  // close queue push
  output logic                queue_push,
  output logic [REGION_W-1:0] queue_region,

  // close engine port
  input  logic [REGION_W-1:0] close_region,
  input  logic                close_start,
  input  logic                close_free,
  input  logic                closed_req,
  output logic [EPOCH_W-1:0]  close_epoch,

  // region-table window
  input  logic [REGION_W-1:0] view_index,
  output logic [1:0]          view_state,
  output logic                view_closing,
  output logic [EPOCH_W-1:0]  view_open_epoch,
  output logic [EPOCH_W-1:0]  view_closing_epoch,
  output logic [BASE_W-1:0]   view_base,
  output logic [SIZE_W-1:0]   view_size,

  // message error
  output logic                err_valid,
  output logic [REGION_W-1:0] err_region,
  output logic [EPOCH_W-1:0]  err_epoch,

  // broadcast source
  output logic                bc_load,
  output logic [REGION_W-1:0] bc_region,
  output logic                bc_live,
  output logic [BASE_W-1:0]   bc_base,
  output logic [SIZE_W-1:0]   bc_size,
  output logic [EPOCH_W-1:0]  bc_open_epoch,
  output logic                bc_closing,
  output logic [EPOCH_W-1:0]  bc_closing_epoch
);

  // A LIVE region with a closing epoch is held as its own state, so one
  // epoch field serves both epochs: the open epoch of LIVE and CLOSING, and
  // the closing epoch of REVOKING. The closing epoch of CLOSING is one less.
  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] LIVE     = 2'd1;
  localparam logic [1:0] REVOKING = 2'd2;
  localparam logic [1:0] CLOSING  = 2'd3;

  localparam int SIZE_MIN = 16;
  localparam int SIZE_MAX = 36;

  logic [1:0]         state     [REGIONS];
  logic [EPOCH_W-1:0] epoch     [REGIONS];
  logic [BASE_W-1:0]  base      [REGIONS];
  logic [SIZE_W-1:0]  size      [REGIONS];
  logic [REGIONS-1:0] delegated;

  logic [1:0]         msg_state;
  logic [EPOCH_W-1:0] msg_epoch_now;
  logic [BASE_W-1:0]  align_mask;
  logic               size_ok;
  logic               is_delegate;
  logic               is_close;
  logic               is_revoke;
  logic               delegate_ok;
  logic               close_ok;
  logic               revoke_ok;
  logic               msg_error;
  logic               table_message;
  logic               state_clk;
  logic               error_clk;

  logic [1:0]         engine_state;
  logic [EPOCH_W-1:0] engine_epoch;
  logic [1:0]         engine_freed;

  logic [1:0]         window_state;
  logic [EPOCH_W-1:0] window_epoch;

  // Decoded views of an entry
  function automatic logic has_open(input logic [1:0] s);
    return (s == LIVE) || (s == CLOSING);
  endfunction

  function automatic logic has_closing(input logic [1:0] s);
    return (s == REVOKING) || (s == CLOSING);
  endfunction

  function automatic logic [EPOCH_W-1:0] open_of(input logic [1:0] s, input logic [EPOCH_W-1:0] e);
    return has_open(s) ? e : '0;
  endfunction

  function automatic logic [EPOCH_W-1:0] closing_of(input logic [1:0] s, input logic [EPOCH_W-1:0] e);
    logic [EPOCH_W-1:0] result;
    result = '0;
    if (s == CLOSING) begin
      result = e - 1'b1;
    end
    else if (s == REVOKING) begin
      result = e;
    end
    return result;
  endfunction

  // Message checks
  assign msg_state     = state[msg_region];
  assign msg_epoch_now = epoch[msg_region];

  always_comb begin
    for (int b = 0; b < BASE_W; b++) begin
      align_mask[b] = (b + SIZE_MIN) < int'(msg_size);
    end
  end

  assign size_ok     = (msg_size >= SIZE_W'(SIZE_MIN)) && (msg_size <= SIZE_W'(SIZE_MAX));
  assign is_delegate = msg_valid && (msg_type == MSG_DELEGATE);
  assign is_close    = msg_valid && (msg_type == MSG_CLOSE);
  assign is_revoke   = msg_valid && (msg_type == MSG_REVOKE);
  assign delegate_ok = is_delegate && (msg_state == FREE) && size_ok && ((msg_base & align_mask) == '0);
  assign close_ok    = is_close && (msg_state == LIVE);
  assign revoke_ok   = is_revoke && (msg_state == LIVE);
  assign msg_error   = (is_delegate && !delegate_ok) || (is_close && !close_ok) || (is_revoke && !revoke_ok);

  assign queue_push   = close_ok || revoke_ok;
  assign queue_region = msg_region;

  // Close engine port
  assign engine_state = state[close_region];
  assign engine_epoch = epoch[close_region];
  assign engine_freed = (engine_state == CLOSING) ? LIVE : FREE;
  assign close_epoch  = closing_of(engine_state, engine_epoch);

  // Table update
  // The table's gates see the message register and the close engine's CLOSED
  // request alone, and leave the message checks and the sequence stage's
  // grant to the load conditions, since the checks read the entry through a
  // 32-way select.
  assign table_message = msg_valid && (msg_type != MSG_ACK);

  rca_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (!rst_n | table_message | closed_req),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REGIONS; r++) begin
        state[r] <= FREE;
      end
      delegated <= '0;
    end
    else begin
      for (int r = 0; r < REGIONS; r++) begin
        if (delegate_ok && (msg_region == REGION_W'(r))) begin
          state[r]     <= LIVE;
          delegated[r] <= 1'b1;
        end
        else if (close_ok && (msg_region == REGION_W'(r))) begin
          state[r] <= CLOSING;
        end
        else if (revoke_ok && (msg_region == REGION_W'(r))) begin
          state[r] <= REVOKING;
        end
        else if (close_free && (close_region == REGION_W'(r))) begin
          state[r] <= engine_freed;
        end
      end
    end
  end

  // Entry fields, one clock gate a region
  for (genvar r = 0; r < REGIONS; r++) begin : g_entry
    logic               entry_clk;
    logic [EPOCH_W-1:0] entry_epoch;
    logic [BASE_W-1:0]  entry_base;
    logic [SIZE_W-1:0]  entry_size;

    rca_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (table_message & (msg_region == REGION_W'(r)))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (delegate_ok && (msg_region == REGION_W'(r))) begin
        entry_epoch <= msg_epoch;
        entry_base  <= msg_base;
        entry_size  <= msg_size;
      end
      else if (close_ok && (msg_region == REGION_W'(r))) begin
        entry_epoch <= msg_epoch_now + 1'b1;
      end
    end

    assign epoch[r] = entry_epoch;
    assign base[r]  = entry_base;
    assign size[r]  = entry_size;
  end

  // Message error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end
    else begin
      err_valid <= msg_error;
    end
  end

  rca_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (!rst_n | table_message),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (msg_error) begin
      err_region <= msg_region;
      err_epoch  <= msg_epoch;
    end
  end

  // Broadcast source
  // A DELEGATE is sent when it is taken, a close's new state when the close
  // starts and its freed state when its CLOSED is stamped. The close engine
  // holds off while a DELEGATE sits in the message register, so the three
  // never meet in one cycle.
  always_comb begin
    bc_load          = delegate_ok || close_start || close_free;
    bc_region        = close_region;
    bc_live          = 1'b0;
    bc_base          = base[close_region];
    bc_size          = size[close_region];
    bc_open_epoch    = '0;
    bc_closing       = 1'b0;
    bc_closing_epoch = '0;
    if (delegate_ok) begin
      bc_region     = msg_region;
      bc_live       = 1'b1;
      bc_base       = msg_base;
      bc_size       = msg_size;
      bc_open_epoch = msg_epoch;
    end
    else if (close_start) begin
      bc_live          = has_open(engine_state);
      bc_open_epoch    = open_of(engine_state, engine_epoch);
      bc_closing       = has_closing(engine_state);
      bc_closing_epoch = close_epoch;
    end
    else if (close_free) begin
      bc_live       = has_open(engine_freed);
      bc_open_epoch = open_of(engine_freed, engine_epoch);
    end
  end

  // Region-table window, registered
  assign window_state = state[view_index];
  assign window_epoch = epoch[view_index];

  always_ff @(posedge clk) begin
    view_state         <= (window_state == CLOSING) ? LIVE : window_state;
    view_closing       <= has_closing(window_state);
    view_open_epoch    <= open_of(window_state, window_epoch);
    view_closing_epoch <= closing_of(window_state, window_epoch);
    view_base          <= delegated[view_index] ? base[view_index] : '0;
    view_size          <= delegated[view_index] ? size[view_index] : '0;
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(delegate_ok && (close_start || close_free)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(close_start && close_free));

endmodule
