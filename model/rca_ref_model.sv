// ============================================================================
// rca_ref_model.sv
// Transaction-level reference model of the agent
// ============================================================================

package rca_ref_model_pkg;

  import rca_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] REG_DRAIN      = 12'h01C;
  localparam logic [11:0] REG_ERR_FIRST  = 12'h020;
  localparam logic [11:0] REG_ERR_COUNT  = 12'h024;
  localparam logic [11:0] REG_ERR_CLEAR  = 12'h028;
  localparam logic [11:0] REG_EV_NTF     = 12'h030;
  localparam logic [11:0] REG_EV_WB      = 12'h034;
  localparam logic [11:0] REG_EV_EVICT   = 12'h038;
  localparam logic [11:0] REG_EV_CLOSED  = 12'h03C;
  localparam logic [11:0] REG_RT_INDEX   = 12'h040;
  localparam logic [11:0] REG_RT_STATE   = 12'h044;
  localparam logic [11:0] REG_RT_BASE    = 12'h048;
  localparam logic [11:0] REG_RT_SIZE    = 12'h04C;
  localparam logic [11:0] REG_SEQ_NEXT   = 12'h050;
  localparam logic [11:0] REG_SEQ_ACKED  = 12'h054;

  localparam logic [31:0] ID_VALUE       = 32'h5243_4101;
  localparam logic [31:0] CONFIG_VALUE   = {18'd0, 6'(REGIONS), 4'(BANKS), 4'(SLICES)};
  localparam logic [31:0] ACKED_RESET    = 32'hFFFF_FFFF;

  localparam int IRQ_CLOSED = 0;
  localparam int IRQ_DRAIN  = 1;
  localparam int IRQ_ERROR  = 2;

  localparam logic [3:0] SOURCE_TOP = 4'd8;

  // ---------------------------------------------------------------------------
  // Region states and close phases
  // ---------------------------------------------------------------------------
  localparam int ST_FREE     = 0;
  localparam int ST_LIVE     = 1;
  localparam int ST_REVOKING = 2;

  localparam int PH_NONE    = 0;
  localparam int PH_QUEUED  = 1;
  localparam int PH_DRAIN   = 2;
  localparam int PH_DRAINED = 3;

  // ---------------------------------------------------------------------------
  // Timing allowances in clk cycles
  // ---------------------------------------------------------------------------
  // The bench sees the agent only at its ports, so every internal event is
  // placed within a window. A prediction that depends on where in its window
  // an event fell is reported as ambiguous instead of guessed.
  localparam int DELEGATE_SETTLE = 9;
  localparam int WALK_START_MAX  = 64;
  localparam int COUNT_SLACK     = 4;
  localparam int ERROR_SETTLE    = 40;
  localparam int ERROR_TIE       = 8;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
    logic [LINE_W-1:0]   line;
  } line_key_t;

  typedef struct {
    int     notified;
    int     reported;
    longint last_notified;
    longint last_reported;
  } line_stat_t;

  typedef struct {
    logic                valid;
    logic [BLOCK_W-1:0]  block;
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
    logic [LINES-1:0]    mask;
    int                  age;
  } way_t;

  typedef struct packed {
    logic                kind;
    logic [BLOCK_W-1:0]  block;
    logic [LINES-1:0]    mask;
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
    logic [TAG_W-1:0]    tag;
  } record_t;

  typedef struct {
    logic [3:0]          code;
    logic [3:0]          source;
    logic [REGION_W-1:0] region;
    logic [EPOCH_W-1:0]  epoch;
    longint              at;
  } error_t;

  typedef struct {
    int                  state;
    bit                  closing;
    logic [EPOCH_W-1:0]  open_epoch;
    logic [EPOCH_W-1:0]  closing_epoch;
    logic [BASE_W-1:0]   base;
    logic [SIZE_W-1:0]   size;
    int                  phase;
    bit                  revoke;
    bit                  walk_begun;
    longint              delegated_at;
    longint              drained_at;
  } region_t;

  typedef struct {
    bit                  exact;
    bit                  has_tag;
    logic [TAG_W-1:0]    max_tag;
    int                  records;
    int                  pending_lines;
    int                  lines_recorded;
  } epoch_info_t;

  typedef struct {
    logic [3:0] code;
    bit         ambiguous;
  } check_t;

  // ---------------------------------------------------------------------------
  // Serial-number compare of tags
  // ---------------------------------------------------------------------------
  function automatic bit tag_after(logic [TAG_W-1:0] a, logic [TAG_W-1:0] b);
    logic [TAG_W-1:0] diff;
    diff = a - b;
    return (diff != 0) && (diff < 32'h8000_0000);
  endfunction

  function automatic bit line_inside(logic [LINE_W-1:0] line, logic [BASE_W-1:0] base,
                                     logic [SIZE_W-1:0] size);
    logic [LINE_W-1:0] base_line;
    int                shift;
    base_line = {base, 10'd0};
    shift     = int'(size) - 6;
    return (line >> shift) == (base_line >> shift);
  endfunction

  function automatic bit delegate_malformed(logic [BASE_W-1:0] base, logic [SIZE_W-1:0] size);
    logic [BASE_W-1:0] low_mask;
    if (size < 16 || size > 36) begin
      return 1'b1;
    end
    low_mask = (30'd1 << (int'(size) - 16)) - 30'd1;
    return (base & low_mask) != 0;
  endfunction

  // ===========================================================================
  // Model
  // ===========================================================================
  class rca_ref_model;

    longint              now;
    bit                  spaced;

    // region table and close queue
    region_t             regions [REGIONS];
    int                  close_queue [$];
    logic [REGION_W-1:0] last_close_region;
    bit                  any_close_started;

    // in-flight counters of every slice
    int                  count [SLICES][REGIONS][2];
    longint              nonzero_since [SLICES][REGIONS][2];
    int                  total_count [REGIONS][2];
    longint              all_zero_since [REGIONS][2];

    // recorded lines and live epochs
    line_stat_t          lines [line_key_t];
    epoch_info_t         epochs [logic [12:0]];

    // mirror of the dirty tables
    way_t                ways [SLICES][BANKS][SETS][WAYS];
    bit                  set_unknown [SLICES][BANKS][SETS];
    record_t             evict_queue [SLICES][$];

    // sequence tags
    logic [TAG_W-1:0]    next_tag;
    logic [TAG_W-1:0]    acked;

    // registers and events
    logic                ctrl;
    logic [2:0]          irq_enable;
    logic [REGION_W-1:0] rt_index;
    bit                  irq_set [3];
    bit                  irq_maybe [3];
    error_t              errors [$];
    longint              last_error_at;
    logic [31:0]         ev_ntf;
    logic [31:0]         ev_wb;
    logic [31:0]         ev_closed;
    logic [31:0]         evict_min;
    logic [31:0]         evict_max;
    bit                  ctrl_unknown;
    bit                  irq_enable_unknown;
    bit                  rt_index_unknown;

    function new();
      reset_clk();
    endfunction

    // -------------------------------------------------------------------------
    // Reset of the clk side
    // -------------------------------------------------------------------------
    function void reset_clk();
      foreach (regions[r]) begin
        regions[r] = '{state: ST_FREE, closing: 0, open_epoch: 0, closing_epoch: 0, base: 0,
                       size: 0, phase: PH_NONE, revoke: 0, walk_begun: 0,
                       delegated_at: -1000, drained_at: -1000};
      end
      close_queue.delete();
      last_close_region = 0;
      any_close_started = 0;

      foreach (count[s, r, p]) begin
        count[s][r][p]         = 0;
        nonzero_since[s][r][p] = -1;
      end
      foreach (total_count[r, p]) begin
        total_count[r][p]    = 0;
        all_zero_since[r][p] = now;
      end

      lines.delete();
      epochs.delete();
      foreach (ways[s, b, i, w]) begin
        ways[s][b][i][w] = '{valid: 0, block: 0, region: 0, epoch: 0, mask: 0, age: 0};
      end
      foreach (set_unknown[s, b, i]) begin
        set_unknown[s][b][i] = 0;
      end
      foreach (evict_queue[s]) begin
        evict_queue[s].delete();
      end

      next_tag = 0;
      acked    = ACKED_RESET;

      ctrl       = 0;
      irq_enable = 0;
      rt_index   = 0;
      foreach (irq_set[i]) begin
        irq_set[i]   = 0;
        irq_maybe[i] = 0;
      end
      errors.delete();
      last_error_at = -1000;
      ev_ntf             = 0;
      ev_wb              = 0;
      ev_closed          = 0;
      evict_min          = 0;
      evict_max          = 0;
      ctrl_unknown       = 0;
      irq_enable_unknown = 0;
      rt_index_unknown   = 0;
    endfunction

    function automatic logic [12:0] epoch_key(logic [REGION_W-1:0] region,
                                             logic [EPOCH_W-1:0] epoch);
      return {region, epoch};
    endfunction

    function void open_epoch_info(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      epochs[epoch_key(region, epoch)] = '{exact: 1, has_tag: 0, max_tag: 0, records: 0,
                                           pending_lines: 0, lines_recorded: 0};
    endfunction

    // -------------------------------------------------------------------------
    // Error log
    // -------------------------------------------------------------------------
    function void log_error(logic [3:0] code, logic [3:0] source, logic [REGION_W-1:0] region,
                            logic [EPOCH_W-1:0] epoch);
      errors.push_back('{code: code, source: source, region: region, epoch: epoch, at: now});
      last_error_at      = now;
      irq_set[IRQ_ERROR] = 1;
    endfunction

    // -------------------------------------------------------------------------
    // In-flight counters
    // -------------------------------------------------------------------------
    function void count_step(int slice, logic [REGION_W-1:0] region, logic parity, int step);
      if (count[slice][region][parity] == 0 && step > 0) begin
        nonzero_since[slice][region][parity] = now;
      end
      count[slice][region][parity] += step;
      if (total_count[region][parity] == 0 && step > 0) begin
        all_zero_since[region][parity] = -1;
      end
      total_count[region][parity] += step;
      if (total_count[region][parity] == 0) begin
        all_zero_since[region][parity] = now;
      end
    endfunction

    function int outstanding(int slice, logic [REGION_W-1:0] region, logic parity);
      return count[slice][region][parity];
    endfunction

    function int slice_max_count(int slice);
      int most;
      most = 0;
      for (int r = 0; r < REGIONS; r++) begin
        if (count[slice][r][0] > most) most = count[slice][r][0];
        if (count[slice][r][1] > most) most = count[slice][r][1];
      end
      return most;
    endfunction

    // -------------------------------------------------------------------------
    // Walk state of a closing epoch
    // -------------------------------------------------------------------------
    function void update_walk(logic [REGION_W-1:0] region);
      logic parity;
      longint zero_from;
      if (regions[region].phase != PH_DRAINED || regions[region].walk_begun) begin
        return;
      end
      parity = regions[region].closing_epoch[0];
      if (total_count[region][parity] != 0) begin
        return;
      end
      zero_from = all_zero_since[region][parity];
      if (zero_from < regions[region].drained_at) begin
        zero_from = regions[region].drained_at;
      end
      if (now - zero_from >= WALK_START_MAX) begin
        regions[region].walk_begun = 1;
      end
    endfunction

    // A close can end only after its records are stamped and acknowledged,
    // and the bench acknowledges only tags that it has seen, so a closing
    // epoch with unseen lines cannot have been closed yet.
    function bit close_blocked(logic [REGION_W-1:0] region);
      logic [12:0] key;
      key = epoch_key(region, regions[region].closing_epoch);
      if (!epochs.exists(key)) begin
        return 0;
      end
      return epochs[key].pending_lines > 0;
    endfunction

    // -------------------------------------------------------------------------
    // Notification
    // -------------------------------------------------------------------------
    function check_t notify(int port, logic [LINE_W-1:0] line, logic [REGION_W-1:0] region,
                            logic [EPOCH_W-1:0] epoch);
      check_t  result;
      region_t entry;
      result.code      = ERR_NONE;
      result.ambiguous = 0;
      ev_ntf++;
      count_step(port, region, epoch[0], 1);
      update_walk(region);
      entry = regions[region];

      // checks in the specification's order
      if (entry.state == ST_FREE) begin
        result.code = ERR_NOT_DELEGATED;
      end
      else if (!line_inside(line, entry.base, entry.size)) begin
        result.code = ERR_RANGE;
      end
      else if (int'(line[SLICE_LSB +: 3]) != port) begin
        result.code = ERR_SLICE;
      end
      else begin
        result = epoch_check(region, epoch);
      end

      // a notification within the DELEGATE's reach window
      if (now - entry.delegated_at <= DELEGATE_SETTLE) begin
        result.ambiguous = 1;
      end

      if (result.code != ERR_NONE && !result.ambiguous) begin
        log_error(result.code, 4'(port), region, epoch);
      end
      if (result.code == ERR_NONE && !result.ambiguous) begin
        record_line(port, line, region, epoch);
      end
      return result;
    endfunction

    function check_t epoch_check(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      check_t  result;
      region_t entry;
      bit      is_open;
      bit      is_closing;
      entry            = regions[region];
      result.code      = ERR_NONE;
      result.ambiguous = 0;
      is_open          = entry.state == ST_LIVE && epoch == entry.open_epoch;
      is_closing       = entry.closing && epoch == entry.closing_epoch;

      case (entry.phase)
        PH_NONE: begin
          if (!is_open) result.code = ERR_EPOCH;
        end
        PH_QUEUED: begin
          // the slices hold the old state until this close starts
          if (is_open) begin
            if (close_started_maybe(region)) result.ambiguous = 1;
            else result.code = ERR_EPOCH;
          end
          else if (!is_closing) begin
            result.code = ERR_EPOCH;
          end
        end
        PH_DRAIN: begin
          if (!is_open && !is_closing) result.code = ERR_EPOCH;
        end
        default: begin
          if (is_closing) begin
            if (!entry.walk_begun) result.ambiguous = 1;
            else if (close_blocked(region)) result.code = ERR_LATE;
            else result.ambiguous = 1;
          end
          else if (!is_open) begin
            result.code = ERR_EPOCH;
          end
        end
      endcase
      return result;
    endfunction

    // A queued close cannot have started while an earlier one still waits
    // for its DRAIN write.
    function bit close_started_maybe(logic [REGION_W-1:0] region);
      foreach (close_queue[i]) begin
        if (close_queue[i] == int'(region)) return 1;
        if (regions[close_queue[i]].phase != PH_DRAINED) return 0;
      end
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Recording into the mirror
    // -------------------------------------------------------------------------
    function void record_line(int slice, logic [LINE_W-1:0] line, logic [REGION_W-1:0] region,
                              logic [EPOCH_W-1:0] epoch);
      line_key_t          key;
      logic [12:0]        ekey;
      logic [BLOCK_W-1:0] block;
      int                 bank;
      int                 set;
      int                 hit;
      int                 free;
      int                 victim;

      // line accounting
      key  = '{region: region, epoch: epoch, line: line};
      ekey = epoch_key(region, epoch);
      if (!epochs.exists(ekey)) begin
        open_epoch_info(region, epoch);
      end
      if (!lines.exists(key)) begin
        lines[key] = '{notified: 0, reported: 0, last_notified: -1, last_reported: -1};
        epochs[ekey].lines_recorded++;
      end
      if (lines[key].notified == 0 || lines[key].last_reported > lines[key].last_notified) begin
        epochs[ekey].pending_lines++;
      end
      lines[key].notified++;
      lines[key].last_notified = now;

      // set lookup
      block = line[LINE_W-1:5];
      bank  = int'(line[BANK_LSB +: BANK_BITS]);
      set   = int'(line[SET_LSB +: SET_BITS]);
      if (set_unknown[slice][bank][set]) begin
        epochs[ekey].exact = 0;
        return;
      end
      hit  = -1;
      free = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[slice][bank][set][w].valid && ways[slice][bank][set][w].block == block &&
            ways[slice][bank][set][w].region == region &&
            ways[slice][bank][set][w].epoch == epoch) begin
          hit = w;
        end
        if (!ways[slice][bank][set][w].valid && free < 0) begin
          free = w;
        end
      end

      if (hit >= 0) begin
        ways[slice][bank][set][hit].mask[line[4:0]] = 1'b1;
        touch(slice, bank, set, hit, 0);
        return;
      end

      // full set: the oldest way leaves as an early eviction
      if (free < 0) begin
        if (!spaced) begin
          for (int w = 0; w < WAYS; w++) begin
            mark_inexact(ways[slice][bank][set][w].region, ways[slice][bank][set][w].epoch);
            ways[slice][bank][set][w].valid = 0;
          end
          epochs[ekey].exact           = 0;
          set_unknown[slice][bank][set] = 1;
          return;
        end
        victim = -1;
        for (int w = WAYS - 1; w >= 0; w--) begin
          if (ways[slice][bank][set][w].age == 3) victim = w;
        end
        if (victim < 0) begin
          victim = 0;
          $display("MODEL: set %0d of slice %0d bank %0d is full with no way of age 3",
                   set, slice, bank);
        end
        evict_queue[slice].push_back('{kind: REC_WRITEBACK,
                                       block: ways[slice][bank][set][victim].block,
                                       mask: ways[slice][bank][set][victim].mask,
                                       region: ways[slice][bank][set][victim].region,
                                       epoch: ways[slice][bank][set][victim].epoch,
                                       tag: 0});
        ways[slice][bank][set][victim].valid = 0;
        free = victim;
      end

      ways[slice][bank][set][free] = '{valid: 1, block: block, region: region, epoch: epoch,
                                       mask: 0, age: WAYS};
      ways[slice][bank][set][free].mask[line[4:0]] = 1'b1;
      touch(slice, bank, set, free, 1);
    endfunction

    // A hit or an allocation makes way w the newest. Every other valid way
    // younger than w's old age ages by one, saturating at 3, and an
    // allocated way counts as age 3 before the update.
    function void touch(int slice, int bank, int set, int way, bit allocated);
      int old_age;
      old_age = allocated ? 3 : ways[slice][bank][set][way].age;
      for (int w = 0; w < WAYS; w++) begin
        if (w != way && ways[slice][bank][set][w].valid &&
            ways[slice][bank][set][w].age < old_age && ways[slice][bank][set][w].age < 3) begin
          ways[slice][bank][set][w].age++;
        end
      end
      ways[slice][bank][set][way].age = 0;
    endfunction

    function void mark_inexact(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      logic [12:0] ekey;
      ekey = epoch_key(region, epoch);
      if (epochs.exists(ekey)) begin
        epochs[ekey].exact = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Completion
    // -------------------------------------------------------------------------
    // Returns 0 when the completion found its counter at zero.
    function bit complete(int port, logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      if (count[port][region][epoch[0]] == 0) begin
        log_error(ERR_CPL_ZERO, 4'(port), region, epoch);
        return 0;
      end
      count_step(port, region, epoch[0], -1);
      update_walk(region);
      return 1;
    endfunction

    // -------------------------------------------------------------------------
    // Delegation messages
    // -------------------------------------------------------------------------
    function void message(logic [1:0] kind, logic [REGION_W-1:0] region, logic [BASE_W-1:0] base,
                          logic [SIZE_W-1:0] size, logic [EPOCH_W-1:0] epoch,
                          logic [TAG_W-1:0] tag);
      region_t entry;
      bit      misfit;
      entry  = regions[region];
      misfit = 0;
      case (kind)
        MSG_DELEGATE: begin
          if (delegate_malformed(base, size) || entry.state != ST_FREE) begin
            misfit = 1;
          end
          else begin
            regions[region] = '{state: ST_LIVE, closing: 0, open_epoch: epoch, closing_epoch: 0,
                                base: base, size: size, phase: PH_NONE, revoke: 0,
                                walk_begun: 0, delegated_at: now, drained_at: -1000};
            open_epoch_info(region, epoch);
          end
        end
        MSG_CLOSE, MSG_REVOKE: begin
          if (entry.state != ST_LIVE || entry.closing) begin
            misfit = 1;
          end
          else begin
            regions[region].closing       = 1;
            regions[region].closing_epoch = entry.open_epoch;
            regions[region].phase         = PH_QUEUED;
            regions[region].walk_begun    = 0;
            if (kind == MSG_CLOSE) begin
              regions[region].open_epoch = entry.open_epoch + 8'd1;
              open_epoch_info(region, entry.open_epoch + 8'd1);
            end
            else begin
              regions[region].state      = ST_REVOKING;
              regions[region].open_epoch = 0;
              regions[region].revoke     = 1;
            end
            close_queue.push_back(int'(region));
            irq_maybe[IRQ_DRAIN] = 1;
          end
        end
        default: begin
          if (tag_after(tag, acked)) begin
            if (tag_after(tag, next_tag - 1)) begin
              misfit = 1;
            end
            else begin
              acked = tag;
            end
          end
        end
      endcase
      if (misfit) begin
        log_error(ERR_MSG_STATE, SOURCE_TOP, region, epoch);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Egress records
    // -------------------------------------------------------------------------
    function string stamp(logic [TAG_W-1:0] tag);
      logic [TAG_W-1:0] expected;
      expected = next_tag;
      next_tag = next_tag + 1;
      if (tag != expected) begin
        return $sformatf("tag %0d where %0d was next", tag, expected);
      end
      if (tag - acked > 32'h7FFF_FFFE) begin
        return $sformatf("tag %0d stamped with SEQ_ACKED %0d", tag, acked);
      end
      return "";
    endfunction

    function string writeback(logic [BLOCK_W-1:0] block, logic [LINES-1:0] mask,
                              logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch,
                              logic [TAG_W-1:0] tag);
      logic [12:0] ekey;
      region_t     entry;
      int          slice;
      int          bank;
      int          set;
      int          found;
      bit          walk_record;
      record_t     head;
      line_key_t   key;

      ekey  = epoch_key(region, epoch);
      entry = regions[region];
      slice = int'(block[2:0]);
      bank  = int'(block[3 +: BANK_BITS]);
      set   = int'(block[3 + BANK_BITS +: SET_BITS]);
      ev_wb++;

      if (!epochs.exists(ekey) ||
          !((entry.state == ST_LIVE && epoch == entry.open_epoch) ||
            (entry.closing && epoch == entry.closing_epoch))) begin
        return $sformatf("WRITEBACK of block %h for region %0d epoch %0d, which is not live",
                         block, region, epoch);
      end
      if (mask == 0) begin
        return $sformatf("WRITEBACK of block %h with an empty mask", block);
      end
      if (!line_inside({block, 5'd0}, entry.base, entry.size)) begin
        return $sformatf("WRITEBACK of block %h outside region %0d", block, region);
      end

      // lines
      for (int n = 0; n < LINES; n++) begin
        if (mask[n]) begin
          key = '{region: region, epoch: epoch, line: {block, 5'(n)}};
          if (!lines.exists(key) || lines[key].reported >= lines[key].notified) begin
            return $sformatf("WRITEBACK of block %h reports line %0d, region %0d epoch %0d, %s",
                             block, n, region, epoch,
                             lines.exists(key) ? "more often than it was notified"
                                               : "which was never recorded");
          end
          if (lines[key].last_reported <= lines[key].last_notified) begin
            epochs[ekey].pending_lines--;
          end
          lines[key].reported++;
          lines[key].last_reported = now;
        end
      end
      if (epochs[ekey].pending_lines < 0) begin
        epochs[ekey].pending_lines = 0;
      end
      epochs[ekey].has_tag = 1;
      epochs[ekey].max_tag = tag;
      epochs[ekey].records++;

      walk_record = entry.closing && epoch == entry.closing_epoch && entry.phase == PH_DRAINED;

      // predicted evictions keep their order within a slice
      if (evict_queue[slice].size() > 0) begin
        head = evict_queue[slice][0];
        if (head.block == block && head.mask == mask && head.region == region &&
            head.epoch == epoch) begin
          void'(evict_queue[slice].pop_front());
          evict_min++;
          evict_max++;
          return "";
        end
        return $sformatf({"slice %0d sent block %h mask %h region %0d epoch %0d where the ",
                          "eviction of block %h mask %h region %0d epoch %0d was next"},
                         slice, block, mask, region, epoch, head.block, head.mask, head.region,
                         head.epoch);
      end

      if (walk_record) begin
        evict_max++;
      end
      else begin
        evict_min++;
        evict_max++;
      end

      // walk record or unpredicted eviction: match the mirror
      found = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (ways[slice][bank][set][w].valid && ways[slice][bank][set][w].block == block &&
            ways[slice][bank][set][w].region == region &&
            ways[slice][bank][set][w].epoch == epoch) begin
          found = w;
        end
      end
      if (epochs[ekey].exact) begin
        if (found < 0) begin
          return $sformatf("WRITEBACK of block %h region %0d epoch %0d that the table never held",
                           block, region, epoch);
        end
        if (ways[slice][bank][set][found].mask != mask) begin
          return $sformatf("WRITEBACK of block %h region %0d epoch %0d has mask %h, expected %h",
                           block, region, epoch, mask, ways[slice][bank][set][found].mask);
        end
        if (!walk_record) begin
          return $sformatf("early eviction of block %h region %0d epoch %0d from a set with room",
                           block, region, epoch);
        end
      end
      if (found >= 0) begin
        ways[slice][bank][set][found].valid = 0;
      end
      return "";
    endfunction

    function string closed(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch,
                           logic [TAG_W-1:0] tag);
      logic [12:0] ekey;
      region_t     entry;
      logic        parity;
      int          missing;
      line_key_t   first_missing;
      line_key_t   retired [$];

      ekey   = epoch_key(region, epoch);
      entry  = regions[region];
      parity = epoch[0];

      if (close_queue.size() == 0) begin
        return $sformatf("CLOSED region %0d epoch %0d with no close queued", region, epoch);
      end
      if (close_queue[0] != int'(region)) begin
        return $sformatf("CLOSED region %0d epoch %0d while the close of region %0d was first",
                         region, epoch, close_queue[0]);
      end
      if (!entry.closing || entry.closing_epoch != epoch) begin
        return $sformatf("CLOSED region %0d epoch %0d, closing epoch is %0d", region, epoch,
                         entry.closing_epoch);
      end
      if (entry.phase != PH_DRAINED) begin
        return $sformatf("CLOSED region %0d epoch %0d before its DRAIN was taken", region, epoch);
      end

      // in-flight counts at zero
      for (int s = 0; s < SLICES; s++) begin
        if (count[s][region][parity] != 0 &&
            now - nonzero_since[s][region][parity] > COUNT_SLACK) begin
          return $sformatf("CLOSED region %0d epoch %0d with %0d writes in flight in slice %0d",
                           region, epoch, count[s][region][parity], s);
        end
      end

      // acknowledgement of the epoch's records
      if (epochs.exists(ekey) && epochs[ekey].has_tag && epochs[ekey].max_tag != acked &&
          !tag_after(acked, epochs[ekey].max_tag)) begin
        return $sformatf("CLOSED region %0d epoch %0d before tag %0d was acknowledged (%0d)",
                         region, epoch, epochs[ekey].max_tag, acked);
      end

      // every recorded line reported after its last notification
      missing = 0;
      foreach (lines[key]) begin
        if (key.region == region && key.epoch == epoch) begin
          if (lines[key].last_reported <= lines[key].last_notified) begin
            if (missing == 0) first_missing = key;
            missing++;
          end
          retired.push_back(key);
        end
      end
      if (missing > 0) begin
        return $sformatf("CLOSED region %0d epoch %0d with %0d lines unreported, first %h",
                         region, epoch, missing, first_missing.line);
      end
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < evict_queue[s].size(); i++) begin
          if (evict_queue[s][i].region == region && evict_queue[s][i].epoch == epoch) begin
            return $sformatf("CLOSED region %0d epoch %0d before the eviction of block %h",
                             region, epoch, evict_queue[s][i].block);
          end
        end
      end
      if (epochs.exists(ekey) && epochs[ekey].exact) begin
        foreach (ways[s, b, i, w]) begin
          if (ways[s][b][i][w].valid && ways[s][b][i][w].region == region &&
              ways[s][b][i][w].epoch == epoch) begin
            return $sformatf("CLOSED region %0d epoch %0d before block %h was written back",
                             region, epoch, ways[s][b][i][w].block);
          end
        end
      end

      // retire the epoch
      foreach (retired[i]) begin
        lines.delete(retired[i]);
      end
      foreach (ways[s, b, i, w]) begin
        if (ways[s][b][i][w].valid && ways[s][b][i][w].region == region &&
            ways[s][b][i][w].epoch == epoch) begin
          ways[s][b][i][w].valid = 0;
        end
      end
      epochs.delete(ekey);
      regions[region].closing       = 0;
      regions[region].closing_epoch = 0;
      regions[region].phase         = PH_NONE;
      regions[region].walk_begun    = 0;
      if (entry.revoke) begin
        regions[region].state      = ST_FREE;
        regions[region].open_epoch = 0;
        regions[region].revoke     = 0;
      end
      void'(close_queue.pop_front());
      ev_closed++;
      irq_set[IRQ_CLOSED] = 1;
      if (close_queue.size() > 0) begin
        irq_maybe[IRQ_DRAIN] = 1;
      end
      return "";
    endfunction

    // -------------------------------------------------------------------------
    // Close progress seen through STATUS and IRQ_STATUS
    // -------------------------------------------------------------------------
    function string drain_seen(logic [REGION_W-1:0] region);
      if (close_queue.size() == 0 || close_queue[0] != int'(region)) begin
        return $sformatf("drain requested for region %0d, first queued close is %0d", region,
                         close_queue.size() > 0 ? close_queue[0] : -1);
      end
      if (regions[region].phase == PH_QUEUED) begin
        regions[region].phase = PH_DRAIN;
      end
      any_close_started   = 1;
      last_close_region   = region;
      irq_set[IRQ_DRAIN]  = 1;
      return "";
    endfunction

    // -------------------------------------------------------------------------
    // Register writes, applied when the access ends with OKAY
    // -------------------------------------------------------------------------
    // Returns 1 when the write's outcome depends on an unseen internal event.
    function bit reg_write(logic [11:0] addr, logic [31:0] data);
      logic [REGION_W-1:0] region;
      case ({addr[11:2], 2'b00})
        REG_CTRL: begin
          ctrl         = data[0];
          ctrl_unknown = 0;
        end
        REG_IRQ_STATUS: begin
          for (int i = 0; i < 3; i++) begin
            if (data[i] && !(i == IRQ_DRAIN && drain_waiting())) irq_set[i] = 0;
          end
        end
        REG_IRQ_ENABLE: begin
          irq_enable         = data[2:0];
          irq_enable_unknown = 0;
        end
        REG_RT_INDEX: begin
          rt_index         = data[4:0];
          rt_index_unknown = 0;
        end
        REG_ERR_CLEAR: begin
          errors.delete();
        end
        REG_DRAIN: begin
          region = data[4:0];
          if (close_queue.size() > 0 && close_queue[0] == int'(region) &&
              regions[region].phase == PH_DRAIN) begin
            regions[region].phase      = PH_DRAINED;
            regions[region].drained_at = now;
          end
          else if (close_queue.size() > 0 && close_queue[0] == int'(region) &&
                   regions[region].phase == PH_QUEUED) begin
            return 1;
          end
          else begin
            log_error(ERR_DRAIN, SOURCE_TOP, region, 8'd0);
          end
        end
        default: begin
        end
      endcase
      return 0;
    endfunction

    // drain_request cannot be cleared while the close under way waits for
    // its DRAIN write.
    function bit drain_waiting();
      return close_queue.size() > 0 && regions[close_queue[0]].phase == PH_DRAIN;
    endfunction

    // A write cut by ahb_hresetn can take effect or not.
    function void reg_write_unsure(logic [11:0] addr);
      case ({addr[11:2], 2'b00})
        REG_CTRL:       ctrl_unknown       = 1;
        REG_IRQ_ENABLE: irq_enable_unknown = 1;
        REG_RT_INDEX:   rt_index_unknown   = 1;
        default: begin
        end
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Register reads
    // -------------------------------------------------------------------------
    // care marks the bits that the model knows at this point. quiet says that
    // the bench has held every port idle long enough for the agent to settle.
    function void expect_read(logic [11:0] addr, bit quiet, output logic [31:0] value,
                              output logic [31:0] care);
      bit                  errors_settled;
      region_t             entry;
      int                  head;
      value          = 0;
      care           = 32'hFFFF_FFFF;
      errors_settled = now - last_error_at > ERROR_SETTLE;
      head           = close_queue.size() > 0 ? close_queue[0] : -1;

      case ({addr[11:2], 2'b00})
        REG_ID:     value = ID_VALUE;
        REG_CONFIG: value = CONFIG_VALUE;
        REG_CTRL: begin
          value = {31'd0, ctrl};
          if (ctrl_unknown) care = 0;
        end
        REG_STATUS: begin
          value[0] = 1'b1;
          if (head < 0) begin
            value[1] = 0;
            value[2] = 0;
            if (any_close_started) value[12:8] = last_close_region;
            else if (quiet) value[12:8] = 0;
            else care[12:8] = 0;
          end
          else begin
            case (regions[head].phase)
              PH_DRAIN: begin
                value[1]    = 1;
                value[2]    = 1;
                value[12:8] = 5'(head);
              end
              PH_DRAINED: begin
                care[1]     = 0;
                value[2]    = 0;
                value[12:8] = 5'(head);
              end
              default: begin
                care[2:1]  = 0;
                care[12:8] = 0;
              end
            endcase
          end
        end
        REG_IRQ_STATUS: begin
          for (int i = 0; i < 3; i++) begin
            value[i] = irq_set[i];
            if (!irq_set[i] && irq_maybe_now(i)) care[i] = 0;
          end
          if (!errors_settled) care[IRQ_ERROR] = 0;
        end
        REG_IRQ_ENABLE: begin
          value = {29'd0, irq_enable};
          if (irq_enable_unknown) care = 0;
        end
        REG_ERR_FIRST: begin
          if (errors.size() > 0) begin
            value = {1'b1, 7'd0, errors[0].epoch, 3'd0, errors[0].region, errors[0].source,
                     errors[0].code};
          end
          if (!errors_settled) care = 0;
        end
        REG_ERR_COUNT: begin
          value = errors.size();
          if (!errors_settled) care = 0;
        end
        REG_EV_NTF: begin
          value = ev_ntf;
          if (!quiet) care = 0;
        end
        REG_EV_WB: begin
          value = ev_wb;
          if (!quiet) care = 0;
        end
        REG_EV_EVICT: begin
          value = evict_min;
          care  = 0;
        end
        REG_EV_CLOSED: begin
          value = ev_closed;
          if (!quiet) care = 0;
        end
        REG_RT_INDEX: begin
          value = {27'd0, rt_index};
          if (rt_index_unknown) care = 0;
        end
        REG_RT_STATE: begin
          entry = regions[rt_index];
          value = {8'd0, entry.closing_epoch, entry.open_epoch, 5'd0, entry.closing,
                   2'(entry.state)};
          // a close past its DRAIN can end before its CLOSED reaches the bench
          if (entry.phase == PH_DRAINED) begin
            care[23:16] = 0;
            care[2:0]   = 0;
            if (entry.revoke) care[15:8] = 0;
          end
          if (rt_index_unknown) care = 0;
        end
        REG_RT_BASE: begin
          value = {2'd0, regions[rt_index].base};
          if (rt_index_unknown) care = 0;
        end
        REG_RT_SIZE: begin
          value = {26'd0, regions[rt_index].size};
          if (rt_index_unknown) care = 0;
        end
        REG_SEQ_NEXT: begin
          value = next_tag;
          if (!quiet) care = 0;
        end
        REG_SEQ_ACKED: begin
          value = acked;
          if (!quiet) care = 0;
        end
        default: value = 0;
      endcase
    endfunction

    // ERR_FIRST when errors met within the tie window: any of them may lead.
    function bit err_first_matches(logic [31:0] seen);
      logic [31:0] candidate;
      if (errors.size() == 0) begin
        return seen == 0;
      end
      foreach (errors[i]) begin
        if (errors[i].at - errors[0].at > ERROR_TIE) break;
        candidate = {1'b1, 7'd0, errors[i].epoch, 3'd0, errors[i].region, errors[i].source,
                     errors[i].code};
        if (seen == candidate) return 1;
      end
      return 0;
    endfunction

    function bit irq_maybe_now(int bit_index);
      int head;
      head = close_queue.size() > 0 ? close_queue[0] : -1;
      case (bit_index)
        IRQ_CLOSED: return head >= 0 && regions[head].phase == PH_DRAINED;
        IRQ_DRAIN:  return head >= 0 && regions[head].phase == PH_QUEUED;
        default:    return now - last_error_at <= ERROR_SETTLE;
      endcase
    endfunction

    // ahb_irq level when the model knows every term
    function bit irq_known(output logic level);
      bit known;
      known = !ctrl_unknown && !irq_enable_unknown;
      level = 0;
      for (int i = 0; i < 3; i++) begin
        if (irq_enable[i]) begin
          if (irq_set[i]) level = 1;
          else if (irq_maybe_now(i)) known = 0;
        end
      end
      level = level & ctrl;
      if (!ctrl_unknown && !ctrl) known = 1;
      return known;
    endfunction

    // -------------------------------------------------------------------------
    // Queries for the bench
    // -------------------------------------------------------------------------
    function int region_state(logic [REGION_W-1:0] region);
      return regions[region].state;
    endfunction

    function logic [EPOCH_W-1:0] open_epoch(logic [REGION_W-1:0] region);
      return regions[region].open_epoch;
    endfunction

    function logic [EPOCH_W-1:0] closing_epoch(logic [REGION_W-1:0] region);
      return regions[region].closing_epoch;
    endfunction

    function int close_phase(logic [REGION_W-1:0] region);
      return regions[region].phase;
    endfunction

    function int queued_closes();
      return close_queue.size();
    endfunction

    function int error_count();
      return errors.size();
    endfunction

    function int pending_evictions(int slice);
      return evict_queue[slice].size();
    endfunction

    function bit epoch_exact(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      logic [12:0] ekey;
      ekey = epoch_key(region, epoch);
      return epochs.exists(ekey) && epochs[ekey].exact;
    endfunction

    function logic [TAG_W-1:0] epoch_last_tag(logic [REGION_W-1:0] region,
                                             logic [EPOCH_W-1:0] epoch, output bit has_tag);
      logic [12:0] ekey;
      ekey    = epoch_key(region, epoch);
      has_tag = epochs.exists(ekey) && epochs[ekey].has_tag;
      return has_tag ? epochs[ekey].max_tag : 0;
    endfunction

    function int epoch_pending(logic [REGION_W-1:0] region, logic [EPOCH_W-1:0] epoch);
      logic [12:0] ekey;
      ekey = epoch_key(region, epoch);
      return epochs.exists(ekey) ? epochs[ekey].pending_lines : 0;
    endfunction

    function bit open_epoch_has_lines(logic [REGION_W-1:0] region);
      logic [12:0] ekey;
      ekey = epoch_key(region, regions[region].open_epoch);
      return epochs.exists(ekey) && epochs[ekey].lines_recorded > 0;
    endfunction

    function bit walk_begun(logic [REGION_W-1:0] region);
      update_walk(region);
      return regions[region].walk_begun;
    endfunction

  endclass

endpackage
