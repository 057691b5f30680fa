-- ============================================================================
-- vls_messages.m : pair tracker protocol at message level
-- ============================================================================
--
-- One subchannel with one pair row (lines 0 and 1, the two halves of one
-- line pair) and one line of an unpaired region (line 2), which takes one
-- data value only. The row starts either UNPAIRED, with a conversion that
-- firmware may start at any point, or PAIRED. A burst is one message. The
-- row is one conversion window, and each half has its own map entry with
-- its converted flag and its pending bit. On each path at most one of
-- these happens: a core reset after the window's reads, a core reset
-- during a paired write, or a flagged conversion read.
--
-- Left out: cycles, beats and the lane pipeline, data-path errors other
-- than that flag, uncorrectable pairs, map parity, resets during the
-- window's reads, outside a window or a paired write, or during a
-- recovery, BIST, the register block, the other subchannel, and other
-- rows, columns and windows.
--
-- A cell carries its data bit, its format and, when paired, the pair data
-- that its check symbols were made from. A pair decodes clean only when both
-- halves are paired and encode the data that they carry.

-- ============================================================================
-- Sizes and ordering rules
-- ============================================================================

const
  ENTRY_COUNT    : 2;
  CREDIT_COUNT   : 2;
  FE_TAG_COUNT   : 2;
  RSP_QUEUE_SIZE : 1;
  TAG_COUNT      : FE_TAG_COUNT + 2 * ENTRY_COUNT;

  -- true as specified, false to show the counterexample
  RETIRE_AT_WDONE   : true;
  BOUNDARY_AT_WDONE : true;
  DRAIN_FROM_LOOKUP : true;
  DRAIN_UNTIL_WDONE : true;
  MARK_BEFORE_WRITE : true;
  UNMARKED_FIRST    : true;
  STALE_DROPPED     : true;
  REWRITE_MARKED    : true;

  -- core resets in a window and in a paired write, and flagged conversion
  -- reads, on one path
  CORE_RESETS  : 1;
  WRITE_RESETS : 1;
  READ_FLAGS   : 1;

  -- pair entry of the conversion window
  CONV_ENTRY  : 0;

  -- true takes entries in turn instead of any free one
  ALLOCATE_IN_TURN  : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_t      : 0..2;
  half_t      : 0..1;
  value_t     : 0..1;
  fe_tag_t    : 0..FE_TAG_COUNT - 1;
  entry_t     : 0..ENTRY_COUNT - 1;
  tag_t       : 0..TAG_COUNT - 1;
  queue_t     : 0..CREDIT_COUNT - 1;
  response_i  : 0..RSP_QUEUE_SIZE - 1;
  value_set_t : array [value_t] of boolean;

  cell_t : record
    data   : value_t;
    paired : boolean;
    code   : array [half_t] of value_t;
  end;

  burst_t : record
    tag  : tag_t;
    cell : cell_t;
    err  : boolean;
  end;

  command_t : record
    valid : boolean;
    line  : line_t;
    write : boolean;
    raw   : boolean;
  end;

  buffered_t : record
    valid : boolean;
    cell  : cell_t;
  end;

  request_t : record
    line  : line_t;
    write : boolean;
    value : value_t;
  end;

  response_t : record
    fe    : fe_tag_t;
    write : boolean;
    value : value_t;
  end;

  pass_phase_t  : enum { PASS_IDLE, PASS_SENT, PASS_DONE };
  entry_kind_t  : enum { FREE, READ, WRITE, REWRITE, CONVERT };
  entry_phase_t : enum { FETCH, DISCARD, WRITE_BACK, WAIT_DONE, COMMIT };
  slot_kind_t   : enum { EMPTY, NEW_DATA, FIRST_HALF, ENCODED };
  conv_phase_t  : enum { CONV_IDLE, CONV_DRAIN, CONV_BUSY, CONV_RECOVER, CONV_DONE };

  -- map entry of the region of one half
  map_word_t : record
    converted : boolean;
    pending   : boolean;
  end;

  -- write that the scheduler kept over a reset
  stale_t : record
    valid : boolean;
    line  : line_t;
    cell  : cell_t;
  end;

  slot_t : record
    kind : slot_kind_t;
    half : half_t;
    cell : cell_t;
  end;

  -- sent and got are read commands and halves in FETCH, write commands and
  -- wdone in WRITE_BACK and WAIT_DONE
  entry_rec_t : record
    kind  : entry_kind_t;
    phase : entry_phase_t;
    fe    : fe_tag_t;
    half  : half_t;
    sent  : array [half_t] of boolean;
    got   : array [half_t] of boolean;
    slot  : array [half_t] of slot_t;
  end;

  ghost_t : record
    busy    : boolean;
    passed  : boolean;
    allowed : value_set_t;
    older   : array [fe_tag_t] of boolean;
  end;

  line_ghost_t : record
    writes : 0..FE_TAG_COUNT;
    stable : value_set_t;
    seen   : value_set_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- front end and intake
  request      : array [fe_tag_t] of request_t;
  intake       : array [fe_tag_t] of fe_tag_t;
  intake_count : 0..FE_TAG_COUNT;
  looked_up    : boolean;
  head_paired  : boolean;

  -- tracker
  pass           : array [fe_tag_t] of pass_phase_t;
  entry          : array [entry_t] of entry_rec_t;
  credits        : 0..CREDIT_COUNT;
  credit_return  : 0..CREDIT_COUNT;
  skid           : burst_t;
  skid_full      : boolean;
  write_queue    : array [queue_t] of burst_t;
  write_count    : 0..CREDIT_COUNT;
  response       : array [response_i] of response_t;
  response_count : 0..RSP_QUEUE_SIZE;
  conv           : conv_phase_t;
  last_entry     : entry_t;

  -- kept over a core reset: the map entries, the conversion entry's slots
  -- and the slots of a held paired write
  map_word          : array [half_t] of map_word_t;
  journal           : array [half_t] of cell_t;
  resets_left       : 0..CORE_RESETS;
  write_resets_left : 0..WRITE_RESETS;
  flags_left        : 0..READ_FLAGS;

  -- scheduler, data path and DRAM
  scheduled    : array [tag_t] of command_t;
  write_buffer : array [tag_t] of buffered_t;
  read_queue   : array [queue_t] of burst_t;
  read_count   : 0..CREDIT_COUNT;
  dram         : array [line_t] of cell_t;
  stale        : array [tag_t] of stale_t;

  -- checks only
  ghost         : array [fe_tag_t] of ghost_t;
  line_ghost    : array [line_t] of line_ghost_t;
  rmw_responded : boolean;
  quiet         : boolean;

-- ============================================================================
-- Tags and lines
-- ============================================================================

function PassTag(t : fe_tag_t) : tag_t;
begin
  return t;
end;

function PairTag(e : entry_t; h : half_t) : tag_t;
begin
  return FE_TAG_COUNT + 2 * e + h;
end;

function IsPairTag(g : tag_t) : boolean;
begin
  return g >= FE_TAG_COUNT;
end;

function TagEntry(g : tag_t) : entry_t;
begin
  return (g - FE_TAG_COUNT) / 2;
end;

function TagHalf(g : tag_t) : half_t;
begin
  return (g - FE_TAG_COUNT) % 2;
end;

function InRow(l : line_t) : boolean;
begin
  return l != 2;
end;

function WriteQueued(g : tag_t) : boolean;
begin
  for i : queue_t do
    if i < write_count & write_queue[i].tag = g then
      return true;
    endif;
  endfor;
  return false;
end;

function TagInUse(g : tag_t) : boolean;
begin
  if scheduled[g].valid | write_buffer[g].valid | WriteQueued(g) then
    return true;
  endif;
  if skid_full & skid.tag = g then
    return true;
  endif;
  for i : queue_t do
    if i < read_count & read_queue[i].tag = g then
      return true;
    endif;
  endfor;
  return false;
end;

function ScheduledCount() : 0..TAG_COUNT;
var n : 0..TAG_COUNT;
begin
  n := 0;
  for g : tag_t do
    if scheduled[g].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Tracker functions
-- ============================================================================

function Quiescent() : boolean;
begin
  return intake_count = 0 & response_count = 0 & !skid_full
       & (forall e : entry_t do entry[e].kind = FREE endforall)
       & (forall t : fe_tag_t do pass[t] = PASS_IDLE endforall)
       & conv != CONV_DRAIN & conv != CONV_BUSY & conv != CONV_RECOVER;
end;

-- no write of any kind is in flight, or still to be sent by an entry
function WritesSettled() : boolean;
begin
  return write_count = 0
       & (forall g : tag_t do
            !(scheduled[g].valid & scheduled[g].write) & !write_buffer[g].valid & !stale[g].valid
          endforall)
       & (forall e : entry_t do
            entry[e].kind = FREE | entry[e].phase != WRITE_BACK
          endforall);
end;

-- a core reset in a window or a flagged read has happened on this path
function Interrupted() : boolean;
begin
  return resets_left < CORE_RESETS | flags_left < READ_FLAGS;
end;

-- A paired write is held through a core reset from its encode pass until
-- wdone has come for both writes. The model encodes when the second half
-- arrives, so the hold starts with WRITE_BACK.
function Held(e : entry_t) : boolean;
begin
  return (entry[e].kind = WRITE | entry[e].kind = REWRITE)
       & (entry[e].phase = WRITE_BACK
          | (entry[e].phase = WAIT_DONE & !(entry[e].got[0] & entry[e].got[1])));
end;

function InPairedWrite() : boolean;
begin
  return exists e : entry_t do entry[e].kind = WRITE endexists;
end;

-- the front end is held while the block writes a window or a pair again
function Recovering() : boolean;
begin
  return conv = CONV_RECOVER | exists e : entry_t do entry[e].kind = REWRITE endexists;
end;

function Marked() : boolean;
begin
  return map_word[0].pending & map_word[1].pending;
end;

function AnyPending() : boolean;
begin
  return map_word[0].pending | map_word[1].pending;
end;

function PairBusy() : boolean;
begin
  return exists e : entry_t do entry[e].kind != FREE endexists;
end;

function FirstSlot(e : entry_t) : half_t;
begin
  if entry[e].kind = WRITE then
    return 1 - entry[e].half;
  endif;
  return 0;
end;

function EarlyRetire(e : entry_t) : boolean;
begin
  if entry[e].kind = WRITE then
    return !RETIRE_AT_WDONE;
  endif;
  return !BOUNDARY_AT_WDONE;
end;

function ResponseRoom() : boolean;
begin
  return response_count < RSP_QUEUE_SIZE;
end;

function Launchable(e : entry_t) : boolean;
begin
  return entry[e].kind != READ | ResponseRoom();
end;

function Clean(half0 : cell_t; half1 : cell_t) : boolean;
begin
  return half0.paired & half1.paired
       & half0.code[0] = half0.data & half0.code[1] = half1.data
       & half1.code[0] = half0.data & half1.code[1] = half1.data;
end;

-- the old value of a line, or one that a request writes or may have written
function MayHold(l : line_t; v : value_t) : boolean;
begin
  if line_ghost[l].stable[v] | line_ghost[l].seen[v] then
    return true;
  endif;
  return exists t : fe_tag_t do
           ghost[t].busy & request[t].write & request[t].line = l & request[t].value = v
         endexists;
end;

-- a pass-through request counts from its lookup until it has responded
function PassOutstanding() : boolean;
begin
  for t : fe_tag_t do
    if pass[t] = PASS_SENT then
      if DRAIN_UNTIL_WDONE | !request[t].write | WriteQueued(PassTag(t)) then
        return true;
      endif;
    endif;
    if pass[t] = PASS_DONE & DRAIN_UNTIL_WDONE then
      return true;
    endif;
  endfor;
  if DRAIN_FROM_LOOKUP & intake_count > 0 & looked_up then
    if !head_paired then
      return true;
    endif;
  endif;
  return false;
end;

function ReadPortReady(b : burst_t) : boolean;
var e : entry_t;
    h : half_t;
begin
  if !IsPairTag(b.tag) then
    if pass[b.tag] = PASS_SENT & !request[b.tag].write then
      return !skid_full;
    endif;
    return true;
  endif;
  e := TagEntry(b.tag);
  h := TagHalf(b.tag);
  if entry[e].kind = FREE | entry[e].phase = DISCARD then
    return true;
  endif;
  if entry[e].phase != FETCH | !entry[e].sent[h] | entry[e].got[h] | !entry[e].got[1 - h] then
    return true;
  endif;
  return !skid_full;
end;

procedure Free(e : entry_t);
begin
  undefine entry[e];
  entry[e].kind := FREE;
end;

function Allocatable(e : entry_t) : boolean;
begin
  if entry[e].kind != FREE then
    return false;
  endif;
  if ALLOCATE_IN_TURN then
    return e = (last_entry + 1) % ENTRY_COUNT;
  endif;
  return true;
end;

procedure PushResponse(t : fe_tag_t; write : boolean; value : value_t);
begin
  assert ResponseRoom() "response queue overflow";
  response[response_count].fe    := t;
  response[response_count].write := write;
  if !write then
    response[response_count].value := value;
  endif;
  response_count := response_count + 1;
end;

procedure SendCommand(g : tag_t; l : line_t; write : boolean; raw : boolean);
begin
  assert credits > 0 "command sent without a credit";
  if TagInUse(g) then
    error "command tag is still in use";
  endif;
  credits := credits - 1;
  scheduled[g].valid := true;
  scheduled[g].line  := l;
  scheduled[g].write := write;
  scheduled[g].raw   := raw;
end;

procedure QueueWrite(g : tag_t; c : cell_t);
begin
  assert write_count < CREDIT_COUNT "write queue overflow";
  write_queue[write_count].tag  := g;
  write_queue[write_count].cell := c;
  undefine write_queue[write_count].err;
  write_count := write_count + 1;
end;

procedure PopIntake();
begin
  for i : fe_tag_t do
    if i + 1 < intake_count then
      intake[i] := intake[i + 1];
    endif;
  endfor;
  intake_count := intake_count - 1;
  undefine intake[intake_count];
  looked_up := false;
  undefine head_paired;
end;

procedure Encode(e : entry_t; data0 : value_t; data1 : value_t);
begin
  for h : half_t do
    entry[e].slot[h].kind        := ENCODED;
    entry[e].slot[h].half        := h;
    entry[e].slot[h].cell.paired := true;
    entry[e].slot[h].cell.code[0] := data0;
    entry[e].slot[h].cell.code[1] := data1;
  endfor;
  entry[e].slot[0].cell.data := data0;
  entry[e].slot[1].cell.data := data1;
  if entry[e].kind = CONVERT then
    journal[0] := entry[e].slot[0].cell;
    journal[1] := entry[e].slot[1].cell;
  endif;
  entry[e].phase := WRITE_BACK;
  entry[e].sent[0] := false;
  entry[e].sent[1] := false;
  entry[e].got[0]  := false;
  entry[e].got[1]  := false;
end;

-- second half meets the stored first half in the lanes
procedure Decode(e : entry_t; b : burst_t);
var h     : half_t;
    s     : half_t;
    half0 : cell_t;
    half1 : cell_t;
    data0 : value_t;
    data1 : value_t;
begin
  h := TagHalf(b.tag);
  s := FirstSlot(e);
  assert entry[e].slot[s].kind = FIRST_HALF "first half missing at decode";
  if h = 0 then
    half0 := b.cell;
    half1 := entry[e].slot[s].cell;
  else
    half0 := entry[e].slot[s].cell;
    half1 := b.cell;
  endif;

  if entry[e].kind = CONVERT then
    if half0.paired | half1.paired then
      error "conversion read a line that is already paired";
    endif;
  elsif !Clean(half0, half1) then
    error "pair decoded from halves of mixed formats or of different writes";
  endif;
  data0 := half0.data;
  data1 := half1.data;

  switch entry[e].kind
  case READ:
    if entry[e].half = 0 then
      PushResponse(entry[e].fe, false, data0);
    else
      PushResponse(entry[e].fe, false, data1);
    endif;
    Free(e);
  case WRITE:
    if entry[e].half = 0 then
      data0 := entry[e].slot[0].cell.data;
    else
      data1 := entry[e].slot[1].cell.data;
    endif;
    Encode(e, data0, data1);
  case CONVERT:
    Encode(e, data0, data1);
  endswitch;
end;

procedure TakeBurst(b : burst_t);
var t : fe_tag_t;
    e : entry_t;
    h : half_t;
    s : half_t;
begin
  -- pass-through read
  if !IsPairTag(b.tag) then
    t := b.tag;
    if pass[t] != PASS_SENT | request[t].write then
      error "read burst whose pass-through tag has no read outstanding";
    endif;
    if b.err then
      error "pass-through read saw a paired line";
    endif;
    if ResponseRoom() then
      PushResponse(t, false, b.cell.data);
      pass[t] := PASS_IDLE;
    else
      assert !skid_full "skid overflow";
      skid      := b;
      skid_full := true;
    endif;
    return;
  endif;

  -- pair half
  e := TagEntry(b.tag);
  h := TagHalf(b.tag);
  if entry[e].kind = FREE then
    error "read burst for a free entry";
  endif;
  if entry[e].phase = DISCARD & entry[e].sent[h] & !entry[e].got[h] then
    entry[e].got[h] := true;
    if entry[e].got[1 - h] then
      Free(e);
      conv := CONV_IDLE;
    endif;
    return;
  endif;
  if entry[e].phase != FETCH | !entry[e].sent[h] | entry[e].got[h] then
    error "read burst for a half that is not expected";
  endif;
  if b.err then
    error "conversion read a line that is already paired";
  endif;
  entry[e].got[h] := true;

  if !entry[e].got[1 - h] then
    s := FirstSlot(e);
    if entry[e].slot[s].kind != EMPTY then
      error "first half overwrites a slot in use";
    endif;
    entry[e].slot[s].kind := FIRST_HALF;
    entry[e].slot[s].half := h;
    entry[e].slot[s].cell := b.cell;
  elsif Launchable(e) & !skid_full then
    Decode(e, b);
  else
    assert !skid_full "skid overflow";
    skid      := b;
    skid_full := true;
  endif;
end;

procedure WriteDone(g : tag_t);
var t : fe_tag_t;
    e : entry_t;
    h : half_t;
begin
  if !IsPairTag(g) then
    t := g;
    if pass[t] != PASS_SENT | !request[t].write then
      error "wdone whose pass-through tag has no write outstanding";
    endif;
    pass[t] := PASS_DONE;
    return;
  endif;

  -- an entry that retires at write-out drops its late wdone
  e := TagEntry(g);
  h := TagHalf(g);
  if entry[e].kind = FREE then
    if RETIRE_AT_WDONE & BOUNDARY_AT_WDONE then
      error "wdone for a free entry";
    endif;
  elsif entry[e].phase = FETCH | !entry[e].sent[h] | entry[e].got[h] then
    if RETIRE_AT_WDONE & BOUNDARY_AT_WDONE then
      error "wdone for a half that is not expected";
    endif;
  else
    entry[e].got[h] := true;
  endif;
end;

-- ============================================================================
-- Front end
-- ============================================================================

procedure Arrive(t : fe_tag_t);
var l : line_t;
begin
  l := request[t].line;
  intake[intake_count] := t;
  intake_count := intake_count + 1;

  -- requests to the pair that are still outstanding are older
  for u : fe_tag_t do
    ghost[t].older[u] := false;
    if ghost[u].busy then
      ghost[t].older[u] := InRow(l) & InRow(request[u].line);
    endif;
  endfor;

  -- values that a read may return
  if request[t].write then
    for u : fe_tag_t do
      if ghost[u].busy then
        if !request[u].write & request[u].line = l then
          ghost[u].allowed[request[t].value] := true;
        endif;
      endif;
    endfor;
    line_ghost[l].writes := line_ghost[l].writes + 1;
  else
    for v : value_t do
      ghost[t].allowed[v] := line_ghost[l].stable[v] | line_ghost[l].seen[v];
    endfor;
    for u : fe_tag_t do
      if ghost[u].busy then
        if request[u].write & request[u].line = l then
          ghost[t].allowed[request[u].value] := true;
        endif;
      endif;
    endfor;
  endif;
  ghost[t].busy := true;
end;

ruleset t : fe_tag_t; l : line_t do
  rule "front end sends a read"
    !quiet & !ghost[t].busy & !Recovering()
  ==>
  begin
    request[t].line  := l;
    request[t].write := false;
    Arrive(t);
  end;

  ruleset v : value_t do
    rule "front end sends a write"
      !quiet & !ghost[t].busy & !Recovering() & (InRow(l) | v = 0)
    ==>
    begin
      request[t].line  := l;
      request[t].write := true;
      request[t].value := v;
      Arrive(t);
    end;
  end;
end;

-- Once the front end stops, every rule moves a message on, so each path
-- ends, and a path that ends anywhere but quiescent is reported as deadlock.
rule "front end stops sending"
  !quiet
==>
begin
  quiet := true;
end;

rule "front end resumes"
  quiet & Quiescent()
==>
begin
  quiet := false;
end;

rule "front end takes a response"
  response_count > 0
==>
var r : response_t;
    t : fe_tag_t;
    l : line_t;
begin
  r := response[0];
  for i : response_i do
    if i + 1 < response_count then
      response[i] := response[i + 1];
    endif;
  endfor;
  response_count := response_count - 1;
  undefine response[response_count];
  t := r.fe;
  l := request[t].line;
  assert ghost[t].busy "response for a free front-end tag";

  -- order within the pair
  for u : fe_tag_t do
    if ghost[t].older[u] & ghost[u].busy then
      if !(ghost[t].passed & ghost[u].passed) then
        error "response overtakes an earlier request to the same pair";
      endif;
    endif;
  endfor;

  -- data
  if r.write then
    line_ghost[l].writes := line_ghost[l].writes - 1;
    line_ghost[l].seen[request[t].value] := true;
    if line_ghost[l].writes = 0 then
      line_ghost[l].stable := line_ghost[l].seen;
      for v : value_t do
        line_ghost[l].seen[v] := false;
      endfor;
    endif;
  elsif !ghost[t].allowed[r.value] then
    error "read returned a value that its line never held";
  endif;

  -- tag is free again
  undefine ghost[t];
  ghost[t].busy := false;
  for u : fe_tag_t do
    if ghost[u].busy then
      ghost[u].older[t] := false;
    endif;
  endfor;
  undefine request[t];
  rmw_responded := false;
end;

-- ============================================================================
-- Intake
-- ============================================================================

-- the sequencer holds every new lookup while it drains, and the row's own
-- requests until the row is done
rule "intake looks up the map"
  intake_count > 0 & !looked_up & conv != CONV_DRAIN
  & !(conv = CONV_BUSY & InRow(request[intake[0]].line))
==>
begin
  looked_up   := true;
  head_paired := InRow(request[intake[0]].line);
  if head_paired then
    head_paired := map_word[request[intake[0]].line].converted;
  endif;
  ghost[intake[0]].passed := !head_paired;
end;

rule "intake sends a pass-through command"
  intake_count > 0 & looked_up & !head_paired & credits > 0
==>
var t : fe_tag_t;
    c : cell_t;
begin
  t := intake[0];
  SendCommand(PassTag(t), request[t].line, request[t].write, false);
  pass[t] := PASS_SENT;
  if request[t].write then
    c.data   := request[t].value;
    c.paired := false;
    undefine c.code;
    QueueWrite(PassTag(t), c);
  endif;
  PopIntake();
end;

ruleset e : entry_t do
  rule "intake takes a pair entry"
    intake_count > 0 & looked_up & head_paired & Allocatable(e) & !PairBusy()
  ==>
  var t : fe_tag_t;
  begin
    t := intake[0];
    undefine entry[e];
    entry[e].phase   := FETCH;
    entry[e].fe      := t;
    entry[e].half    := request[t].line;
    entry[e].sent[0] := false;
    entry[e].sent[1] := false;
    entry[e].got[0]  := false;
    entry[e].got[1]  := false;
    entry[e].slot[0].kind := EMPTY;
    entry[e].slot[1].kind := EMPTY;
    if ALLOCATE_IN_TURN then
      last_entry := e;
    endif;
    if request[t].write then
      entry[e].kind := WRITE;
      entry[e].slot[request[t].line].kind      := NEW_DATA;
      entry[e].slot[request[t].line].half      := request[t].line;
      entry[e].slot[request[t].line].cell.data := request[t].value;
    else
      entry[e].kind := READ;
    endif;
    PopIntake();
  end;
end;

-- ============================================================================
-- Pair entries
-- ============================================================================

ruleset e : entry_t; h : half_t do
  rule "entry sends a read command"
    entry[e].kind != FREE & entry[e].phase = FETCH & !entry[e].sent[h] & credits > 0
  ==>
  begin
    SendCommand(PairTag(e, h), h, false, entry[e].kind != CONVERT);
    entry[e].sent[h] := true;
  end;

  rule "entry sends a write command"
    entry[e].kind != FREE & entry[e].phase = WRITE_BACK & !entry[e].sent[h] & credits > 0
    & (entry[e].kind != CONVERT | conv = CONV_RECOVER | !MARK_BEFORE_WRITE | Marked())
  ==>
  begin
    assert entry[e].slot[h].kind = ENCODED "write-back without its encoded half";
    SendCommand(PairTag(e, h), h, true, true);
    QueueWrite(PairTag(e, h), entry[e].slot[h].cell);

    -- a paired write keeps its slots for a write-out after a core reset
    if entry[e].kind = CONVERT then
      undefine entry[e].slot[h];
      entry[e].slot[h].kind := EMPTY;
    endif;
    entry[e].sent[h] := true;
    if entry[e].sent[0] & entry[e].sent[1] then
      entry[e].phase := WAIT_DONE;
    endif;
  end;
end;

ruleset e : entry_t do
  rule "entry completes its write-back"
    entry[e].kind != FREE & entry[e].phase = WAIT_DONE
    & ((entry[e].got[0] & entry[e].got[1])
       | (EarlyRetire(e) & !WriteQueued(PairTag(e, 0)) & !WriteQueued(PairTag(e, 1))))
    & (entry[e].kind != WRITE | ResponseRoom())
  ==>
  begin
    if entry[e].kind = WRITE then
      PushResponse(entry[e].fe, true, 0);
      rmw_responded := true;
      Free(e);
    elsif entry[e].kind = REWRITE then
      Free(e);
    else
      -- First commit write. It goes to an entry that is not pending, if
      -- one is not, so that the other stays pending until it is written.
      if UNMARKED_FIRST & map_word[0].pending & !map_word[1].pending then
        entry[e].half := 0;
      else
        entry[e].half := 1;
      endif;
      map_word[1 - entry[e].half].converted := true;
      map_word[1 - entry[e].half].pending   := false;
      entry[e].phase := COMMIT;
    endif;
  end;
end;

-- second commit write ends the window
rule "sequencer commits the second entry"
  entry[CONV_ENTRY].kind = CONVERT & entry[CONV_ENTRY].phase = COMMIT
==>
begin
  map_word[entry[CONV_ENTRY].half].converted := true;
  map_word[entry[CONV_ENTRY].half].pending   := false;
  undefine journal;
  conv := CONV_DONE;
  Free(CONV_ENTRY);
end;

-- both entries are marked, half 0's first, before any write of the window
ruleset h : half_t do
  rule "sequencer marks an entry pending"
    MARK_BEFORE_WRITE & conv = CONV_BUSY
    & entry[CONV_ENTRY].kind = CONVERT & entry[CONV_ENTRY].phase = WRITE_BACK
    & !map_word[h].pending & (h = 0 | map_word[0].pending)
  ==>
  begin
    map_word[h].pending := true;
  end;
end;

rule "read port takes a burst"
  read_count > 0 & ReadPortReady(read_queue[0])
==>
var b : burst_t;
begin
  b := read_queue[0];
  for i : queue_t do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    endif;
  endfor;
  read_count := read_count - 1;
  undefine read_queue[read_count];
  TakeBurst(b);
end;

rule "skid moves on"
  skid_full & (IsPairTag(skid.tag) -> Launchable(TagEntry(skid.tag)))
  & (IsPairTag(skid.tag) | ResponseRoom())
==>
var b : burst_t;
begin
  b := skid;
  undefine skid;
  skid_full := false;
  if IsPairTag(b.tag) then
    Decode(TagEntry(b.tag), b);
  else
    PushResponse(b.tag, false, b.cell.data);
    pass[b.tag] := PASS_IDLE;
  endif;
end;

ruleset t : fe_tag_t do
  rule "pass-through write responds"
    pass[t] = PASS_DONE & ResponseRoom()
  ==>
  begin
    PushResponse(t, true, 0);
    pass[t] := PASS_IDLE;
  end;
end;

-- ============================================================================
-- Conversion sequencer
-- ============================================================================

rule "firmware starts conversion"
  conv = CONV_IDLE
==>
begin
  conv := CONV_DRAIN;
end;

-- the window always takes the same entry, so that its slots can be found
-- again after a core reset
rule "sequencer starts the row"
  conv = CONV_DRAIN & !PassOutstanding() & entry[CONV_ENTRY].kind = FREE
==>
var e : entry_t;
begin
  e := CONV_ENTRY;
  undefine entry[e];
  entry[e].kind    := CONVERT;
  entry[e].phase   := FETCH;
  entry[e].sent[0] := false;
  entry[e].sent[1] := false;
  entry[e].got[0]  := false;
  entry[e].got[1]  := false;
  entry[e].slot[0].kind := EMPTY;
  entry[e].slot[1].kind := EMPTY;
  if ALLOCATE_IN_TURN then
    last_entry := e;
  endif;
  conv := CONV_BUSY;
end;

-- The data path flags a conversion read. The window is not written, its
-- entry is freed once both halves are in, and the conversion stops.
rule "read port takes a flagged conversion burst"
  flags_left > 0 & resets_left = CORE_RESETS & write_resets_left = WRITE_RESETS
  & read_count > 0 & IsPairTag(read_queue[0].tag)
  & entry[TagEntry(read_queue[0].tag)].kind = CONVERT
  & entry[TagEntry(read_queue[0].tag)].phase = FETCH
==>
var b : burst_t;
    e : entry_t;
    h : half_t;
begin
  b := read_queue[0];
  for i : queue_t do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    endif;
  endfor;
  read_count := read_count - 1;
  undefine read_queue[read_count];
  flags_left := flags_left - 1;
  e := TagEntry(b.tag);
  h := TagHalf(b.tag);
  if !entry[e].sent[h] | entry[e].got[h] then
    error "read burst for a half that is not expected";
  endif;
  if b.err then
    error "conversion read a line that is already paired";
  endif;
  entry[e].got[h] := true;
  for k : half_t do
    undefine entry[e].slot[k];
    entry[e].slot[k].kind := EMPTY;
  endfor;
  if entry[e].got[1 - h] | !entry[e].sent[1 - h] then
    Free(e);
    conv := CONV_IDLE;
  else
    entry[e].phase := DISCARD;
  endif;
end;

-- A core reset empties the block, and the scheduler and the data path drop
-- every command that they have not performed. The map entries, the DRAM,
-- the slots of the conversion entry and a held paired write stay.
rule "core reset"
  flags_left = READ_FLAGS
  & ((resets_left > 0 & write_resets_left = WRITE_RESETS
      & (conv = CONV_RECOVER
         | (conv = CONV_BUSY & entry[CONV_ENTRY].phase != FETCH & entry[CONV_ENTRY].phase != DISCARD)))
     | (write_resets_left > 0 & resets_left = CORE_RESETS & InPairedWrite()))
==>
var l    : line_t;
    held : array [entry_t] of boolean;
    kept : array [entry_t] of entry_rec_t;
begin
  cover "core reset in a paired write before its encode pass"
    InPairedWrite() & !(exists e : entry_t do Held(e) endexists);
  if InPairedWrite() then
    write_resets_left := write_resets_left - 1;
  else
    resets_left := resets_left - 1;
  endif;

  -- entries that the reset holds
  for e : entry_t do
    held[e] := REWRITE_MARKED & Held(e);
    if held[e] then
      kept[e] := entry[e];
    else
      undefine kept[e];
    endif;
  endfor;

  -- the front end's requests are lost, and a lost write may have landed
  for t : fe_tag_t do
    if ghost[t].busy then
      l := request[t].line;
      if request[t].write then
        line_ghost[l].writes := line_ghost[l].writes - 1;
        line_ghost[l].seen[request[t].value] := true;
        if line_ghost[l].writes = 0 then
          for v : value_t do
            line_ghost[l].stable[v] := line_ghost[l].stable[v] | line_ghost[l].seen[v];
            line_ghost[l].seen[v]   := false;
          endfor;
        endif;
      endif;
      undefine ghost[t];
      ghost[t].busy := false;
      undefine request[t];
    endif;
    pass[t] := PASS_IDLE;
  endfor;
  undefine intake;
  intake_count := 0;
  looked_up    := false;
  undefine head_paired;

  -- a held write is written again, so its line ends with exactly its value
  for e : entry_t do
    if held[e] & kept[e].kind = WRITE then
      l := kept[e].half;
      for v : value_t do
        line_ghost[l].stable[v] := v = kept[e].slot[l].cell.data;
      endfor;
    endif;
  endfor;

  -- tracker
  for e : entry_t do
    Free(e);
  endfor;
  credits       := CREDIT_COUNT;
  credit_return := 0;
  undefine skid;
  skid_full := false;
  undefine write_queue;
  write_count := 0;
  undefine response;
  response_count := 0;
  rmw_responded  := false;

  -- scheduler and data path
  for g : tag_t do
    if !STALE_DROPPED & scheduled[g].valid & scheduled[g].write & write_buffer[g].valid then
      stale[g].valid := true;
      stale[g].line  := scheduled[g].line;
      stale[g].cell  := write_buffer[g].cell;
    endif;
    undefine scheduled[g];
    scheduled[g].valid := false;
    undefine write_buffer[g];
    write_buffer[g].valid := false;
  endfor;
  undefine read_queue;
  read_count := 0;

  -- a held paired write is encoded and written out again, without a response
  for e : entry_t do
    if held[e] then
      entry[e].kind  := REWRITE;
      entry[e].phase := WRITE_BACK;
      for h : half_t do
        entry[e].sent[h] := false;
        entry[e].got[h]  := false;
        entry[e].slot[h] := kept[e].slot[h];
      endfor;
    endif;
  endfor;

  -- a marked window is written back from its slots before requests are taken
  if MARK_BEFORE_WRITE & AnyPending() then
    conv := CONV_RECOVER;
    undefine entry[CONV_ENTRY];
    entry[CONV_ENTRY].kind  := CONVERT;
    entry[CONV_ENTRY].phase := WRITE_BACK;
    for h : half_t do
      entry[CONV_ENTRY].sent[h]      := false;
      entry[CONV_ENTRY].got[h]       := false;
      entry[CONV_ENTRY].slot[h].kind := ENCODED;
      entry[CONV_ENTRY].slot[h].half := h;
      entry[CONV_ENTRY].slot[h].cell := journal[h];
    endfor;
  else
    undefine journal;
    if map_word[0].converted & map_word[1].converted then
      conv := CONV_DONE;
    else
      conv := CONV_IDLE;
    endif;
  endif;
end;

ruleset g : tag_t do
  rule "scheduler performs a write kept over the reset"
    stale[g].valid
  ==>
  begin
    dram[stale[g].line] := stale[g].cell;
    undefine stale[g];
    stale[g].valid := false;
  end;
end;

-- ============================================================================
-- Scheduler and data path
-- ============================================================================

ruleset g : tag_t do
  rule "scheduler performs a read"
    scheduled[g].valid & !scheduled[g].write & read_count < CREDIT_COUNT
  ==>
  var b : burst_t;
  begin
    b.tag  := g;
    b.cell := dram[scheduled[g].line];
    b.err  := false;
    if !scheduled[g].raw & b.cell.paired then
      b.err         := true;
      b.cell.paired := false;
      undefine b.cell.code;
    endif;
    read_queue[read_count] := b;
    read_count := read_count + 1;
    undefine scheduled[g];
    scheduled[g].valid := false;
    credit_return := credit_return + 1;
  end;

  rule "scheduler performs a write"
    scheduled[g].valid & scheduled[g].write & write_buffer[g].valid
  ==>
  begin
    assert write_buffer[g].cell.paired = scheduled[g].raw "write data format differs from its command";
    dram[scheduled[g].line] := write_buffer[g].cell;
    undefine write_buffer[g];
    write_buffer[g].valid := false;
    undefine scheduled[g];
    scheduled[g].valid := false;
    credit_return := credit_return + 1;
    WriteDone(g);
  end;
end;

rule "scheduler returns a credit"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  credits       := credits + 1;
end;

rule "data path takes write beats"
  write_count > 0
==>
var g : tag_t;
begin
  g := write_queue[0].tag;
  if write_buffer[g].valid then
    error "write beats with a tag already buffered";
  endif;
  write_buffer[g].valid := true;
  write_buffer[g].cell  := write_queue[0].cell;
  for i : queue_t do
    if i + 1 < write_count then
      write_queue[i] := write_queue[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine write_queue[write_count];
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset converted : boolean do
startstate "reset"
begin
  undefine request;
  undefine intake;
  intake_count := 0;
  looked_up    := false;
  undefine head_paired;

  for t : fe_tag_t do
    pass[t] := PASS_IDLE;
    undefine ghost[t];
    ghost[t].busy := false;
  endfor;
  for e : entry_t do
    Free(e);
  endfor;
  credits       := CREDIT_COUNT;
  credit_return := 0;
  undefine skid;
  skid_full := false;
  undefine write_queue;
  write_count := 0;
  undefine response;
  response_count := 0;
  if ALLOCATE_IN_TURN then
    last_entry := ENTRY_COUNT - 1;
  else
    undefine last_entry;
  endif;
  if converted then
    conv := CONV_DONE;
  else
    conv := CONV_IDLE;
  endif;
  for h : half_t do
    map_word[h].converted := converted;
    map_word[h].pending   := false;
  endfor;
  undefine journal;
  resets_left       := CORE_RESETS;
  write_resets_left := WRITE_RESETS;
  flags_left        := READ_FLAGS;

  for g : tag_t do
    undefine scheduled[g];
    scheduled[g].valid := false;
    undefine write_buffer[g];
    write_buffer[g].valid := false;
    undefine stale[g];
    stale[g].valid := false;
  endfor;
  undefine read_queue;
  read_count := 0;
  for l : line_t do
    dram[l].data   := 0;
    dram[l].paired := converted & InRow(l);
    if dram[l].paired then
      dram[l].code[0] := 0;
      dram[l].code[1] := 0;
    else
      undefine dram[l].code;
    endif;
    line_ghost[l].writes    := 0;
    line_ghost[l].stable[0] := true;
    line_ghost[l].stable[1] := false;
    line_ghost[l].seen[0]   := false;
    line_ghost[l].seen[1]   := false;
  endfor;
  rmw_responded := false;
  quiet         := false;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one entry for each pair"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & entry[e].kind != FREE) -> entry[f].kind = FREE
    endforall
  endforall;

invariant "credits are conserved"
  credits + credit_return + ScheduledCount() = CREDIT_COUNT;

invariant "pass-through tag owned by a busy front-end tag"
  forall t : fe_tag_t do
    pass[t] != PASS_IDLE -> ghost[t].busy
  endforall;

-- After an interrupted conversion the entries describe the lines as stored
-- whenever no window is under way. Without an interruption the decode checks
-- find the same faults later, as the counterexamples of the drain show.
invariant "map entries match the lines in the DRAM"
  (Interrupted() & (conv = CONV_IDLE | conv = CONV_DONE) & WritesSettled())
  -> forall h : half_t do
       dram[h].paired = map_word[h].converted & !map_word[h].pending
     endforall;

invariant "the two entries differ only while one is pending"
  MARK_BEFORE_WRITE
  -> (map_word[0].converted = map_word[1].converted | AnyPending());

invariant "a converted row holds a clean pair"
  (Interrupted() & conv = CONV_DONE & WritesSettled())
  -> Clean(dram[0], dram[1]);

-- After a core reset in a paired write, whenever no write is in flight, the
-- row decodes clean and the other line keeps its value. The written line
-- holds its new value if the reset held its entry, and its old or its new
-- value otherwise.
invariant "the row decodes clean after a reset in a paired write"
  (write_resets_left < WRITE_RESETS & WritesSettled())
  -> Clean(dram[0], dram[1])
     & forall h : half_t do MayHold(h, dram[h].data) endforall;

-- conversion meets a row write
cover "conversion waits for a row write that waits for a credit"
  conv = CONV_DRAIN & intake_count > 0 & looked_up & credits = 0
  & request[intake[0]].write & InRow(request[intake[0]].line);

cover "conversion waits for a row write queued in the scheduler"
  conv = CONV_DRAIN
  & exists t : fe_tag_t do
      pass[t] = PASS_SENT & request[t].write & InRow(request[t].line)
      & scheduled[PassTag(t)].valid
    endexists;

-- read bursts held back
cover "a pass-through read waits in the skid"
  skid_full & !IsPairTag(skid.tag);

cover "a second half waits in the skid"
  skid_full & IsPairTag(skid.tag);

-- pair read behind the pair's write-back
cover "pair read waits while the pair's writes are unperformed"
  intake_count > 0 & looked_up & head_paired & !request[intake[0]].write
  & exists e : entry_t do
      entry[e].kind = WRITE & entry[e].phase = WAIT_DONE & !entry[e].got[0]
    endexists;

-- a core reset at each point of the window
cover "core reset between the two mark writes"
  conv = CONV_RECOVER & map_word[0].pending & !map_word[1].pending;

cover "core reset after one half of the window was written"
  conv = CONV_RECOVER & dram[0].paired != dram[1].paired;

cover "core reset between the two commit writes"
  conv = CONV_RECOVER & map_word[0].converted & !map_word[1].converted;

cover "core reset before the window was marked"
  resets_left = 0 & conv = CONV_IDLE & !dram[0].paired & !dram[1].paired;

-- a core reset in a paired write, and a request after it
cover "core reset between the two writes of a paired write"
  !Clean(dram[0], dram[1])
  & exists e : entry_t do
      entry[e].kind = REWRITE & !entry[e].sent[0] & !entry[e].sent[1]
    endexists;

cover "paired request to the row after a reset in a paired write"
  write_resets_left = 0 & WRITE_RESETS > 0 & intake_count > 0 & looked_up & head_paired;

-- requests after the reset, before and after the restart
cover "pass-through request to the row after a reset"
  resets_left = 0 & conv = CONV_IDLE & intake_count > 0 & looked_up & !head_paired
  & InRow(request[intake[0]].line);

cover "paired request to the row after a reset"
  resets_left = 0 & CORE_RESETS > 0 & conv = CONV_DONE & intake_count > 0 & looked_up & head_paired;

-- a flagged read stops the window, and the conversion is started again
cover "conversion started again after a flagged read"
  flags_left = 0 & READ_FLAGS > 0 & conv = CONV_BUSY;

-- pair read right after a read-modify-write
cover "pair read follows a read-modify-write"
  exists e : entry_t do
    entry[e].kind = READ & !entry[e].sent[0] & !entry[e].sent[1]
  endexists
  & response_count > 0 & response[0].write & rmw_responded;
