-- ============================================================================
-- pipeline.m
-- One slice's notification pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- The default run has one block of two lines. The Makefile makes the
-- eviction run from this file with two blocks of one line, three writes an
-- epoch and a walk bound of 19 cycles.
const
  BLOCK_COUNT   : 1;
  LINE_COUNT    : 2;
  SET_COUNT     : 2;
  WAY_COUNT     : 2;
  MERGE_COUNT   : 2;
  COUNT_MAX     : 4;
  OWED_MAX      : 6;
  EPOCH_WRITES  : 2;
  WALK_BOUND    : 15;
  LATENCY_BOUND : 5;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Block  : 0..BLOCK_COUNT-1;
  Line   : 0..LINE_COUNT-1;
  Mask   : 0..3;
  SetIdx : 0..SET_COUNT-1;
  Way    : 0..WAY_COUNT-1;
  Entry  : 0..MERGE_COUNT-1;
  Parity : 0..1;
  Count  : 0..COUNT_MAX;

  Notice : record
    valid   : boolean;
    block   : Block;
    line    : Line;
    parity  : Parity;
    tracked : boolean;
  end;

  Merge : record
    valid   : boolean;
    block   : Block;
    parity  : Parity;
    mask    : Mask;
    tracked : boolean;
  end;

  WayState : record
    valid  : boolean;
    block  : Block;
    parity : Parity;
    mask   : Mask;
  end;

  BankOp : enum { B_IDLE, B_ENTRY, B_WALK };

  WalkState : enum { W_IDLE, W_DRAIN, W_SETS, W_DONE };

  ClosePhase : enum { OPEN, DRAINED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ports and front end
  ntf_ready   : boolean;
  e0_fresh    : boolean;
  e0          : Notice;
  e1          : Notice;
  e2          : Notice;
  e3          : Notice;
  cpl_valid   : boolean;
  cpl_parity  : Parity;
  count       : array [Parity] of Count;

  -- region shadow
  open        : Parity;
  closing     : boolean;
  walk_begun  : boolean;
  phase       : ClosePhase;

  -- merge buffer, oldest entry first
  merge       : array [Entry] of Merge;

  -- bank: a read cycle, then the write cycle of the same update
  bank_op     : BankOp;
  bank_entry  : Entry;
  bank_set    : SetIdx;
  ways        : array [SetIdx] of array [Way] of WayState;
  oldest      : array [SetIdx] of Way;

  -- walker
  walk        : WalkState;
  walk_set    : SetIdx;
  walk_denied : 0..3;

  -- checker state
  owed        : array [Parity] of 0..OWED_MAX;
  sent        : array [Parity] of 0..EPOCH_WRITES;
  recorded    : array [Block] of array [Parity] of Mask;
  walk_cycles : 0..WALK_BOUND;
  lone_cycles : 0..LATENCY_BOUND;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bit(l : Line) : Mask;
begin
  return 1 << l;
end;

function has(m : Mask; l : Line) : boolean;
begin
  return (m >> l) % 2 = 1;
end;

function join(x : Mask; y : Mask) : Mask;
var
  m : Mask;
begin
  m := 0;
  for l : Line do
    if has(x, l) | has(y, l) then m := m + bit(l); end;
  end;
  return m;
end;

function meet(x : Mask; y : Mask) : Mask;
var
  m : Mask;
begin
  m := 0;
  for l : Line do
    if has(x, l) & has(y, l) then m := m + bit(l); end;
  end;
  return m;
end;

function without(x : Mask; y : Mask) : Mask;
var
  m : Mask;
begin
  m := 0;
  for l : Line do
    if has(x, l) & !has(y, l) then m := m + bit(l); end;
  end;
  return m;
end;

-- Every block of the model maps to set 0, so that two blocks and two
-- parities compete for its two ways and force early evictions.
function set_of(b : Block) : SetIdx;
begin
  return 0;
end;

function closing_parity() : Parity;
begin
  return 1 - open;
end;

function pipe_empty() : boolean;
begin
  return !e0.valid & !e1.valid & !e2.valid & !e3.valid
         & forall i : Entry do !merge[i].valid end;
end;

-- Lines of a block and parity still on their way to the bank
function in_flight(b : Block; p : Parity) : Mask;
var
  m : Mask;
begin
  m := 0;
  if e2.valid then
    if e2.block = b & e2.parity = p then m := join(m, bit(e2.line)); end;
  end;
  if e3.valid then
    if e3.block = b & e3.parity = p then m := join(m, bit(e3.line)); end;
  end;
  for i : Entry do
    if merge[i].valid then
      if merge[i].block = b & merge[i].parity = p then m := join(m, merge[i].mask); end;
    end;
  end;
  return m;
end;

function parity_in_pipe(p : Parity) : boolean;
begin
  return (e0.valid & e0.parity = p) | (e1.valid & e1.parity = p)
         | (e2.valid & e2.parity = p) | (e3.valid & e3.parity = p)
         | exists i : Entry do merge[i].valid & merge[i].parity = p end;
end;

-- A WRITEBACK must carry every line recorded since the block's last one,
-- except lines still on their way to the bank.
procedure write_back(w : WayState);
begin
  assert without(w.mask, recorded[w.block][w.parity]) = 0
         "WRITEBACK names a line that was never recorded";
  assert without(without(recorded[w.block][w.parity], w.mask), in_flight(w.block, w.parity)) = 0
         "WRITEBACK mask misses a recorded line";
  recorded[w.block][w.parity] := meet(recorded[w.block][w.parity], in_flight(w.block, w.parity));
end;

-- A forced walker slot delays every notification waiting for the bank
procedure untrack();
begin
  undefine lone_cycles;
  if e0.valid then e0.tracked := false; end;
  if e1.valid then e1.tracked := false; end;
  if e2.valid then e2.tracked := false; end;
  if e3.valid then e3.tracked := false; end;
  for i : Entry do
    if merge[i].valid then merge[i].tracked := false; end;
  end;
end;

procedure clear_notice(var n : Notice);
begin
  n.valid := false;
  undefine n.block;
  undefine n.line;
  undefine n.parity;
  undefine n.tracked;
end;

procedure clear_merge(i : Entry);
begin
  merge[i].valid := false;
  undefine merge[i].block;
  undefine merge[i].parity;
  undefine merge[i].mask;
  undefine merge[i].tracked;
end;

procedure load_e0(b : Block; l : Line; late : boolean);
begin
  e0.valid := true;
  e0.block := b;
  e0.line := l;
  e0.parity := late ? closing_parity() : open;
  e0.tracked := false;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  ntf_ready := true;
  e0_fresh := false;
  clear_notice(e0);
  clear_notice(e1);
  clear_notice(e2);
  clear_notice(e3);
  cpl_valid := false;
  undefine cpl_parity;
  for p : Parity do
    count[p] := 0;
    owed[p] := 0;
    sent[p] := 0;
    for b : Block do
      recorded[b][p] := 0;
    end;
  end;

  open := 0;
  closing := false;
  walk_begun := false;
  phase := OPEN;

  for i : Entry do
    clear_merge(i);
  end;

  bank_op := B_IDLE;
  undefine bank_entry;
  undefine bank_set;
  for s : SetIdx do
    for w : Way do
      ways[s][w].valid := false;
      undefine ways[s][w].block;
      undefine ways[s][w].parity;
      undefine ways[s][w].mask;
    end;
    oldest[s] := 0;
  end;

  walk := W_IDLE;
  undefine walk_set;
  walk_denied := 0;
  undefine walk_cycles;
  undefine lone_cycles;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- Each firing is one clk edge. Its parameters are the cycle's inputs: a
-- notification offered on the port (block, line, and whether it carries the
-- closing epoch), a completion offered (none, parity 0 or parity 1), and a
-- step of the close from the shared logic.
ruleset
  offer : boolean; b : Block; l : Line; late : boolean;
  cpl_offer : 0..2;
  event : boolean
do
  rule "clock"
    (offer | (b = 0 & l = 0 & !late))
    & (!late | (closing & phase = OPEN))
    & (!offer | sent[late ? 1 - open : open] < EPOCH_WRITES)
    & (cpl_offer = 0 | owed[cpl_offer - 1] > 0)
    & (!event | phase = OPEN)
  ==>
  var
    accept    : boolean;
    pass      : boolean;
    stall     : boolean;
    forwarded : boolean;
    matched   : boolean;
    candidate : boolean;
    hit       : boolean;
    victim    : Way;
    data      : Mask;
    p         : Parity;
  begin
    accept := offer & ntf_ready;

    -- Counters
    if cpl_valid then
      if count[cpl_parity] = 0 then
        error "completion on a zero count";
      end;
      count[cpl_parity] := count[cpl_parity] - 1;
    end;
    if e0_fresh then
      assert count[e0.parity] < COUNT_MAX "in-flight count overflow";
      count[e0.parity] := count[e0.parity] + 1;
    end;

    -- Bank write cycle (E5) of a merge-buffer entry
    forwarded := false;
    if bank_op = B_ENTRY then
      alias entry : merge[bank_entry] do
        data := entry.mask;

        -- forward from E3 into the write under way
        if e3.valid then
          if e3.block = entry.block & e3.parity = entry.parity then
            data := join(data, bit(e3.line));
            forwarded := true;
          end;
        end;

        hit := false;
        for w : Way do
          if ways[bank_set][w].valid then
            if ways[bank_set][w].block = entry.block
               & ways[bank_set][w].parity = entry.parity then
              ways[bank_set][w].mask := join(ways[bank_set][w].mask, data);
              hit := true;
            end;
          end;
        end;

        -- miss: an invalid way, else evict the oldest
        if !hit then
          victim := oldest[bank_set];
          for w : Way do
            if !ways[bank_set][w].valid then
              victim := w;
            end;
          end;
          if ways[bank_set][victim].valid then
            write_back(ways[bank_set][victim]);
          end;
          ways[bank_set][victim].valid := true;
          ways[bank_set][victim].block := entry.block;
          ways[bank_set][victim].parity := entry.parity;
          ways[bank_set][victim].mask := data;
          oldest[bank_set] := 1 - victim;
        end;

        if entry.tracked then
          assert lone_cycles <= LATENCY_BOUND "uncontended notification written late";
          undefine lone_cycles;
        end;
      end;

      -- retire the entry, keeping the other in age order
      if bank_entry = 0 then
        merge[0] := merge[1];
      end;
      clear_merge(1);
      bank_op := B_IDLE;
      undefine bank_entry;
      undefine bank_set;

    -- Bank write cycle of a walker slot
    elsif bank_op = B_WALK then
      for w : Way do
        if ways[bank_set][w].valid then
          if ways[bank_set][w].parity = closing_parity() then
            write_back(ways[bank_set][w]);
            ways[bank_set][w].valid := false;
            undefine ways[bank_set][w].block;
            undefine ways[bank_set][w].parity;
            undefine ways[bank_set][w].mask;
          end;
        end;
      end;
      if bank_set = SET_COUNT - 1 then
        walk := W_DONE;
        undefine walk_set;
        walk_denied := 0;
      else
        walk_set := bank_set + 1;
      end;
      bank_op := B_IDLE;
      undefine bank_set;

    -- Bank read cycle (E4). The merge buffer has the slot unless the walker
    -- has been passed over three times. A notification in E3 counts as a
    -- merge-buffer request, so that the walker does not take the slot that a
    -- lone notification needs in the next cycle.
    else
      candidate := merge[0].valid | e3.valid;
      if walk = W_SETS & (!candidate | walk_denied = 3) then
        bank_op := B_WALK;
        bank_set := walk_set;
        walk_denied := 0;
        if candidate & !isundefined(lone_cycles) then
          untrack();
        end;
      elsif merge[0].valid then
        bank_op := B_ENTRY;
        bank_entry := 0;
        bank_set := set_of(merge[0].block);
        if walk = W_SETS then
          walk_denied := walk_denied + 1;
        end;
      end;
    end;

    -- E3: merge-buffer match, or allocate
    stall := false;
    if e3.valid & !forwarded then
      matched := false;
      for i : Entry do
        if merge[i].valid then
          if merge[i].block = e3.block & merge[i].parity = e3.parity then
            merge[i].mask := join(merge[i].mask, bit(e3.line));
            matched := true;
          end;
        end;
      end;
      if !matched then
        if !merge[0].valid then
          merge[0].valid := true;
          merge[0].block := e3.block;
          merge[0].parity := e3.parity;
          merge[0].mask := bit(e3.line);
          merge[0].tracked := e3.tracked;
        elsif !merge[1].valid then
          merge[1].valid := true;
          merge[1].block := e3.block;
          merge[1].parity := e3.parity;
          merge[1].mask := bit(e3.line);
          merge[1].tracked := e3.tracked;
        else
          stall := true;
        end;
      end;
    end;

    -- E0 to E3 advance, all together unless E3 found no entry
    if stall then
      assert !(accept & e0.valid) "notification accepted into a stalled E0";
      if accept then
        load_e0(b, l, late);
      end;
      e0_fresh := accept;
    else
      e3 := e2;

      -- E1 check against the region shadow
      pass := false;
      if e1.valid then
        if e1.parity = open then
          pass := true;
        elsif closing & !walk_begun then
          pass := true;
        end;
        if !pass then
          error "notification rejected at E1";
        end;
        recorded[e1.block][e1.parity] := join(recorded[e1.block][e1.parity], bit(e1.line));
      end;
      e2 := e1;
      e1 := e0;

      if accept then
        load_e0(b, l, late);
      else
        clear_notice(e0);
      end;
      e0_fresh := accept;
    end;

    -- Track a notification that meets an empty pipeline
    if !isundefined(lone_cycles) then
      assert lone_cycles < LATENCY_BOUND "uncontended notification written late";
      lone_cycles := lone_cycles + 1;
    end;
    if accept & isundefined(lone_cycles) & !e1.valid & !e2.valid & !e3.valid
       & !merge[0].valid & bank_op = B_IDLE & walk != W_SETS then
      e0.tracked := true;
      lone_cycles := 0;
    end;

    -- Fabric side bookkeeping
    if accept then
      p := e0.parity;
      assert owed[p] < OWED_MAX "too many writes outstanding";
      owed[p] := owed[p] + 1;
      sent[p] := sent[p] + 1;
    end;
    if cpl_offer > 0 then
      cpl_valid := true;
      cpl_parity := cpl_offer - 1;
      owed[cpl_parity] := owed[cpl_parity] - 1;
    else
      cpl_valid := false;
      undefine cpl_parity;
    end;

    -- Walker drain: every entry of the closing parity reaches the bank first
    if walk = W_DRAIN then
      if !parity_in_pipe(closing_parity()) then
        walk_begun := true;
        walk := W_SETS;
        walk_set := 0;
        walk_denied := 0;
      end;
    end;
    if walk = W_DRAIN | walk = W_SETS then
      assert walk_cycles < WALK_BOUND "walk too long";
      walk_cycles := walk_cycles + 1;
    end;

    -- Close steps from the host and the fabric
    if event then
      if !closing then
        closing := true;
        open := 1 - open;
        sent[open] := 0;
      else
        phase := DRAINED;
      end;
    end;

    -- Walk broadcast as soon as the closing count reads zero
    if phase = DRAINED & walk = W_IDLE & count[closing_parity()] = 0 then
      walk := W_DRAIN;
      walk_cycles := 0;
    end;

    -- CLOSED: every accepted notification of the parity was written back
    if walk = W_DONE & count[closing_parity()] = 0 then
      assert !parity_in_pipe(closing_parity()) "closing notification left in the pipeline";
      for x : Block do
        assert recorded[x][closing_parity()] = 0 "closing notification never written back";
      end;
      for s : SetIdx do
        for w : Way do
          assert !(ways[s][w].valid & ways[s][w].parity = closing_parity())
                 "closing block left in the table";
        end;
      end;
      closing := false;
      walk_begun := false;
      walk := W_IDLE;
      undefine walk_cycles;
      phase := OPEN;
    end;

    -- Registered ready: low near a counter limit, or when E0 will hold a
    -- notification that E3 cannot pass on in the next cycle
    stall := false;
    if e3.valid then
      stall := merge[0].valid & merge[1].valid
               & !(merge[0].block = e3.block & merge[0].parity = e3.parity)
               & !(merge[1].block = e3.block & merge[1].parity = e3.parity);
    end;
    ntf_ready := count[0] < COUNT_MAX - 2 & count[1] < COUNT_MAX - 2
                 & !(e0.valid & stall);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "merge buffer kept in age order"
  merge[1].valid -> merge[0].valid;

invariant "no two entries for one block"
  merge[0].valid & merge[1].valid
  -> !(merge[0].block = merge[1].block & merge[0].parity = merge[1].parity);
