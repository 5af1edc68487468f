// ============================================================================
// rca_scoreboard.sv
// Egress and register checks against the reference model
// ============================================================================

package rca_scoreboard_pkg;

  import rca_pkg::*;
  import rca_ref_model_pkg::*;

  class rca_scoreboard;

    rca_ref_model        model;

    // records presented and not yet taken
    bit                  held_valid [2];
    record_t             held [2];

    // what the tests wait on
    int                  closed_seen;
    logic [REGION_W-1:0] last_closed_region;
    logic [EPOCH_W-1:0]  last_closed_epoch;
    logic [TAG_W-1:0]    last_closed_tag;
    logic [TAG_W-1:0]    last_tag;
    bit                  any_tag;
    int                  records_seen;
    int                  writebacks_seen;
    longint              last_record_at;
    int                  slice_records [SLICES];

    // egress occupancy
    longint              busy_cycles;
    longint              double_cycles;

    // lines written back for each region and epoch
    int                  epoch_lines [logic [12:0]];

    // one line followed to the CLOSED of its epoch
    bit                  watch_on;
    logic [LINE_W-1:0]   watch_line;
    logic [REGION_W-1:0] watch_region;
    logic [EPOCH_W-1:0]  watch_epoch;
    bit                  watch_seen;
    longint              watch_seen_at;
    logic [TAG_W-1:0]    watch_tag;

    function new(rca_ref_model model);
      this.model = model;
      flush();
    endfunction

    function void flush();
      held_valid[0]   = 0;
      held_valid[1]   = 0;
      any_tag         = 0;
      last_tag        = 0;
      closed_seen     = 0;
      records_seen    = 0;
      writebacks_seen = 0;
      last_record_at  = -1;
      busy_cycles     = 0;
      double_cycles   = 0;
      foreach (slice_records[s]) slice_records[s] = 0;
      epoch_lines.delete();
      watch_on = 0;
    endfunction

    // A CLOSED of the line's region and epoch fails until a WRITEBACK has
    // carried the line.
    function void watch(logic [LINE_W-1:0] line, logic [REGION_W-1:0] region,
                        logic [EPOCH_W-1:0] epoch);
      watch_on      = 1;
      watch_line    = line;
      watch_region  = region;
      watch_epoch   = epoch;
      watch_seen    = 0;
      watch_seen_at = -1;
    endfunction

    function void clear_occupancy();
      busy_cycles   = 0;
      double_cycles = 0;
    endfunction

    // -------------------------------------------------------------------------
    // One clk edge of the egress
    // -------------------------------------------------------------------------
    function string egress(logic [1:0] valid, logic ready, record_t lane [2]);
      string problem;

      // lane rules
      if (valid == 2'b10) begin
        return "lane 1 valid without lane 0";
      end
      if (valid == 2'b11 && lane[1].tag != lane[0].tag + 1) begin
        return $sformatf("lane tags %0d and %0d are not consecutive, lane 0 lower", lane[0].tag,
                         lane[1].tag);
      end

      // a presented record stays until it is taken
      for (int k = 0; k < 2; k++) begin
        if (held_valid[k]) begin
          if (!valid[k]) begin
            return $sformatf("lane %0d dropped tag %0d before the transfer", k, held[k].tag);
          end
          if (lane[k] != held[k]) begin
            return $sformatf("lane %0d changed tag %0d before the transfer", k, held[k].tag);
          end
        end
      end

      if (!ready) begin
        held_valid[0] = valid[0];
        held_valid[1] = valid[1];
        held[0]       = lane[0];
        held[1]       = lane[1];
        return "";
      end
      held_valid[0] = 0;
      held_valid[1] = 0;

      if (valid[0]) busy_cycles++;
      if (valid[1]) double_cycles++;

      for (int k = 0; k < 2; k++) begin
        if (valid[k]) begin
          problem = take(lane[k]);
          if (problem != "") return $sformatf("lane %0d: %s", k, problem);
        end
      end
      return "";
    endfunction

    function string take(record_t rec);
      string problem;
      problem = model.stamp(rec.tag);
      if (problem != "") return problem;
      last_tag       = rec.tag;
      any_tag        = 1;
      last_record_at = model.now;
      records_seen++;
      if (rec.kind == REC_WRITEBACK) begin
        writebacks_seen++;
        slice_records[rec.block[2:0]]++;
        epoch_lines[{rec.region, rec.epoch}] += $countones(rec.mask);
        if (watch_on && !watch_seen && rec.region == watch_region && rec.epoch == watch_epoch &&
            rec.block == watch_line[LINE_W-1:5] && rec.mask[watch_line[4:0]]) begin
          watch_seen    = 1;
          watch_seen_at = model.now;
          watch_tag     = rec.tag;
        end
        return model.writeback(rec.block, rec.mask, rec.region, rec.epoch, rec.tag);
      end
      if (rec.block != 0 || rec.mask != 0) begin
        return $sformatf("CLOSED tag %0d carries block %h mask %h", rec.tag, rec.block, rec.mask);
      end
      if (watch_on && rec.region == watch_region && rec.epoch == watch_epoch) begin
        if (!watch_seen) begin
          return $sformatf("CLOSED region %0d epoch %0d tag %0d before a WRITEBACK of line %h",
                           rec.region, rec.epoch, rec.tag, watch_line);
        end
        watch_on = 0;
      end
      problem = model.closed(rec.region, rec.epoch, rec.tag);
      if (problem == "") begin
        closed_seen++;
        last_closed_region = rec.region;
        last_closed_epoch  = rec.epoch;
        last_closed_tag    = rec.tag;
      end
      return problem;
    endfunction

    // -------------------------------------------------------------------------
    // Register read
    // -------------------------------------------------------------------------
    function string read(logic [11:0] addr, logic [31:0] seen, bit quiet);
      logic [31:0] value;
      logic [31:0] care;
      string       problem;
      logic [11:0] word;

      word = {addr[11:2], 2'b00};
      model.expect_read(addr, quiet, value, care);

      // the close under way as the agent reports it
      if (word == REG_STATUS && seen[2]) begin
        problem = model.drain_seen(seen[12:8]);
        if (problem != "") return problem;
        model.expect_read(addr, quiet, value, care);
      end
      if (word == REG_IRQ_STATUS && seen[IRQ_DRAIN] && model.queued_closes() > 0 &&
          model.close_phase(5'(model.close_queue[0])) == PH_QUEUED) begin
        problem = model.drain_seen(5'(model.close_queue[0]));
        if (problem != "") return problem;
        model.expect_read(addr, quiet, value, care);
      end

      if (word == REG_ERR_FIRST && care != 0) begin
        if (!model.err_first_matches(seen)) begin
          return $sformatf("ERR_FIRST reads %h, expected %h", seen, value);
        end
        return "";
      end
      if (word == REG_EV_EVICT) begin
        if (seen < model.evict_min || seen > model.evict_max) begin
          return $sformatf("EV_EVICT reads %0d, expected %0d to %0d", seen, model.evict_min,
                           model.evict_max);
        end
        return "";
      end
      if (((seen ^ value) & care) != 0) begin
        return $sformatf("register %h reads %h, expected %h (bits %h checked)", addr, seen,
                         value, care);
      end
      return "";
    endfunction

  endclass

endpackage
