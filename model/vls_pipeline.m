-- ============================================================================
-- vls_pipeline.m : pair tracker pipeline, cycle by cycle
-- ============================================================================
--
-- One subchannel with two line pairs (lines 0 and 1, lines 2 and 3) and one
-- unpaired line (4). Requests go to lines 0, 1, 2 and 4, line 2 is only
-- read, and only line 0 takes both data values. The clock rule moves every
-- register of the block at once. The front end, scheduler and data path are
-- separate rules that change the block's inputs between two clock edges.
--
-- Left out: the conversion sequencer (the map is fixed), data-path errors
-- and uncorrectable pairs, map parity, resets, BIST, the register block and
-- the other subchannel. The lanes are LANE_DEPTH stages long instead of
-- six, and the encoder writes the two encoded halves of a beat in two
-- consecutive cycles.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ENTRY_COUNT    : 2;
  CREDIT_COUNT   : 2;
  FE_TAG_COUNT   : 2;
  RSP_QUEUE_SIZE : 1;
  SKID_SIZE      : 2;
  LANE_DEPTH     : 2;
  BOOK_DEPTH     : LANE_DEPTH + 4;
  TAG_COUNT      : FE_TAG_COUNT + 2 * ENTRY_COUNT;
  UNPAIRED_LINE  : 4;

  -- Port and queue rules, true as chosen, false to show the counterexample
  FIRST_HALF_YIELDS   : true;
  BOOK_ENCODER_WRITES : true;
  BOOK_MERGE_READ     : true;
  RESERVE_PASS_READ   : true;
  RD_READY_AHEAD      : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  line_t      : 0..4;
  pair_t      : 0..1;
  half_t      : 0..1;
  beat_t      : 0..1;
  value_t     : 0..1;
  fe_tag_t    : 0..FE_TAG_COUNT - 1;
  entry_t     : 0..ENTRY_COUNT - 1;
  tag_t       : 0..TAG_COUNT - 1;
  queue_t     : 0..CREDIT_COUNT - 1;
  skid_i      : 0..SKID_SIZE - 1;
  lane_i      : 0..LANE_DEPTH - 1;
  book_i      : 0..BOOK_DEPTH - 1;
  response_i  : 0..RSP_QUEUE_SIZE - 1;
  value_set_t : array [value_t] of boolean;

  cell_t : record
    data : value_t;
    code : array [half_t] of value_t;
  end;

  request_t : record
    valid : boolean;
    tag   : fe_tag_t;
    line  : line_t;
    write : boolean;
    value : value_t;
  end;

  mapped_t : record
    valid  : boolean;
    tag    : fe_tag_t;
    line   : line_t;
    write  : boolean;
    value  : value_t;
    paired : boolean;
    sent   : boolean;
  end;

  command_t : record
    valid : boolean;
    tag   : tag_t;
    line  : line_t;
    write : boolean;
    raw   : boolean;
  end;

  beat_rec_t : record
    valid : boolean;
    tag   : tag_t;
    beat  : beat_t;
    cell  : cell_t;
  end;

  row_kind_t : enum { FIRST_HALF, NEW_DATA, ENCODED };

  row_t : record
    valid : boolean;
    kind  : row_kind_t;
    half  : half_t;
    beat  : beat_t;
    cell  : cell_t;
  end;

  read_user_t : enum { LANE_READ, MERGE_READ, WRITE_OUT };

  read_data_t : record
    valid : boolean;
    user  : read_user_t;
    tag   : tag_t;
    beat  : beat_t;
    row   : row_t;
  end;

  align_t : record
    valid : boolean;
    entry : entry_t;
    half  : half_t;
    beat  : beat_t;
    cell  : cell_t;
  end;

  lane_t : record
    valid : boolean;
    entry : entry_t;
    beat  : beat_t;
    data  : array [half_t] of value_t;
  end;

  booking_t : record
    valid : boolean;
    entry : entry_t;
    beat  : beat_t;
    slot  : half_t;
    row   : row_t;
  end;

  response_t : record
    fe    : fe_tag_t;
    write : boolean;
    value : value_t;
  end;

  pass_phase_t  : enum { PASS_IDLE, PASS_SENT, PASS_DONE };
  entry_kind_t  : enum { FREE, READ, WRITE };
  entry_phase_t : enum { LOAD, FETCH, LANES, WRITE_BACK, WAIT_DONE };

  -- count is new-data beats written in LOAD, encoded rows written in LANES
  entry_rec_t : record
    kind    : entry_kind_t;
    phase   : entry_phase_t;
    fe      : fe_tag_t;
    pair    : pair_t;
    half    : half_t;
    sent    : array [half_t] of boolean;
    arrived : array [half_t] of 0..2;
    count   : 0..4;
    done    : array [half_t] of boolean;
  end;

  block_t : record
    -- front end
    req_ready : boolean;
    intake    : request_t;
    mapped    : mapped_t;
    pass      : array [fe_tag_t] of pass_phase_t;

    -- entry table and holding buffer
    entry : array [entry_t] of entry_rec_t;
    hold  : array [entry_t] of array [half_t] of array [beat_t] of row_t;

    -- scheduler port
    credits : 0..CREDIT_COUNT;
    cmd     : command_t;

    -- read path
    rd_ready   : boolean;
    beat_reg   : beat_rec_t;
    skid       : array [skid_i] of beat_rec_t;
    skid_count : 0..SKID_SIZE;
    read_data  : read_data_t;
    align      : align_t;
    lane       : array [lane_i] of lane_t;
    book_read  : array [book_i] of booking_t;
    book_write : array [book_i] of booking_t;
    lane_beat0 : boolean;
    pass_beat0 : beat_rec_t;

    -- response queue
    rsp          : array [response_i] of response_t;
    rsp_count    : 0..RSP_QUEUE_SIZE;
    rsp_reserved : 0..RSP_QUEUE_SIZE;

    -- write path
    write_order : array [queue_t] of tag_t;
    write_count : 0..CREDIT_COUNT;
    write_beat  : beat_t;
    wr          : beat_rec_t;
  end;

  burst_t : record
    tag  : tag_t;
    cell : cell_t;
  end;

  buffered_t : record
    beats : 0..2;
    cell  : cell_t;
  end;

  ghost_t : record
    busy    : boolean;
    arrived : boolean;
    line    : line_t;
    write   : boolean;
    value   : value_t;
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
  b : block_t;

  -- block inputs held between clock edges
  fe_req      : request_t;
  credit_wire : boolean;
  wdone_valid : boolean;
  wdone_tag   : tag_t;

  -- scheduler, data path and DRAM
  scheduled      : array [tag_t] of command_t;
  credit_pending : 0..CREDIT_COUNT;
  rd_fifo        : array [queue_t] of burst_t;
  rd_count       : 0..CREDIT_COUNT;
  rd_beat        : beat_t;
  wr_buffer      : array [tag_t] of buffered_t;
  dram           : array [line_t] of cell_t;

  -- checks only
  ghost      : array [fe_tag_t] of ghost_t;
  line_ghost : array [line_t] of line_ghost_t;
  quiet      : boolean;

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

function IsPaired(l : line_t) : boolean;
begin
  return l != UNPAIRED_LINE;
end;

function LinePair(l : line_t) : pair_t;
begin
  return l / 2;
end;

function LineHalf(l : line_t) : half_t;
begin
  return l % 2;
end;

function PairLine(p : pair_t; h : half_t) : line_t;
begin
  return 2 * p + h;
end;

function SamePair(l : line_t; m : line_t) : boolean;
begin
  return IsPaired(l) & IsPaired(m) & LinePair(l) = LinePair(m);
end;

function Clean(half0 : cell_t; half1 : cell_t) : boolean;
begin
  return half0.code[0] = half0.data & half0.code[1] = half1.data
       & half1.code[0] = half0.data & half1.code[1] = half1.data;
end;

-- ============================================================================
-- Tag use and block state
-- ============================================================================

function TagInUse(g : tag_t) : boolean;
begin
  if scheduled[g].valid | wr_buffer[g].beats > 0 then
    return true;
  endif;
  if b.cmd.valid & b.cmd.tag = g then
    return true;
  endif;
  if b.beat_reg.valid & b.beat_reg.tag = g then
    return true;
  endif;
  if b.wr.valid & b.wr.tag = g then
    return true;
  endif;
  if wdone_valid & wdone_tag = g then
    return true;
  endif;
  for i : skid_i do
    if i < b.skid_count & b.skid[i].tag = g then
      return true;
    endif;
  endfor;
  for i : queue_t do
    if i < rd_count & rd_fifo[i].tag = g then
      return true;
    endif;
    if i < b.write_count & b.write_order[i] = g then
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

function Quiescent() : boolean;
begin
  return !fe_req.valid & credit_pending = 0 & !credit_wire
       & b.credits = CREDIT_COUNT & !b.cmd.valid
       & (forall t : fe_tag_t do !ghost[t].busy endforall);
end;

-- ============================================================================
-- Front end
-- ============================================================================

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

-- the lowest free tag is taken, since tags are interchangeable
function Requested(l : line_t; write : boolean; v : value_t) : boolean;
begin
  if l = 3 | (write & l = 2) then
    return false;
  endif;
  return v = 0 | (write & l = 0);
end;

ruleset l : line_t; write : boolean; v : value_t do
  rule "front end drives a request"
    !quiet & !fe_req.valid & Requested(l, write, v)
    & exists t : fe_tag_t do !ghost[t].busy endexists
  ==>
  var t : fe_tag_t;
  begin
    t := 0;
    while ghost[t].busy do
      t := t + 1;
    end;
    ghost[t].busy    := true;
    ghost[t].arrived := false;
    ghost[t].line    := l;
    ghost[t].write := write;
    if write then
      ghost[t].value := v;
    endif;
    fe_req.valid := true;
    fe_req.tag   := t;
    fe_req.line  := l;
    fe_req.write := write;
    if write then
      fe_req.value := v;
    else
      undefine fe_req.value;
    endif;
  end;
end;

-- at the transfer on fe_req
procedure Arrive(t : fe_tag_t);
var l : line_t;
begin
  l := ghost[t].line;
  for u : fe_tag_t do
    ghost[t].older[u] := false;
    if u != t & ghost[u].busy then
      ghost[t].older[u] := ghost[u].arrived & SamePair(l, ghost[u].line);
    endif;
  endfor;

  if ghost[t].write then
    for u : fe_tag_t do
      if u != t & ghost[u].busy then
        if ghost[u].arrived & !ghost[u].write & ghost[u].line = l then
          ghost[u].allowed[ghost[t].value] := true;
        endif;
      endif;
    endfor;
    line_ghost[l].writes := line_ghost[l].writes + 1;
    undefine ghost[t].allowed;
  else
    for v : value_t do
      ghost[t].allowed[v] := line_ghost[l].stable[v] | line_ghost[l].seen[v];
    endfor;
    for u : fe_tag_t do
      if u != t & ghost[u].busy then
        if ghost[u].arrived & ghost[u].write & ghost[u].line = l then
          ghost[t].allowed[ghost[u].value] := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- at the transfer on fe_rsp
procedure Respond(r : response_t);
var t : fe_tag_t;
    l : line_t;
begin
  t := r.fe;
  assert ghost[t].busy "response for a free front-end tag";
  l := ghost[t].line;
  assert r.write = ghost[t].write "response of the wrong kind";

  for u : fe_tag_t do
    if ghost[t].older[u] & ghost[u].busy then
      error "response overtakes an earlier request to the same pair";
    endif;
  endfor;

  if r.write then
    line_ghost[l].writes := line_ghost[l].writes - 1;
    line_ghost[l].seen[ghost[t].value] := true;
    if line_ghost[l].writes = 0 then
      line_ghost[l].stable := line_ghost[l].seen;
      for v : value_t do
        line_ghost[l].seen[v] := false;
      endfor;
    endif;
  elsif !ghost[t].allowed[r.value] then
    error "read returned a value that its line never held";
  endif;

  undefine ghost[t];
  ghost[t].busy := false;
  for u : fe_tag_t do
    if ghost[u].busy & ghost[u].arrived then
      ghost[u].older[t] := false;
    endif;
  endfor;
end;

-- ============================================================================
-- Scheduler and data path
-- ============================================================================

ruleset g : tag_t do
  rule "scheduler performs a read"
    scheduled[g].valid & !scheduled[g].write & rd_count < CREDIT_COUNT
  ==>
  begin
    assert scheduled[g].raw = IsPaired(scheduled[g].line) "read with the wrong format";
    rd_fifo[rd_count].tag  := g;
    rd_fifo[rd_count].cell := dram[scheduled[g].line];
    rd_count := rd_count + 1;
    undefine scheduled[g];
    scheduled[g].valid := false;
    credit_pending := credit_pending + 1;
  end;

  rule "scheduler performs a write"
    scheduled[g].valid & scheduled[g].write & wr_buffer[g].beats = 2 & !wdone_valid
  ==>
  begin
    assert scheduled[g].raw = IsPaired(scheduled[g].line) "write with the wrong format";
    dram[scheduled[g].line] := wr_buffer[g].cell;
    undefine wr_buffer[g];
    wr_buffer[g].beats := 0;
    undefine scheduled[g];
    scheduled[g].valid := false;
    credit_pending := credit_pending + 1;
    wdone_valid := true;
    wdone_tag   := g;
  end;
end;

rule "scheduler returns a credit"
  credit_pending > 0 & !credit_wire
==>
begin
  credit_pending := credit_pending - 1;
  credit_wire    := true;
end;

-- ============================================================================
-- Block functions
-- ============================================================================

function PairBusy(p : pair_t) : boolean;
begin
  return exists e : entry_t do
    b.entry[e].kind != FREE & b.entry[e].pair = p
  endexists;
end;

function FirstSlot(e : entry_t) : half_t;
begin
  if b.entry[e].kind = WRITE then
    return 1 - b.entry[e].half;
  endif;
  return 0;
end;

procedure FreeEntry(var n : block_t; e : entry_t);
begin
  undefine n.entry[e];
  n.entry[e].kind := FREE;
  for s : half_t do
    for bt : beat_t do
      undefine n.hold[e][s][bt];
      n.hold[e][s][bt].valid := false;
    endfor;
  endfor;
end;

procedure ClaimRead(var used : boolean);
begin
  if used then
    error "two reads on the holding-buffer read port in one cycle";
  endif;
  used := true;
end;

procedure ClaimWrite(var used : boolean);
begin
  if used then
    error "two writes on the holding-buffer write port in one cycle";
  endif;
  used := true;
end;

procedure Book(var k : booking_t; e : entry_t; bt : beat_t; slot : half_t);
begin
  if k.valid then
    error "two lane bookings of one port cycle";
  endif;
  k.valid := true;
  k.entry := e;
  k.beat  := bt;
  k.slot  := slot;
  k.row.valid := false;
end;

procedure ClearBooking(var k : booking_t);
begin
  undefine k;
  k.valid := false;
end;

procedure PushResponse(var n : block_t; t : fe_tag_t; write : boolean; value : value_t);
begin
  assert n.rsp_count < RSP_QUEUE_SIZE "response queue overflow";
  n.rsp[n.rsp_count].fe    := t;
  n.rsp[n.rsp_count].write := write;
  if !write then
    n.rsp[n.rsp_count].value := value;
  endif;
  n.rsp_count := n.rsp_count + 1;
end;

procedure IssueCommand(var n : block_t; g : tag_t; l : line_t; write : boolean);
begin
  if TagInUse(g) then
    error "command tag is still in use";
  endif;
  n.credits   := n.credits - 1;
  n.cmd.valid := true;
  n.cmd.tag   := g;
  n.cmd.line  := l;
  n.cmd.write := write;
  n.cmd.raw   := IsPaired(l);
  if write then
    n.write_order[n.write_count] := g;
    n.write_count := n.write_count + 1;
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset rsp_ready : boolean; wr_ready : boolean do
  rule "clock"
    true
  ==>
  var n          : block_t;
      read_used  : boolean;
      write_used : boolean;
      pushed     : boolean;
      places     : 0..RSP_QUEUE_SIZE;
      issued     : boolean;
      beat       : beat_rec_t;
      from_skid  : boolean;
      moved      : boolean;
      e          : entry_t;
      h          : half_t;
      t          : fe_tag_t;
      s          : half_t;
      row        : row_t;
      data       : array [half_t] of value_t;
      g          : tag_t;
  begin
    n          := b;
    read_used  := false;
    write_used := false;
    pushed     := false;
    places     := b.rsp_count + b.rsp_reserved;

    -- Environment side of this edge
    if b.cmd.valid then
      assert !scheduled[b.cmd.tag].valid "scheduler already holds this tag";
      scheduled[b.cmd.tag].valid := true;
      scheduled[b.cmd.tag].line  := b.cmd.line;
      scheduled[b.cmd.tag].write := b.cmd.write;
      scheduled[b.cmd.tag].raw   := b.cmd.raw;
    endif;
    undefine n.cmd;
    n.cmd.valid := false;

    if b.wr.valid & wr_ready then
      g := b.wr.tag;
      assert wr_buffer[g].beats = b.wr.beat "write beats out of order";
      if b.wr.beat = 1 then
        assert wr_buffer[g].cell = b.wr.cell "write beats of one burst differ";
      endif;
      wr_buffer[g].beats := wr_buffer[g].beats + 1;
      wr_buffer[g].cell  := b.wr.cell;
      undefine n.wr;
      n.wr.valid := false;
    endif;

    if credit_wire then
      n.credits   := n.credits + 1;
      credit_wire := false;
    endif;

    -- Booking tables advance
    for k : book_i do
      if k + 1 < BOOK_DEPTH then
        n.book_read[k]  := b.book_read[k + 1];
        n.book_write[k] := b.book_write[k + 1];
      else
        ClearBooking(n.book_read[k]);
        ClearBooking(n.book_write[k]);
      endif;
    endfor;

    -- Encoder writes its booked row
    if b.book_write[0].valid then
      e := b.book_write[0].entry;
      assert b.book_write[0].row.valid "encoder has no row for its booked write";
      n.hold[e][b.book_write[0].slot][b.book_write[0].beat] := b.book_write[0].row;
      n.entry[e].count := n.entry[e].count + 1;
      if n.entry[e].count = 4 then
        n.entry[e].phase := WRITE_BACK;
        n.entry[e].sent[0] := false;
        n.entry[e].sent[1] := false;
        n.entry[e].count := 0;
      endif;
      ClaimWrite(write_used);
    endif;

    -- Merge read of new data, booked at lane entry
    undefine n.read_data;
    n.read_data.valid := false;
    if b.book_read[0].valid then
      e := b.book_read[0].entry;
      row := b.hold[e][b.entry[e].half][b.book_read[0].beat];
      assert row.valid & row.kind = NEW_DATA & row.beat = b.book_read[0].beat "merge read finds no new data";
      n.read_data.valid := true;
      n.read_data.user  := MERGE_READ;
      n.read_data.beat  := b.book_read[0].beat;
      n.read_data.tag   := PairTag(e, b.entry[e].half);
      n.read_data.row   := row;
      ClaimRead(read_used);
    endif;

    -- Lane output
    undefine n.lane[LANE_DEPTH - 1];
    n.lane[LANE_DEPTH - 1].valid := false;
    if b.lane[LANE_DEPTH - 1].valid then
      e := b.lane[LANE_DEPTH - 1].entry;
      data := b.lane[LANE_DEPTH - 1].data;
      if b.entry[e].kind = READ then
        if b.lane[LANE_DEPTH - 1].beat = 0 then
          n.lane_beat0 := true;
        else
          assert b.lane_beat0 "line leaves the lanes without its first beat";
          assert b.rsp_reserved > 0 "line leaves the lanes without a reserved place";
          n.lane_beat0   := false;
          n.rsp_reserved := n.rsp_reserved - 1;
          PushResponse(n, b.entry[e].fe, false, data[b.entry[e].half]);
          pushed := true;
          FreeEntry(n, e);
        endif;
      else
        assert b.read_data.valid & b.read_data.user = MERGE_READ
             & TagEntry(b.read_data.tag) = e & b.read_data.beat = b.lane[LANE_DEPTH - 1].beat
             "merge data missing at the lane output";
        data[b.entry[e].half] := b.read_data.row.cell.data;
        for k : half_t do
          assert n.book_write[k].valid & n.book_write[k].entry = e & n.book_write[k].slot = k
               "encoded half has no booked write";
          row.valid     := true;
          row.kind      := ENCODED;
          row.half      := k;
          row.beat      := b.lane[LANE_DEPTH - 1].beat;
          row.cell.data := data[k];
          row.cell.code := data;
          n.book_write[k].row := row;
        endfor;
      endif;
    endif;

    -- Lanes advance, decode against the stored half
    for k : lane_i do
      if k + 1 < LANE_DEPTH then
        n.lane[k + 1] := b.lane[k];
      endif;
    endfor;
    undefine n.lane[0];
    n.lane[0].valid := false;
    if b.align.valid then
      e := b.align.entry;
      assert b.read_data.valid & b.read_data.user = LANE_READ "stored half missing at decode";
      row := b.read_data.row;
      if !row.valid | row.kind != FIRST_HALF | row.half = b.align.half | row.beat != b.align.beat then
        error "decode pairs the wrong stored beat";
      endif;
      if b.align.half = 0 then
        if !Clean(b.align.cell, row.cell) then
          error "pair decoded from halves of different writes";
        endif;
        n.lane[0].data[0] := b.align.cell.data;
        n.lane[0].data[1] := row.cell.data;
      else
        if !Clean(row.cell, b.align.cell) then
          error "pair decoded from halves of different writes";
        endif;
        n.lane[0].data[0] := row.cell.data;
        n.lane[0].data[1] := b.align.cell.data;
      endif;
      n.lane[0].valid := true;
      n.lane[0].entry := e;
      n.lane[0].beat  := b.align.beat;
    endif;
    undefine n.align;
    n.align.valid := false;

    -- Read stream: the skid head, or else the beat register
    moved := false;
    from_skid := b.skid_count > 0;
    if from_skid then
      beat := b.skid[0];
    else
      beat := b.beat_reg;
    endif;
    if beat.valid then
      if !IsPairTag(beat.tag) then
        -- pass-through read
        t := beat.tag;
        if b.pass[t] != PASS_SENT | ghost[t].write then
          error "read beat whose pass-through tag has no read outstanding";
        endif;
        if beat.beat = 0 then
          if !RESERVE_PASS_READ then
            n.pass_beat0 := beat;
            moved := true;
          elsif places < RSP_QUEUE_SIZE then
            places := places + 1;
            n.rsp_reserved := n.rsp_reserved + 1;
            n.pass_beat0 := beat;
            moved := true;
          endif;
        elsif !pushed then
          assert b.pass_beat0.valid & b.pass_beat0.tag = beat.tag "pass-through line without its first beat";
          assert beat.cell = b.pass_beat0.cell "beats of one burst differ";
          if RESERVE_PASS_READ then
            n.rsp_reserved := n.rsp_reserved - 1;
          endif;
          PushResponse(n, t, false, beat.cell.data);
          pushed := true;
          undefine n.pass_beat0;
          n.pass_beat0.valid := false;
          n.pass[t] := PASS_IDLE;
          moved := true;
        endif;
      else
        e := TagEntry(beat.tag);
        h := TagHalf(beat.tag);
        if b.entry[e].kind = FREE then
          error "read beat for a free entry";
        endif;
        if b.entry[e].phase != FETCH | !b.entry[e].sent[h] | b.entry[e].arrived[h] != beat.beat then
          error "read beat for a half that is not expected";
        endif;
        if b.entry[e].arrived[1 - h] = 0 then
          -- first half goes to its slot
          if !FIRST_HALF_YIELDS | !write_used then
            ClaimWrite(write_used);
            s := FirstSlot(e);
            if b.hold[e][s][beat.beat].valid then
              error "first half overwrites a slot in use";
            endif;
            n.hold[e][s][beat.beat].valid := true;
            n.hold[e][s][beat.beat].kind  := FIRST_HALF;
            n.hold[e][s][beat.beat].half  := h;
            n.hold[e][s][beat.beat].beat  := beat.beat;
            n.hold[e][s][beat.beat].cell  := beat.cell;
            n.entry[e].arrived[h] := beat.beat + 1;
            moved := true;
          endif;
        else
          -- second half enters the lanes
          -- An RMW beat entering now needs the read port in LANE_DEPTH cycles for
          -- its merge, and the write port LANE_DEPTH + 2 and + 3 cycles from now.
          assert b.entry[e].arrived[1 - h] = 2 "halves interleave on the port";
          if (!BOOK_MERGE_READ | !read_used)
             & (b.entry[e].kind = WRITE | beat.beat = 1 | places < RSP_QUEUE_SIZE)
             & (b.entry[e].kind = READ | !BOOK_MERGE_READ | !b.book_read[LANE_DEPTH].valid)
             & (b.entry[e].kind = READ | !BOOK_ENCODER_WRITES
                | (!b.book_write[LANE_DEPTH + 2].valid & !b.book_write[LANE_DEPTH + 3].valid)) then
            ClaimRead(read_used);
            s := FirstSlot(e);
            n.read_data.valid := true;
            n.read_data.user  := LANE_READ;
            n.read_data.tag   := beat.tag;
            n.read_data.beat  := beat.beat;
            n.read_data.row   := b.hold[e][s][beat.beat];
            n.align.valid := true;
            n.align.entry := e;
            n.align.half  := h;
            n.align.beat  := beat.beat;
            n.align.cell  := beat.cell;
            n.entry[e].arrived[h] := beat.beat + 1;
            if b.entry[e].kind = READ & beat.beat = 0 then
              places := places + 1;
              n.rsp_reserved := n.rsp_reserved + 1;
            endif;
            if b.entry[e].kind = WRITE then
              Book(n.book_read[LANE_DEPTH - 1], e, beat.beat, b.entry[e].half);
              for k : half_t do
                Book(n.book_write[LANE_DEPTH + 1 + k], e, beat.beat, k);
              endfor;
            endif;
            if beat.beat = 1 then
              n.entry[e].phase := LANES;
            endif;
            moved := true;
          endif;
        endif;
      endif;
    endif;

    -- Skid and beat register
    if from_skid & moved then
      for i : skid_i do
        if i + 1 < b.skid_count then
          n.skid[i] := b.skid[i + 1];
        endif;
      endfor;
      n.skid_count := n.skid_count - 1;
      undefine n.skid[n.skid_count];
      n.skid[n.skid_count].valid := false;
    endif;
    if b.beat_reg.valid & (from_skid | !moved) then
      if n.skid_count >= SKID_SIZE then
        error "skid overflow";
      endif;
      n.skid[n.skid_count] := b.beat_reg;
      n.skid_count := n.skid_count + 1;
    endif;
    undefine n.beat_reg;
    n.beat_reg.valid := false;
    if b.rd_ready & rd_count > 0 then
      n.beat_reg.valid := true;
      n.beat_reg.tag   := rd_fifo[0].tag;
      n.beat_reg.beat  := rd_beat;
      n.beat_reg.cell  := rd_fifo[0].cell;
      if rd_beat = 1 then
        for i : queue_t do
          if i + 1 < rd_count then
            rd_fifo[i] := rd_fifo[i + 1];
          endif;
        endfor;
        rd_count := rd_count - 1;
        undefine rd_fifo[rd_count];
        rd_beat := 0;
      else
        rd_beat := 1;
      endif;
    endif;
    -- Ready is registered, so a beat accepted next cycle must still find a
    -- skid place when the beat now in the beat register stops as well.
    if RD_READY_AHEAD then
      n.rd_ready := n.skid_count + (n.beat_reg.valid ? 1 : 0) < SKID_SIZE;
    else
      n.rd_ready := n.skid_count < SKID_SIZE;
    endif;

    -- Write-out: beats leave in command order
    if b.read_data.valid & b.read_data.user = WRITE_OUT then
      assert !n.wr.valid "write beat register busy";
      row := b.read_data.row;
      if !row.valid | row.kind != ENCODED | row.half != TagHalf(b.read_data.tag) | row.beat != b.read_data.beat then
        error "write-out reads the wrong row";
      endif;
      n.wr.valid := true;
      n.wr.tag   := b.read_data.tag;
      n.wr.beat  := b.read_data.beat;
      n.wr.cell  := row.cell;
    endif;
    if b.write_count > 0 & !n.wr.valid & !(b.read_data.valid & b.read_data.user = WRITE_OUT) then
      g := b.write_order[0];
      if !IsPairTag(g) then
        t := g;
        assert b.mapped.valid & b.mapped.tag = t & b.mapped.sent "pass-through write data missing";
        n.wr.valid     := true;
        n.wr.tag       := g;
        n.wr.beat      := b.write_beat;
        n.wr.cell.data := b.mapped.value;
        undefine n.wr.cell.code;
        moved := true;
      elsif !read_used then
        e := TagEntry(g);
        h := TagHalf(g);
        n.read_data.valid := true;
        n.read_data.user  := WRITE_OUT;
        n.read_data.tag   := g;
        n.read_data.beat  := b.write_beat;
        n.read_data.row   := b.hold[e][h][b.write_beat];
        ClaimRead(read_used);
        moved := true;
      else
        moved := false;
      endif;
      if moved then
        if b.write_beat = 1 then
          for i : queue_t do
            if i + 1 < b.write_count then
              n.write_order[i] := b.write_order[i + 1];
            endif;
          endfor;
          n.write_count := n.write_count - 1;
          undefine n.write_order[n.write_count];
          n.write_beat := 0;
          if !IsPairTag(g) then
            undefine n.mapped;
            n.mapped.valid := false;
          endif;
        else
          n.write_beat := 1;
        endif;
      endif;
    endif;

    -- wdone
    if wdone_valid then
      g := wdone_tag;
      wdone_valid := false;
      undefine wdone_tag;
      if !IsPairTag(g) then
        t := g;
        if b.pass[t] != PASS_SENT | !ghost[t].write then
          error "wdone whose pass-through tag has no write outstanding";
        endif;
        n.pass[t] := PASS_DONE;
      else
        e := TagEntry(g);
        h := TagHalf(g);
        if b.entry[e].kind = FREE then
          error "wdone for a free entry";
        endif;
        if (b.entry[e].phase != WRITE_BACK & b.entry[e].phase != WAIT_DONE)
           | !b.entry[e].sent[h] | b.entry[e].done[h] then
          error "wdone for a half that is not expected";
        endif;
        n.entry[e].done[h] := true;
      endif;
    endif;

    -- Write responses take a free place
    for k : entry_t do
      if !pushed & places < RSP_QUEUE_SIZE & b.entry[k].kind = WRITE then
        if b.entry[k].phase = WAIT_DONE & b.entry[k].done[0] & b.entry[k].done[1] then
          PushResponse(n, b.entry[k].fe, true, 0);
          pushed := true;
          places := places + 1;
          FreeEntry(n, k);
        endif;
      endif;
    endfor;
    for k : fe_tag_t do
      if !pushed & places < RSP_QUEUE_SIZE & b.pass[k] = PASS_DONE then
        PushResponse(n, k, true, 0);
        pushed := true;
        places := places + 1;
        n.pass[k] := PASS_IDLE;
      endif;
    endfor;

    -- Commands: write-back, then pair reads, then pass-through
    issued := false;
    if b.credits > 0 then
      for k : entry_t do
        for j : half_t do
          if !issued & b.entry[k].kind != FREE then
            if b.entry[k].phase = WRITE_BACK & !b.entry[k].sent[j] then
              IssueCommand(n, PairTag(k, j), PairLine(b.entry[k].pair, j), true);
              n.entry[k].sent[j] := true;
              if n.entry[k].sent[0] & n.entry[k].sent[1] then
                n.entry[k].phase := WAIT_DONE;
              endif;
              issued := true;
            endif;
          endif;
        endfor;
      endfor;
      for k : entry_t do
        for j : half_t do
          if !issued & b.entry[k].kind != FREE then
            if b.entry[k].phase = FETCH & !b.entry[k].sent[j] then
              IssueCommand(n, PairTag(k, j), PairLine(b.entry[k].pair, j), false);
              n.entry[k].sent[j] := true;
              issued := true;
            endif;
          endif;
        endfor;
      endfor;
      if !issued & b.mapped.valid & !b.mapped.paired & !b.mapped.sent then
        t := b.mapped.tag;
        IssueCommand(n, PassTag(t), b.mapped.line, b.mapped.write);
        n.pass[t] := PASS_SENT;
        issued := true;
        if b.mapped.write then
          n.mapped.sent := true;
        else
          undefine n.mapped;
          n.mapped.valid := false;
        endif;
      endif;
    endif;

    -- Map stage: a paired request takes an entry, a write loads its data
    if b.mapped.valid & b.mapped.paired then
      for k : entry_t do
        if b.entry[k].kind = WRITE & b.entry[k].phase = LOAD & b.entry[k].fe = b.mapped.tag then
          if !write_used then
            s := b.entry[k].half;
            n.hold[k][s][b.entry[k].count].valid     := true;
            n.hold[k][s][b.entry[k].count].kind      := NEW_DATA;
            n.hold[k][s][b.entry[k].count].half      := s;
            n.hold[k][s][b.entry[k].count].beat      := b.entry[k].count;
            n.hold[k][s][b.entry[k].count].cell.data := b.mapped.value;
            undefine n.hold[k][s][b.entry[k].count].cell.code;
            ClaimWrite(write_used);
            if b.entry[k].count = 1 then
              n.entry[k].phase := FETCH;
              n.entry[k].count := 0;
              undefine n.mapped;
              n.mapped.valid := false;
            else
              n.entry[k].count := 1;
            endif;
          endif;
        endif;
      endfor;
      if !PairBusy(LinePair(b.mapped.line)) then
        moved := false;
        for k : entry_t do
          if !moved & b.entry[k].kind = FREE then
            moved := true;
            undefine n.entry[k];
            n.entry[k].fe      := b.mapped.tag;
            n.entry[k].pair    := LinePair(b.mapped.line);
            n.entry[k].half    := LineHalf(b.mapped.line);
            n.entry[k].sent[0] := false;
            n.entry[k].sent[1] := false;
            n.entry[k].arrived[0] := 0;
            n.entry[k].arrived[1] := 0;
            n.entry[k].done[0] := false;
            n.entry[k].done[1] := false;
            n.entry[k].count   := 0;
            if b.mapped.write then
              n.entry[k].kind  := WRITE;
              n.entry[k].phase := LOAD;
            else
              n.entry[k].kind  := READ;
              n.entry[k].phase := FETCH;
              undefine n.mapped;
              n.mapped.valid := false;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- Intake to map stage, then a new request
    if b.intake.valid & !b.mapped.valid then
      n.mapped.valid  := true;
      n.mapped.tag    := b.intake.tag;
      n.mapped.line   := b.intake.line;
      n.mapped.write  := b.intake.write;
      if b.intake.write then
        n.mapped.value := b.intake.value;
      endif;
      n.mapped.paired := IsPaired(b.intake.line);
      n.mapped.sent   := false;
      undefine n.intake;
      n.intake.valid := false;
    endif;
    if b.req_ready & fe_req.valid then
      assert !b.intake.valid "intake overrun";
      n.intake := fe_req;
      Arrive(fe_req.tag);
      ghost[fe_req.tag].arrived := true;
      undefine fe_req;
      fe_req.valid := false;
    endif;
    n.req_ready := !n.intake.valid;

    -- Response queue head
    if rsp_ready & b.rsp_count > 0 then
      Respond(b.rsp[0]);
      for i : response_i do
        if i + 1 < n.rsp_count then
          n.rsp[i] := n.rsp[i + 1];
        endif;
      endfor;
      n.rsp_count := n.rsp_count - 1;
      undefine n.rsp[n.rsp_count];
    endif;

    b := n;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  undefine b;
  b.req_ready := true;
  b.intake.valid := false;
  b.mapped.valid := false;
  for t : fe_tag_t do
    b.pass[t] := PASS_IDLE;
  endfor;
  for e : entry_t do
    b.entry[e].kind := FREE;
    for s : half_t do
      for bt : beat_t do
        b.hold[e][s][bt].valid := false;
      endfor;
    endfor;
  endfor;
  b.credits   := CREDIT_COUNT;
  b.cmd.valid := false;

  b.rd_ready       := true;
  b.beat_reg.valid := false;
  for i : skid_i do
    b.skid[i].valid := false;
  endfor;
  b.skid_count      := 0;
  b.read_data.valid := false;
  b.align.valid     := false;
  for k : lane_i do
    b.lane[k].valid := false;
  endfor;
  for k : book_i do
    b.book_read[k].valid  := false;
    b.book_write[k].valid := false;
  endfor;
  b.lane_beat0       := false;
  b.pass_beat0.valid := false;
  b.rsp_count        := 0;
  b.rsp_reserved     := 0;
  b.write_count      := 0;
  b.write_beat       := 0;
  b.wr.valid         := false;

  undefine fe_req;
  fe_req.valid := false;
  credit_wire  := false;
  wdone_valid  := false;
  undefine wdone_tag;

  for g : tag_t do
    undefine scheduled[g];
    scheduled[g].valid := false;
    undefine wr_buffer[g];
    wr_buffer[g].beats := 0;
  endfor;
  credit_pending := 0;
  undefine rd_fifo;
  rd_count := 0;
  rd_beat  := 0;
  for l : line_t do
    dram[l].data := 0;
    if IsPaired(l) then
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
  for t : fe_tag_t do
    undefine ghost[t];
    ghost[t].busy := false;
  endfor;
  quiet := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one entry for each pair"
  forall e : entry_t do
    forall f : entry_t do
      (e != f & b.entry[e].kind != FREE & b.entry[f].kind != FREE)
      -> b.entry[e].pair != b.entry[f].pair
    endforall
  endforall;

invariant "credits are conserved"
  b.credits + credit_pending + (credit_wire ? 1 : 0) + (b.cmd.valid ? 1 : 0)
  + ScheduledCount() = CREDIT_COUNT;

invariant "response places are never overbooked"
  b.rsp_count + b.rsp_reserved <= RSP_QUEUE_SIZE;

cover "both pairs have an entry"
  b.entry[0].kind != FREE & b.entry[1].kind != FREE;

cover "a first half waits for a booked write port"
  b.skid_count > 0 & b.book_write[0].valid;

cover "the skid fills"
  b.skid_count = SKID_SIZE;

cover "a line is in flight while every response place is taken"
  b.rsp_reserved > 0 & b.rsp_count + b.rsp_reserved = RSP_QUEUE_SIZE;

cover "a pass-through write holds the map stage for the write port"
  b.mapped.valid & b.mapped.sent & b.wr.valid;

cover "two pairs in the lanes"
  b.lane[0].valid & b.lane[LANE_DEPTH - 1].valid
  & b.lane[0].entry != b.lane[LANE_DEPTH - 1].entry;
