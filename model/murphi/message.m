-- ============================================================================
-- message.m
-- Delegation, notification and close messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  REGION_COUNT  : 2;
  SLICE_COUNT   : 2;
  EPOCH_COUNT   : 2;
  TAG_COUNT     : 8;
  TAG_STOP      : 3;

  -- The last acknowledged tag resets to one below the first tag, so that a
  -- close before any ACK does not take tag 0 as acknowledged.
  ACKED_RESET   : 7;

  COUNT_MAX     : 1;
  DLG_DEPTH     : 1;
  EGRESS_DEPTH  : 1;
  WBQ_DEPTH     : 1;

  -- Set false to take the close engine's wait for the DRAIN register write
  -- out; the model then loses a write of the closing epoch.
  DRAIN_CONFIRM : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Region  : scalarset(REGION_COUNT);
  Slice   : scalarset(SLICE_COUNT);
  Epoch   : 0..EPOCH_COUNT-1;
  Parity  : 0..1;
  Tag     : 0..TAG_COUNT-1;
  Span    : 0..TAG_COUNT;
  Count   : 0..COUNT_MAX;

  MessageKind : enum { DELEGATE, CLOSE, REVOKE, ACK };
  Message : record
    kind   : MessageKind;
    region : Region;
    epoch  : Epoch;
    tag    : Tag;
    span   : Span;
  end;

  RecordKind : enum { WRITEBACK, MARKER, CLOSED };
  Entry : record
    kind   : RecordKind;
    region : Region;
    slice  : Slice;
    epoch  : Epoch;
    tag    : Tag;
  end;

  TableState : enum { T_FREE, T_LIVE, T_REVOKING };
  TableEntry : record
    state         : TableState;
    open          : Epoch;
    closing_valid : boolean;
    closing       : Epoch;
    queued        : boolean;
  end;

  Shadow : record
    open_valid    : boolean;
    open          : Epoch;
    closing_valid : boolean;
    closing       : Epoch;
    walked        : boolean;
  end;

  SliceState : record
    shadow      : array [Region] of Shadow;
    count       : array [Region] of array [Parity] of Count;
    dirty       : array [Region] of array [Parity] of boolean;
    wbq         : array [0..WBQ_DEPTH-1] of Entry;
    wbq_used    : 0..WBQ_DEPTH;
    walk_active : boolean;
    walk_region : Region;
  end;

  Phase : enum { IDLE, DRAIN_WAIT, COUNT_WAIT, WALK, ACK_WAIT };
  Engine : record
    phase      : Phase;
    region     : Region;
    epoch      : Epoch;
    marker     : array [Slice] of boolean;
    last_tag   : Tag;
    behind     : Span;
    acked      : boolean;
  end;

  WriteState : enum { W_IDLE, W_SENT, W_ACCEPTED };
  Write : record
    state  : WriteState;
    region : Region;
    slice  : Slice;
    epoch : Epoch;
  end;

  FabricRegion : record
    granted       : boolean;
    epoch         : Epoch;
    drain_pending : boolean;
    drain_epoch   : Epoch;
  end;

  HostState : enum { H_FREE, H_LIVE, H_CLOSING, H_REVOKING };
  HostRegion : record
    state   : HostState;
    open    : Epoch;
    closing : Epoch;
  end;

  LineFlags : array [Region] of array [Slice] of array [Parity] of boolean;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host and its channel
  host          : array [Region] of HostRegion;
  host_last_tag : Tag;
  host_unacked  : Span;
  dlg           : array [0..DLG_DEPTH-1] of Message;
  dlg_used      : 0..DLG_DEPTH;

  -- shared logic
  table         : array [Region] of TableEntry;
  close_queue   : array [0..REGION_COUNT-1] of Region;
  queue_used    : 0..REGION_COUNT;
  engine        : Engine;
  next_tag      : Tag;
  acked_tag     : Tag;
  drain_request : boolean;
  drain_region  : Region;
  ahb_valid     : boolean;
  ahb_region    : Region;
  egress        : array [0..EGRESS_DEPTH-1] of Entry;
  egress_used   : 0..EGRESS_DEPTH;

  -- slices
  slice         : array [Slice] of SliceState;

  -- fabric and memory
  fabric        : array [Region] of FabricRegion;
  write         : Write;
  memory        : array [Region] of array [Slice] of Epoch;

  -- checker state
  stopping      : boolean;
  unacked       : Span;
  written       : LineFlags;
  lost          : LineFlags;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function parity(e : Epoch) : Parity;
begin
  return e % 2;
end;

function next_epoch(e : Epoch) : Epoch;
begin
  return (e + 1) % EPOCH_COUNT;
end;

function tag_add(t : Tag; n : Span) : Tag;
begin
  return (t + n) % TAG_COUNT;
end;

function stamp_open() : boolean;
begin
  return (next_tag + TAG_COUNT - acked_tag) % TAG_COUNT < TAG_STOP;
end;

-- Serial-number compare at the reduced width
function acked_covers(last : Tag) : boolean;
var
  distance : 0..TAG_COUNT-1;
begin
  distance := (last + TAG_COUNT - acked_tag) % TAG_COUNT;
  return distance = 0 | distance >= TAG_COUNT / 2;
end;

function counts_zero(r : Region; p : Parity) : boolean;
begin
  return forall s : Slice do slice[s].count[r][p] = 0 end;
end;

-- Hold the result of the step 4 compare once it passes. Records of the open
-- epoch keep being stamped and acknowledged while the close waits for the
-- egress, and after 2^(W-1) more tags the compare would read the last tag as
-- unacknowledged again and the close would hang.
procedure check_last_tag();
begin
  if acked_covers(engine.last_tag) then
    assert engine.behind = 0 "last tag taken as acknowledged too early";
    engine.acked := true;
    undefine engine.last_tag;
    undefine engine.behind;
  end;
end;

-- CLOSED takes the sequence stage ahead of the slices' records
function closed_ready() : boolean;
begin
  return engine.phase = ACK_WAIT & engine.acked
         & counts_zero(engine.region, parity(engine.epoch));
end;

procedure broadcast(r : Region);
begin
  for s : Slice do
    alias shadow : slice[s].shadow[r] do
      shadow.open_valid := table[r].state = T_LIVE;
      if shadow.open_valid then
        shadow.open := table[r].open;
      else
        undefine shadow.open;
      end;
      shadow.closing_valid := table[r].closing_valid;
      if shadow.closing_valid then
        shadow.closing := table[r].closing;
      else
        undefine shadow.closing;
      end;
      shadow.walked := false;
    end;
  end;
end;

procedure send_dlg(m : Message);
begin
  dlg[dlg_used] := m;
  dlg_used := dlg_used + 1;
end;

procedure pop_dlg();
var
  i : 0..DLG_DEPTH;
begin
  i := 1;
  while i < dlg_used do
    dlg[i-1] := dlg[i];
    i := i + 1;
  end;
  dlg_used := dlg_used - 1;
  undefine dlg[dlg_used];
end;

procedure push_wbq(s : Slice; rec : Entry);
begin
  slice[s].wbq[slice[s].wbq_used] := rec;
  slice[s].wbq_used := slice[s].wbq_used + 1;
end;

procedure pop_wbq(s : Slice);
var
  i : 0..WBQ_DEPTH;
begin
  i := 1;
  while i < slice[s].wbq_used do
    slice[s].wbq[i-1] := slice[s].wbq[i];
    i := i + 1;
  end;
  slice[s].wbq_used := slice[s].wbq_used - 1;
  undefine slice[s].wbq[slice[s].wbq_used];
end;

-- Stamp the record with the next tag and put it on the egress
procedure stamp(rec : Entry);
var
  stamped : Entry;
begin
  assert unacked < TAG_COUNT "tag reused before acknowledgement";
  stamped := rec;
  stamped.tag := next_tag;
  next_tag := tag_add(next_tag, 1);
  unacked := unacked + 1;
  egress[egress_used] := stamped;
  egress_used := egress_used + 1;
end;

-- Rotate every tag so that the last acknowledged one is all ones. The serial
-- arithmetic sees only differences, so this is a symmetry of the model, and
-- it cuts the state count eightfold.
procedure rebase();
var
  shift : Tag;
begin
  shift := (acked_tag + TAG_COUNT - ACKED_RESET) % TAG_COUNT;
  acked_tag := ACKED_RESET;
  next_tag := (next_tag + TAG_COUNT - shift) % TAG_COUNT;
  host_last_tag := (host_last_tag + TAG_COUNT - shift) % TAG_COUNT;
  if engine.phase = ACK_WAIT & !engine.acked then
    engine.last_tag := (engine.last_tag + TAG_COUNT - shift) % TAG_COUNT;
  end;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < egress_used then
      egress[i].tag := (egress[i].tag + TAG_COUNT - shift) % TAG_COUNT;
    end;
  end;
  for i := 0 to DLG_DEPTH-1 do
    if i < dlg_used then
      if dlg[i].kind = ACK then
        dlg[i].tag := (dlg[i].tag + TAG_COUNT - shift) % TAG_COUNT;
      end;
    end;
  end;
end;

procedure pop_egress();
var
  i : 0..EGRESS_DEPTH;
begin
  i := 1;
  while i < egress_used do
    egress[i-1] := egress[i];
    i := i + 1;
  end;
  egress_used := egress_used - 1;
  undefine egress[egress_used];
end;

-- Rebuild the full epoch of a record from its parity
function record_epoch(s : Slice; r : Region; p : Parity) : Epoch;
begin
  alias shadow : slice[s].shadow[r] do
    if shadow.open_valid then
      if parity(shadow.open) = p then
        return shadow.open;
      end;
    end;
    if shadow.closing_valid then
      if parity(shadow.closing) = p then
        return shadow.closing;
      end;
    end;
  end;
  error "record of a parity with no live epoch";
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for r : Region do
    host[r].state := H_FREE;
    undefine host[r].open;
    undefine host[r].closing;
    table[r].state := T_FREE;
    undefine table[r].open;
    table[r].closing_valid := false;
    undefine table[r].closing;
    table[r].queued := false;
    fabric[r].granted := false;
    undefine fabric[r].epoch;
    fabric[r].drain_pending := false;
    undefine fabric[r].drain_epoch;
    for s : Slice do
      undefine memory[r][s];
      for p : Parity do
        written[r][s][p] := false;
        lost[r][s][p] := false;
      end;
    end;
  end;

  host_last_tag := TAG_COUNT - 1;
  host_unacked := 0;
  undefine dlg;
  dlg_used := 0;
  write.state := W_IDLE;
  undefine write.region;
  undefine write.slice;
  undefine write.epoch;

  undefine close_queue;
  queue_used := 0;
  engine.phase := IDLE;
  undefine engine.region;
  undefine engine.epoch;
  undefine engine.marker;
  undefine engine.last_tag;
  undefine engine.behind;
  undefine engine.acked;
  next_tag := 0;
  acked_tag := ACKED_RESET;
  unacked := 0;
  stopping := false;
  drain_request := false;
  undefine drain_region;
  ahb_valid := false;
  undefine ahb_region;
  undefine egress;
  egress_used := 0;

  for s : Slice do
    for r : Region do
      slice[s].shadow[r].open_valid := false;
      undefine slice[s].shadow[r].open;
      slice[s].shadow[r].closing_valid := false;
      undefine slice[s].shadow[r].closing;
      slice[s].shadow[r].walked := false;
      for p : Parity do
        slice[s].count[r][p] := 0;
        slice[s].dirty[r][p] := false;
      end;
    end;
    undefine slice[s].wbq;
    slice[s].wbq_used := 0;
    slice[s].walk_active := false;
    undefine slice[s].walk_region;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

ruleset r : Region do
  rule "host sends DELEGATE"
    host[r].state = H_FREE & dlg_used < DLG_DEPTH & !stopping
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := DELEGATE;
    m.region := r;
    m.epoch := 0;
    send_dlg(m);
    host[r].state := H_LIVE;
    host[r].open := 0;
  end;
end;

ruleset r : Region do
  rule "host sends CLOSE"
    host[r].state = H_LIVE & dlg_used < DLG_DEPTH & !stopping
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := CLOSE;
    m.region := r;
    send_dlg(m);
    host[r].state := H_CLOSING;
    host[r].closing := host[r].open;
    host[r].open := next_epoch(host[r].open);
  end;

  rule "host sends REVOKE"
    host[r].state = H_LIVE & dlg_used < DLG_DEPTH & !stopping
  ==>
  var
    m : Message;
  begin
    undefine m;
    m.kind := REVOKE;
    m.region := r;
    send_dlg(m);
    host[r].state := H_REVOKING;
    host[r].closing := host[r].open;
    undefine host[r].open;
  end;
end;

rule "host sends ACK"
  host_unacked > 0 & dlg_used < DLG_DEPTH
==>
var
  m : Message;
begin
  undefine m;
  m.kind := ACK;
  m.tag := host_last_tag;
  m.span := host_unacked;
  send_dlg(m);
  host_unacked := 0;
end;

-- Host takes a record off the egress
rule "host receives a record"
  egress_used > 0
==>
var
  rec : Entry;
  p   : Parity;
begin
  rec := egress[0];
  pop_egress();
  assert rec.tag = tag_add(host_last_tag, 1) "tags out of order";
  host_last_tag := rec.tag;
  host_unacked := host_unacked + 1;
  p := parity(rec.epoch);

  alias h : host[rec.region] do
    if rec.kind = WRITEBACK then
      if !((h.state = H_LIVE | h.state = H_CLOSING) & h.open = rec.epoch)
         & !((h.state = H_CLOSING | h.state = H_REVOKING) & h.closing = rec.epoch) then
        error "WRITEBACK of an epoch that is not live";
      end;

    elsif rec.kind = CLOSED then
      if !(h.state = H_CLOSING | h.state = H_REVOKING) then
        error "CLOSED with no close under way";
      end;
      assert h.closing = rec.epoch "CLOSED for the wrong epoch";

      -- Data seen by the host after CLOSED
      for s : Slice do
        if written[rec.region][s][p] then
          assert !lost[rec.region][s][p] "write of the closed epoch not recorded";
          assert !(write.state != W_IDLE & write.region = rec.region
                   & write.slice = s & write.epoch = rec.epoch)
                 "write of the closed epoch not in memory";
          assert !isundefined(memory[rec.region][s]) "line never reached memory";
          assert memory[rec.region][s] = rec.epoch
                 | (h.state = H_CLOSING & memory[rec.region][s] = h.open
                    & written[rec.region][s][parity(h.open)])
                 "host reads a stale line";
        end;
        written[rec.region][s][p] := false;
        lost[rec.region][s][p] := false;
      end;

      if h.state = H_CLOSING then
        h.state := H_LIVE;
      else
        h.state := H_FREE;
        undefine h.open;
      end;
      undefine h.closing;

    else
      error "unexpected record on the egress";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Delegation port
-- ----------------------------------------------------------------------------

rule "agent takes a delegation message"
  dlg_used > 0
==>
var
  m : Message;
begin
  m := dlg[0];
  pop_dlg();

  if m.kind = ACK then
    assert m.span <= unacked "ACK beyond the last tag";
    acked_tag := m.tag;
    unacked := unacked - m.span;
    if engine.phase = ACK_WAIT & !engine.acked then
      if engine.behind > m.span then
        engine.behind := engine.behind - m.span;
      else
        engine.behind := 0;
      end;
      check_last_tag();
    end;
    rebase();

  else
    alias t : table[m.region] do
      if m.kind = DELEGATE then
        if t.state != T_FREE then
          error "DELEGATE on a live region";
        end;
        t.state := T_LIVE;
        t.open := m.epoch;
        broadcast(m.region);

      else
        if t.state != T_LIVE | t.closing_valid then
          error "CLOSE or REVOKE on a region that cannot close";
        end;
        t.closing_valid := true;
        t.closing := t.open;
        if m.kind = CLOSE then
          t.open := next_epoch(t.open);
        else
          t.state := T_REVOKING;
          undefine t.open;
        end;
        t.queued := true;
        close_queue[queue_used] := m.region;
        queue_used := queue_used + 1;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Close engine
-- ----------------------------------------------------------------------------

rule "close engine starts a close"
  engine.phase = IDLE & queue_used > 0
==>
var
  r : Region;
  i : 0..REGION_COUNT;
begin
  r := close_queue[0];
  i := 1;
  while i < queue_used do
    close_queue[i-1] := close_queue[i];
    i := i + 1;
  end;
  queue_used := queue_used - 1;
  undefine close_queue[queue_used];
  table[r].queued := false;

  broadcast(r);
  drain_request := true;
  drain_region := r;
  engine.region := r;
  engine.epoch := table[r].closing;
  if DRAIN_CONFIRM then
    engine.phase := DRAIN_WAIT;
  else
    engine.phase := COUNT_WAIT;
  end;
end;

rule "close engine takes a DRAIN write"
  ahb_valid
==>
begin
  if engine.phase != DRAIN_WAIT then
    error "DRAIN with no close waiting for it";
  end;
  assert ahb_region = engine.region "DRAIN for the wrong region";
  engine.phase := COUNT_WAIT;
  ahb_valid := false;
  undefine ahb_region;
end;

rule "close engine broadcasts the walk"
  engine.phase = COUNT_WAIT & counts_zero(engine.region, parity(engine.epoch))
==>
begin
  engine.phase := WALK;
  for s : Slice do
    engine.marker[s] := false;
    assert !slice[s].walk_active "walk already under way";
    slice[s].walk_active := true;
    slice[s].walk_region := engine.region;
    slice[s].shadow[engine.region].walked := true;
  end;
end;

rule "close engine sends CLOSED"
  closed_ready() & stamp_open() & egress_used < EGRESS_DEPTH
==>
var
  rec : Entry;
  r   : Region;
  e   : Epoch;
begin
  r := engine.region;
  e := engine.epoch;

  -- Ownership at the close
  for s : Slice do
    assert !(write.state = W_ACCEPTED & write.region = r & write.slice = s
             & write.epoch = e)
           "CLOSED before a write of the epoch completed";
    assert !slice[s].dirty[r][parity(e)] "CLOSED with a record of the epoch left";
    for i := 0 to WBQ_DEPTH-1 do
      if i < slice[s].wbq_used then
        assert !(slice[s].wbq[i].region = r & slice[s].wbq[i].epoch = e)
               "CLOSED ahead of a record of the epoch";
      end;
    end;
  end;

  undefine rec;
  rec.kind := CLOSED;
  rec.region := r;
  rec.epoch := e;
  stamp(rec);

  table[r].closing_valid := false;
  undefine table[r].closing;
  if table[r].state = T_REVOKING then
    table[r].state := T_FREE;
  end;
  broadcast(r);

  engine.phase := IDLE;
  undefine engine.region;
  undefine engine.epoch;
  undefine engine.marker;
  undefine engine.last_tag;
  undefine engine.behind;
  undefine engine.acked;
end;

-- ----------------------------------------------------------------------------
-- Sequence stage
-- ----------------------------------------------------------------------------

ruleset s : Slice do
  rule "sequence stage stamps a WRITEBACK"
    slice[s].wbq_used > 0 & stamp_open() & egress_used < EGRESS_DEPTH
    & slice[s].wbq[0].kind = WRITEBACK & !closed_ready()
  ==>
  var
    rec : Entry;
  begin
    rec := slice[s].wbq[0];
    if engine.phase = ACK_WAIT then
      if engine.region = rec.region & engine.epoch = rec.epoch then
        error "WRITEBACK of the epoch after its last tag";
      end;
    end;
    pop_wbq(s);
    stamp(rec);
  end;

  rule "sequence stage takes a marker"
    slice[s].wbq_used > 0 & slice[s].wbq[0].kind = MARKER
  ==>
  var
    rec : Entry;
  begin
    rec := slice[s].wbq[0];
    if engine.phase != WALK then
      error "marker with no walk under way";
    end;
    assert rec.region = engine.region & rec.epoch = engine.epoch "marker for the wrong epoch";
    assert !engine.marker[s] "second marker from one slice";
    engine.marker[s] := true;
    pop_wbq(s);
    if forall x : Slice do engine.marker[x] end then
      engine.phase := ACK_WAIT;
      engine.last_tag := (next_tag + TAG_COUNT - 1) % TAG_COUNT;
      engine.behind := unacked;
      engine.acked := false;
      check_last_tag();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

procedure accept(s : Slice; r : Region);
var
  e        : Epoch;
  p        : Parity;
  recorded : boolean;
begin
  e := write.epoch;
  p := parity(e);
  assert slice[s].count[r][p] < COUNT_MAX "in-flight count overflow";
  slice[s].count[r][p] := slice[s].count[r][p] + 1;
  write.state := W_ACCEPTED;

  -- E1 epoch check
  recorded := false;
  alias shadow : slice[s].shadow[r] do
    if shadow.open_valid then
      if shadow.open = e then
        recorded := true;
      end;
    end;
    if shadow.closing_valid then
      if shadow.closing = e & !shadow.walked then
        recorded := true;
      end;
    end;
  end;

  if recorded then
    slice[s].dirty[r][p] := true;
  elsif DRAIN_CONFIRM then
    error "notification rejected (ERR_LATE, ERR_EPOCH or ERR_NOT_DELEGATED)";
  else
    lost[r][s][p] := true;
  end;
end;

procedure evict(s : Slice; r : Region; p : Parity);
var
  rec : Entry;
begin
  undefine rec;
  rec.kind := WRITEBACK;
  rec.region := r;
  rec.slice := s;
  rec.epoch := record_epoch(s, r, p);
  push_wbq(s, rec);
  slice[s].dirty[r][p] := false;
end;

ruleset s : Slice; r : Region do
  rule "slice accepts a notification"
    write.state = W_SENT & write.region = r & write.slice = s
  ==>
  begin
    accept(s, r);
  end;
end;

-- A notification that misses in a full set evicts the oldest way, here the
-- record of its own line under the other parity.
ruleset s : Slice; r : Region do
  rule "slice accepts a notification and evicts a record"
    write.state = W_SENT & write.region = r & write.slice = s
    & slice[s].dirty[r][1 - parity(write.epoch)] & slice[s].wbq_used < WBQ_DEPTH
  ==>
  begin
    evict(s, r, 1 - parity(write.epoch));
    accept(s, r);
  end;
end;

ruleset s : Slice do
  rule "slice walks a record"
    slice[s].walk_active & slice[s].wbq_used < WBQ_DEPTH
  ==>
  var
    rec : Entry;
    r   : Region;
    e   : Epoch;
  begin
    r := slice[s].walk_region;
    e := slice[s].shadow[r].closing;
    undefine rec;
    rec.region := r;
    rec.slice := s;
    rec.epoch := e;
    if slice[s].dirty[r][parity(e)] then
      rec.kind := WRITEBACK;
      slice[s].dirty[r][parity(e)] := false;
    else
      rec.kind := MARKER;
      slice[s].walk_active := false;
      undefine slice[s].walk_region;
    end;
    push_wbq(s, rec);
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric
-- ----------------------------------------------------------------------------

-- The fabric starts on a region only once the delegation has reached the
-- slices, which the broadcast's fixed latency guarantees.
ruleset r : Region do
  rule "fabric starts on a region"
    !fabric[r].granted & table[r].state = T_LIVE & !table[r].closing_valid
    & !fabric[r].drain_pending & !stopping
  ==>
  begin
    fabric[r].granted := true;
    fabric[r].epoch := table[r].open;
  end;
end;

rule "fabric takes the drain request"
  drain_request
==>
var
  r : Region;
begin
  r := drain_region;
  drain_request := false;
  undefine drain_region;
  if fabric[r].granted then
    if table[r].state = T_LIVE then
      fabric[r].epoch := table[r].open;
    else
      fabric[r].granted := false;
      undefine fabric[r].epoch;
    end;
  end;
  if DRAIN_CONFIRM then
    fabric[r].drain_pending := true;
    fabric[r].drain_epoch := table[r].closing;
  end;
end;

ruleset r : Region do
  rule "fabric writes DRAIN"
    fabric[r].drain_pending & !ahb_valid
    & !(write.state = W_SENT & write.region = r & write.epoch = fabric[r].drain_epoch)
  ==>
  begin
    ahb_valid := true;
    ahb_region := r;
    fabric[r].drain_pending := false;
    undefine fabric[r].drain_epoch;
  end;
end;

ruleset r : Region; s : Slice do
  rule "fabric sends a notification"
    fabric[r].granted & write.state = W_IDLE & !stopping
  ==>
  begin
    write.state := W_SENT;
    write.region := r;
    write.slice := s;
    write.epoch := fabric[r].epoch;
    written[r][s][parity(fabric[r].epoch)] := true;
  end;

  -- The write reaches memory, and its completion reaches the counter, in one
  -- step. The completion port's own timing is in the pipeline model.
  rule "fabric completes a write"
    write.state = W_ACCEPTED & write.region = r & write.slice = s
  ==>
  begin
    memory[r][s] := write.epoch;
    alias count : slice[s].count[r][parity(write.epoch)] do
      if count = 0 then
        error "completion on a zero count (ERR_CPL_ZERO)";
      end;
      count := count - 1;
    end;
    write.state := W_IDLE;
    undefine write.region;
    undefine write.slice;
    undefine write.epoch;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tag window holds"
  unacked < TAG_STOP;

invariant "one closing epoch per region"
  forall r : Region do
    table[r].queued -> table[r].closing_valid
  end;

invariant "at most one walk per slice"
  forall s : Slice do
    slice[s].walk_active -> engine.phase = WALK
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- Once the host sends no more delegation changes and the fabric starts no
-- more writes, every path ends. The checker's deadlock search then fails on
-- any end state in which work is left, such as a close that never finishes.
rule "host and fabric stop"
  !stopping
==>
begin
  stopping := true;
end;

function quiescent() : boolean;
begin
  return engine.phase = IDLE & queue_used = 0 & dlg_used = 0 & egress_used = 0
         & !drain_request & !ahb_valid & host_unacked = 0
         & write.state = W_IDLE
         & forall r : Region do !fabric[r].drain_pending end
         & forall s : Slice do
             slice[s].wbq_used = 0 & !slice[s].walk_active
           end;
end;

rule "quiescent"
  stopping & quiescent()
==>
begin
end;
