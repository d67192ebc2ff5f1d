-- CONSTANTS

const
  LINE_COUNT: 2;     -- both lines map to the one set
  WORD_COUNT: 2;     -- word w sits in bank w
  ENTRY_COUNT: 1;    -- one way, so one line can be pending
  ID_COUNT: 2;
  REPLAY_DEPTH: 2;
  ACK_DEPTH: 1;
  VERSION_MAX: 1;
  WRITE_BUDGET: 1;   -- bridge writes, over all words

-- TYPES

type
  line_t: scalarset(LINE_COUNT);
  word_t: 0..WORD_COUNT-1;
  tag_t: scalarset(ENTRY_COUNT);
  id_t: scalarset(ID_COUNT);
  version_t: 0..VERSION_MAX;
  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of version_t;
  replay_index_t: 0..REPLAY_DEPTH;
  ack_index_t: 0..ACK_DEPTH;

  op_t: enum { READ, WRITE_FULL, WRITE_PART };
  kind_t: enum { IDLE, FRESH, REPLAY, INVALIDATE };
  bank_op_t: enum { NO_OP, READ_WORD, WRITE_WORD, READ_LINE };

  action_t: enum {
    WAIT, HIT_READ, HIT_WRITE, FILL_WORD, ALLOC_WRITE, PENDING_MISS, ALLOC_MISS
  };

  request_t: record
    active: boolean;
    op: op_t;
    line: line_t;
    word: word_t;
    value: version_t;    -- write data, or the value a read must return
  end;

  way_t: record          -- T and M of the one way
    present: boolean;
    line: line_t;
    valid: mask_t;
    dirty: mask_t;
  end;

  update_t: record       -- merged update of the set
    tag_busy: boolean;
    present: boolean;
    line: line_t;
    mask_busy: boolean;
    valid: mask_t;
    dirty: mask_t;
  end;

  entry_t: record
    busy: boolean;
    line: line_t;
    requested: mask_t;
    arrived: mask_t;
    local: mask_t;
    invalidated: mask_t;
    valid: mask_t;
    dirty: mask_t;
    unsent: mask_t;
    hold: boolean;       -- victim not yet read into the writeback buffer
    tag_pending: boolean; -- T of a new line not yet written
    primary_busy: boolean;
    primary_id: id_t;
  end;

  stage_t: record
    kind: kind_t;
    id: id_t;
    snapshot: way_t;     -- T and M as sampled at E0
    queued: update_t;    -- queue and write in flight, registered at E1
    match_busy: boolean; -- tracker compare registered at E1
    match_tag: tag_t;
  end;

  bank_stage_t: record
    op: bank_op_t;
    id: id_t;
    word: word_t;
    value: version_t;
    mask: mask_t;
    tag_busy: boolean;   -- entry whose miss request waits for the victim read
    tag: tag_t;
  end;

  pick_t: record         -- completion picked at the last edge, with its registered copy
    busy: boolean;
    tag: tag_t;
    valid: mask_t;
    dirty: mask_t;
    primary_busy: boolean;
    primary_id: id_t;
  end;

  replay_entry_t: record
    id: id_t;
    issued: boolean;
  end;

  ack_t: record
    line: line_t;
    waiting: boolean;
    owed: mask_t;
  end;

  home_fill_t: record
    busy: boolean;
    line: line_t;
    pending: mask_t;
  end;

-- STATE

var
  request: array [id_t] of request_t;
  latest: array [line_t] of data_t;
  writes_left: 0..WRITE_BUDGET;

  -- bridge ports
  req_port_busy: boolean;
  req_port_id: id_t;

  -- arrays and pipeline
  way: way_t;
  bank: data_t;
  bank_line: array [word_t] of line_t;   -- line whose word a bank holds
  update: update_t;
  written: update_t;     -- array write at the last edge
  flight: update_t;      -- C2 write registered at the last edge, enters the queue at the next
  pick: pick_t;
  stage1: stage_t;
  stage2: stage_t;
  stage3: bank_stage_t;
  allocated_busy: boolean;
  allocated_tag: tag_t;  -- entry written at the last edge

  entry: array [tag_t] of entry_t;
  replay: array [0..REPLAY_DEPTH-1] of replay_entry_t;
  replay_count: replay_index_t;

  writeback_busy: boolean;
  writeback_loaded: boolean;
  writeback_line: line_t;
  writeback_remaining: mask_t;
  writeback_data: data_t;

  -- invalidation
  inv_port_busy: boolean;
  inv_port_line: line_t;
  inv_port_mask: mask_t;
  inv_busy: boolean;
  inv_issued: boolean;
  inv_line: line_t;
  inv_mask: mask_t;
  ack: array [0..ACK_DEPTH-1] of ack_t;
  ack_count: ack_index_t;

  -- protocol engine
  fill_port_busy: boolean;
  fill_port_tag: tag_t;
  fill_port_word: word_t;
  fill_port_data: version_t;
  memory: array [line_t] of data_t;
  home_fill: array [tag_t] of home_fill_t;

-- HELPERS

function EntryFor(line: line_t): boolean;
begin
  return exists t: tag_t do entry[t].busy & entry[t].line = line endexists;
end;

function TagFor(line: line_t): tag_t;
begin
  for t: tag_t do
    if entry[t].busy & entry[t].line = line then
      return t;
    endif;
  endfor;
  error "no entry for the line";
end;

function FreeEntry(): boolean;
begin
  return exists t: tag_t do !entry[t].busy endexists;
end;

function Locked(): boolean;
begin
  return exists t: tag_t do entry[t].busy endexists;
end;

function Dirty(m: mask_t): boolean;
begin
  return exists w: word_t do m[w] endexists;
end;

function Apply(view: way_t; u: update_t): way_t;
var
  result: way_t;
begin
  result := view;
  if u.tag_busy then
    result.present := u.present;
    result.line := u.line;
  endif;
  if u.mask_busy then
    result.valid := u.valid;
    result.dirty := u.dirty;
  endif;
  return result;
end;

-- A write in flight enters the queue, merged by set
function Absorb(u: update_t; f: update_t): update_t;
var
  result: update_t;
begin
  result := u;
  if f.tag_busy then
    result.tag_busy := true;
    result.present := f.present;
    result.line := f.line;
  endif;
  if f.mask_busy then
    result.mask_busy := true;
    result.valid := f.valid;
    result.dirty := f.dirty;
  endif;
  return result;
end;

-- T and M as C2 sees them: the snapshot, the array write of the last edge, the view registered
-- at E1, then the write registered at E1
function Merged(stage: stage_t): way_t;
begin
  return Apply(Apply(Apply(stage.snapshot, written), stage.queued), flight);
end;

function CurrentWay(): way_t;
begin
  return Apply(Apply(way, update), flight);
end;

-- Tracker hit as C2 sees it: the registered compare, qualified by busy, or the entry written at E1
function Match(stage: stage_t; line: line_t): boolean;
begin
  if stage.match_busy then
    if entry[stage.match_tag].busy & entry[stage.match_tag].line = line then
      return true;
    endif;
  endif;
  if allocated_busy then
    if entry[allocated_tag].busy & entry[allocated_tag].line = line then
      return true;
    endif;
  endif;
  return false;
end;

-- Every requested word arrived, every miss request left and T is written
function Ready(c: tag_t): boolean;
begin
  return entry[c].busy & !entry[c].hold & !entry[c].tag_pending
         & forall w: word_t do entry[c].arrived[w] = entry[c].requested[w] & !entry[c].unsent[w] endforall;
end;

-- C2 holds a lookup of the entry's line, which may change the entry at this edge
function LookupHolds(c: tag_t): boolean;
var
  line: line_t;
begin
  if stage2.kind = IDLE then
    return false;
  endif;
  if stage2.kind = INVALIDATE then
    line := inv_line;
  else
    line := request[stage2.id].line;
  endif;
  return Match(stage2, line) & entry[c].busy & entry[c].line = line;
end;

function WaitingOlder(id: id_t; limit: replay_index_t): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < limit then
      if request[replay[i].id].line = request[id].line
         & request[replay[i].id].word = request[id].word then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function ReplayPosition(id: id_t): replay_index_t;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      if replay[i].id = id then
        return i;
      endif;
    endif;
  endfor;
  return REPLAY_DEPTH;
end;

-- DECISION

function Classify(id: id_t; fresh: boolean; view: way_t; pending: boolean): action_t;
var
  line: line_t;
  word: word_t;
  op: op_t;
  t: tag_t;
begin
  line := request[id].line;
  word := request[id].word;
  op := request[id].op;

  if fresh & WaitingOlder(id, replay_count) then
    return WAIT;
  endif;

  -- pending line
  if pending then
    t := TagFor(line);
    if entry[t].primary_busy then
      if request[entry[t].primary_id].word = word then
        return WAIT;
      endif;
    endif;
    if entry[t].valid[word] then
      return (op = READ) ? HIT_READ : HIT_WRITE;
    endif;
    if entry[t].requested[word] then
      if entry[t].arrived[word] & op = WRITE_FULL then
        return FILL_WORD;
      endif;
      return WAIT;
    endif;
    if op = WRITE_FULL then
      return FILL_WORD;
    endif;
    if writeback_busy & writeback_line = line then
      return WAIT;
    endif;
    return PENDING_MISS;
  endif;

  -- present line
  if view.present & view.line = line then
    if view.valid[word] then
      return (op = READ) ? HIT_READ : HIT_WRITE;
    endif;
    if op = WRITE_FULL then
      return FILL_WORD;
    endif;
    if !FreeEntry() | (writeback_busy & writeback_line = line) then
      return WAIT;
    endif;
    return ALLOC_MISS;
  endif;

  -- victim
  if view.present & Locked() then
    return WAIT;
  endif;
  if writeback_busy then
    if writeback_line = line then
      return WAIT;
    endif;
    if view.present & Dirty(view.dirty) then
      return WAIT;
    endif;
  endif;
  if op = WRITE_FULL then
    return ALLOC_WRITE;
  endif;
  if !FreeEntry() then
    return WAIT;
  endif;
  return ALLOC_MISS;
end;

-- ARRAY UPDATES

-- The update queue has one write port, registered at E2.
procedure QueueMask(var u: update_t; valid: mask_t; dirty: mask_t);
begin
  assert !u.mask_busy "two update queue writes in one cycle";
  u.mask_busy := true;
  u.valid := valid;
  u.dirty := dirty;
end;

procedure QueueTag(var u: update_t; line: line_t);
begin
  u.tag_busy := true;
  u.present := true;
  u.line := line;
end;

procedure PushReplay(id: id_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  replay[replay_count].id := id;
  replay[replay_count].issued := false;
  replay_count := replay_count + 1;
end;

procedure PushReplayFirst(id: id_t);
begin
  assert replay_count < REPLAY_DEPTH "replay queue overflow";
  for i: 0..REPLAY_DEPTH-1 do
    if REPLAY_DEPTH - 1 - i < replay_count then
      replay[REPLAY_DEPTH - i] := replay[REPLAY_DEPTH - 1 - i];
    endif;
  endfor;
  replay[0].id := id;
  replay[0].issued := false;
  replay_count := replay_count + 1;
end;

procedure RemoveReplay(position: replay_index_t);
begin
  for i: 0..REPLAY_DEPTH-2 do
    if i >= position & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

procedure Respond(id: id_t; value: version_t);
begin
  if request[id].op = READ then
    assert bank_line[request[id].word] = request[id].line "read returned another line's word";
    assert value = request[id].value "read returned a stale or younger value";
  endif;
  undefine request[id];
  request[id].active := false;
end;

-- START

startstate
begin
  undefine request;
  for i: id_t do
    request[i].active := false;
  endfor;
  writes_left := WRITE_BUDGET;
  for l: line_t do
    for w: word_t do
      latest[l][w] := 0;
      memory[l][w] := 0;
    endfor;
  endfor;

  req_port_busy := false;
  undefine req_port_id;

  undefine way;
  way.present := false;
  undefine bank;
  undefine bank_line;
  undefine update;
  update.tag_busy := false;
  update.mask_busy := false;
  undefine written;
  written.tag_busy := false;
  written.mask_busy := false;
  undefine flight;
  flight.tag_busy := false;
  flight.mask_busy := false;
  undefine pick;
  pick.busy := false;
  undefine stage1;
  stage1.kind := IDLE;
  undefine stage2;
  stage2.kind := IDLE;
  undefine stage3;
  stage3.op := NO_OP;
  allocated_busy := false;
  undefine allocated_tag;

  undefine entry;
  for t: tag_t do
    entry[t].busy := false;
  endfor;
  undefine replay;
  replay_count := 0;

  writeback_busy := false;
  writeback_loaded := false;
  undefine writeback_line;
  undefine writeback_remaining;
  undefine writeback_data;

  inv_port_busy := false;
  undefine inv_port_line;
  undefine inv_port_mask;
  inv_busy := false;
  inv_issued := false;
  undefine inv_line;
  undefine inv_mask;
  undefine ack;
  ack_count := 0;

  fill_port_busy := false;
  undefine fill_port_tag;
  undefine fill_port_word;
  undefine fill_port_data;
  undefine home_fill;
  for t: tag_t do
    home_fill[t].busy := false;
  endfor;
end;

-- CLOCK

rule "clock"
  true
==>
var
  view: way_t;
  action: action_t;
  id: id_t;
  line: line_t;
  word: word_t;
  t: tag_t;
  found: boolean;
  pending: boolean;
  position: replay_index_t;
  next3: bank_stage_t;
  next_allocated: boolean;
  next_tag: tag_t;
  covered: mask_t;
  in_flight: 0..2;
  done: boolean;
  picked: boolean;
  m_valid: mask_t;
  m_dirty: mask_t;
  flight_in: update_t;
  new_line: boolean;
  fire: boolean;
  keep: boolean;
  next_pick: pick_t;
  beat_written: boolean;
  beat_word: word_t;
begin
  undefine flight_in;
  flight_in.tag_busy := false;
  flight_in.mask_busy := false;

  -- COMPLETION PICK
  -- Taken from the state before this edge. The pick completes in a C2 cycle without a lookup, or
  -- with no primary read beside a read of another line, and is dropped when C2 looks up its line.
  fire := false;
  beat_written := false;
  undefine beat_word;
  if pick.busy then
    assert entry[pick.tag].busy
           & forall w: word_t do entry[pick.tag].valid[w] = pick.valid[w]
                                 & entry[pick.tag].dirty[w] = pick.dirty[w] endforall
           & entry[pick.tag].primary_busy = pick.primary_busy
      "completion pick is stale";
    if pick.primary_busy then
      assert entry[pick.tag].primary_id = pick.primary_id "completion pick is stale";
    endif;
    if stage2.kind = IDLE then
      fire := true;
    elsif stage2.kind = FRESH | stage2.kind = REPLAY then
      fire := request[stage2.id].op = READ & !pick.primary_busy & !LookupHolds(pick.tag);
    endif;
  endif;
  keep := pick.busy & !fire & !LookupHolds(pick.tag);

  undefine next_pick;
  next_pick.busy := false;
  for c: tag_t do
    if !next_pick.busy & Ready(c) & !LookupHolds(c) & !(pick.busy & pick.tag = c) then
      next_pick.busy := true;
      next_pick.tag := c;
      next_pick.valid := entry[c].valid;
      next_pick.dirty := entry[c].dirty;
      next_pick.primary_busy := entry[c].primary_busy;
      if entry[c].primary_busy then
        next_pick.primary_id := entry[c].primary_id;
      endif;
    endif;
  endfor;

  -- C3 BANK ACCESS
  switch stage3.op
  case READ_WORD:
    Respond(stage3.id, bank[stage3.word]);
  case WRITE_WORD:
    line := request[stage3.id].line;
    if request[stage3.id].op = WRITE_PART then
      assert bank_line[stage3.word] = line & bank[stage3.word] + 1 = stage3.value
        "partial write merged with a stale word";
    elsif !isundefined(bank_line[stage3.word]) then
      if bank_line[stage3.word] = line then
        assert bank[stage3.word] < stage3.value "write applied over a newer write";
      endif;
    endif;
    bank[stage3.word] := stage3.value;
    bank_line[stage3.word] := line;
    Respond(stage3.id, 0);
  case READ_LINE:
    for w: word_t do
      if stage3.mask[w] then
        writeback_data[w] := bank[w];
      endif;
    endfor;
    writeback_loaded := true;
    if stage3.tag_busy then
      entry[stage3.tag].hold := false;
    endif;
  else
  endswitch;

  -- FILL BEAT
  -- The beat is judged with the tracker bits registered at the start of the cycle in which it writes its bank.
  if fill_port_busy then
    if (stage3.op = READ_WORD | stage3.op = WRITE_WORD) & stage3.word = fill_port_word then
      -- bank taken by the pipeline, pe_fill_ready low
    else
      t := fill_port_tag;
      word := fill_port_word;
      assert entry[t].busy "fill beat for a free tag";
      assert entry[t].requested[word] & !entry[t].arrived[word] "fill beat not expected";
      entry[t].arrived[word] := true;
      if !entry[t].local[word] & !entry[t].invalidated[word] then
        assert !entry[t].valid[word] "fill beat overwrites a local write";
        bank[word] := fill_port_data;
        bank_line[word] := entry[t].line;
        entry[t].valid[word] := true;
        beat_written := true;
        beat_word := word;
      endif;
      fill_port_busy := false;
      undefine fill_port_tag;
      undefine fill_port_word;
      undefine fill_port_data;
    endif;
  endif;

  -- C2 DECISION
  undefine next3;
  next3.op := NO_OP;
  next_allocated := false;
  undefine next_tag;
  switch stage2.kind
  case FRESH, REPLAY:
    id := stage2.id;
    line := request[id].line;
    word := request[id].word;
    view := Merged(stage2);
    pending := Match(stage2, line);
    assert pending = EntryFor(line) "tracker match differs from the tracker";
    action := Classify(id, stage2.kind = FRESH, view, pending);
    -- A victim read skips the bank that a beat writes at this edge, so it waits when its dirty word is there.
    if (action = ALLOC_WRITE | action = ALLOC_MISS) & beat_written
       & view.present & !(view.line = line) & view.dirty[beat_word] then
      action := WAIT;
    endif;
    if request[id].op = WRITE_PART & (action = FILL_WORD | action = ALLOC_WRITE) then
      error "partial write taken as a full-word write";
    endif;

    switch action
    case WAIT:

    case HIT_READ:
      next3.op := READ_WORD;
      next3.id := id;
      next3.word := word;

    case HIT_WRITE, FILL_WORD:
      next3.op := WRITE_WORD;
      next3.id := id;
      next3.word := word;
      next3.value := request[id].value;
      if pending then
        t := TagFor(line);
        entry[t].dirty[word] := true;
        if action = FILL_WORD then
          entry[t].valid[word] := true;
          entry[t].local[word] := true;
        endif;
      else
        m_valid := view.valid;
        m_dirty := view.dirty;
        m_valid[word] := true;
        m_dirty[word] := true;
        QueueMask(flight_in, m_valid, m_dirty);
      endif;

    case ALLOC_WRITE, ALLOC_MISS:
      new_line := !(view.present & view.line = line);
      if new_line then
        -- victim
        if view.present & Dirty(view.dirty) then
          writeback_busy := true;
          writeback_loaded := false;
          writeback_line := view.line;
          writeback_remaining := view.dirty;
          undefine writeback_data;
          next3.op := READ_LINE;
          next3.mask := view.dirty;
          next3.tag_busy := false;
        endif;
        QueueTag(flight_in, line);
        for w: word_t do
          m_valid[w] := false;
          m_dirty[w] := false;
        endfor;
        view.valid := m_valid;
        view.dirty := m_dirty;
      endif;
      if action = ALLOC_WRITE then
        m_valid := view.valid;
        m_dirty := view.dirty;
        if next3.op != READ_LINE then
          m_valid[word] := true;
          m_dirty[word] := true;
          next3.op := WRITE_WORD;
          next3.id := id;
          next3.word := word;
          next3.value := request[id].value;
        endif;
        QueueMask(flight_in, m_valid, m_dirty);
      else
        found := false;
        for f: tag_t do
          if !found & !entry[f].busy then
            t := f;
            found := true;
          endif;
        endfor;
        entry[t].busy := true;
        entry[t].line := line;
        for w: word_t do
          entry[t].requested[w] := (w = word);
          entry[t].arrived[w] := false;
          entry[t].local[w] := false;
          entry[t].invalidated[w] := false;
          entry[t].unsent[w] := (w = word);
          entry[t].valid[w] := view.valid[w];
          entry[t].dirty[w] := view.dirty[w];
        endfor;
        entry[t].hold := (next3.op = READ_LINE);
        entry[t].tag_pending := new_line;
        if next3.op = READ_LINE then
          next3.tag_busy := true;
          next3.tag := t;
        endif;
        if request[id].op = READ then
          entry[t].primary_busy := true;
          entry[t].primary_id := id;
        else
          entry[t].primary_busy := false;
          undefine entry[t].primary_id;
        endif;
        next_allocated := true;
        next_tag := t;
      endif;

    case PENDING_MISS:
      t := TagFor(line);
      entry[t].requested[word] := true;
      entry[t].unsent[word] := true;
      if request[id].op = READ & !entry[t].primary_busy then
        entry[t].primary_busy := true;
        entry[t].primary_id := id;
      endif;
    endswitch;

    -- replay queue
    switch action
    case WAIT:
      done := false;
    case ALLOC_WRITE:
      -- a dirty victim takes the banks at C3, so the write replays for its own bank write
      done := next3.op = WRITE_WORD;
    case ALLOC_MISS:
      done := request[id].op = READ;
    case PENDING_MISS:
      done := entry[TagFor(line)].primary_busy & entry[TagFor(line)].primary_id = id;
    else
      done := true;
    endswitch;
    position := ReplayPosition(id);
    if done then
      if position < REPLAY_DEPTH then
        RemoveReplay(position);
      endif;
    elsif position < REPLAY_DEPTH then
      replay[position].issued := false;
    else
      PushReplay(id);
    endif;

  case INVALIDATE:
    line := inv_line;
    view := Merged(stage2);
    pending := Match(stage2, line);
    assert pending = EntryFor(line) "tracker match differs from the tracker";
    for w: word_t do
      covered[w] := false;
      if view.present & view.line = line & inv_mask[w] then
        if pending then
          covered[w] := entry[TagFor(line)].dirty[w];
        else
          covered[w] := view.dirty[w];
        endif;
      endif;
    endfor;

    if (Dirty(covered) & writeback_busy) | (beat_written & covered[beat_word]) then
      -- the buffer is busy or a dirty word sits in the beat's bank, so the invalidation issues again
      inv_issued := false;
    else
      assert ack_count < ACK_DEPTH "acknowledgment queue overflow";
      ack[ack_count].line := line;
      ack[ack_count].waiting := writeback_busy & writeback_line = line;
      for w: word_t do
        ack[ack_count].owed[w] := inv_mask[w] & writeback_busy & writeback_line = line
                                  & writeback_remaining[w];
      endfor;
      if Dirty(covered) then
        writeback_busy := true;
        writeback_loaded := false;
        writeback_line := line;
        writeback_remaining := covered;
        undefine writeback_data;
        next3.op := READ_LINE;
        next3.mask := covered;
        next3.tag_busy := false;
        ack[ack_count].waiting := true;
        ack[ack_count].owed := covered;
      endif;
      ack_count := ack_count + 1;

      if view.present & view.line = line then
        if pending then
          t := TagFor(line);
          for w: word_t do
            if inv_mask[w] then
              entry[t].valid[w] := false;
              entry[t].dirty[w] := false;
              entry[t].invalidated[w] := true;
            endif;
          endfor;
        else
          m_valid := view.valid;
          m_dirty := view.dirty;
          for w: word_t do
            if inv_mask[w] then
              m_valid[w] := false;
              m_dirty[w] := false;
            endif;
          endfor;
          QueueMask(flight_in, m_valid, m_dirty);
        endif;
      endif;
      inv_busy := false;
      inv_issued := false;
      undefine inv_line;
      undefine inv_mask;
    endif;
  else
  endswitch;

  -- COMPLETION
  -- The M update and the primary read come from the registered copy.
  if fire then
    QueueMask(flight_in, pick.valid, pick.dirty);
    if pick.primary_busy then
      PushReplayFirst(pick.primary_id);
    endif;
    undefine entry[pick.tag];
    entry[pick.tag].busy := false;
  endif;
  if !keep then
    pick := next_pick;
  endif;

  if next3.op = READ_LINE & beat_written then
    assert !next3.mask[beat_word] "victim read skips a dirty word in the beat's bank";
  endif;
  stage3 := next3;
  allocated_busy := next_allocated;
  if next_allocated then
    allocated_tag := next_tag;
  else
    undefine allocated_tag;
  endif;

  -- C1 TRACKER COMPARE
  stage2 := stage1;
  if stage1.kind != IDLE then
    if stage1.kind = INVALIDATE then
      line := inv_line;
    else
      line := request[stage1.id].line;
    endif;
    stage2.match_busy := false;
    undefine stage2.match_tag;
    for c: tag_t do
      if entry[c].busy & entry[c].line = line then
        stage2.match_busy := true;
        stage2.match_tag := c;
      endif;
    endfor;
    -- An entry that drains at this edge stays in the view, as does the write in flight.
    stage2.queued := Absorb(update, flight);
  endif;

  -- C0 SLOT
  undefine written;
  written.tag_busy := false;
  written.mask_busy := false;
  undefine stage1;
  stage1.kind := IDLE;
  picked := false;

  in_flight := 0;
  if stage2.kind = FRESH then
    in_flight := in_flight + 1;
  endif;

  if update.tag_busy then
    -- allocation slot writes T and carries the queued M update
    way.present := update.present;
    way.line := update.line;
    written.tag_busy := true;
    written.present := update.present;
    written.line := update.line;
    for c: tag_t do
      if entry[c].busy & entry[c].line = update.line then
        entry[c].tag_pending := false;
      endif;
    endfor;
    update.tag_busy := false;
    undefine update.present;
    undefine update.line;
    picked := true;
  elsif inv_busy & !inv_issued then
    stage1.kind := INVALIDATE;
    inv_issued := true;
    picked := true;
  else
    for i: 0..REPLAY_DEPTH-1 do
      if !picked & i < replay_count then
        if !replay[i].issued
           & !exists k: 0..REPLAY_DEPTH-1 do
                k < i & request[replay[k].id].line = request[replay[i].id].line endexists then
          id := replay[i].id;
          if Classify(id, false, Apply(CurrentWay(), flight_in), EntryFor(request[id].line)) != WAIT then
            stage1.kind := REPLAY;
            stage1.id := id;
            replay[i].issued := true;
            picked := true;
          endif;
        endif;
      endif;
    endfor;
    if !picked & req_port_busy & replay_count + in_flight < REPLAY_DEPTH then
      id := req_port_id;
      stage1.kind := FRESH;
      stage1.id := id;
      request[id].active := true;
      if request[id].op = READ then
        request[id].value := latest[request[id].line][request[id].word];
      else
        latest[request[id].line][request[id].word] := latest[request[id].line][request[id].word] + 1;
        writes_left := writes_left - 1;
        request[id].value := latest[request[id].line][request[id].word];
      endif;
      req_port_busy := false;
      undefine req_port_id;
      picked := true;
    endif;
  endif;

  if update.mask_busy & (stage1.kind = IDLE) then
    way.valid := update.valid;
    way.dirty := update.dirty;
    written.mask_busy := true;
    written.valid := update.valid;
    written.dirty := update.dirty;
    update.mask_busy := false;
    undefine update.valid;
    undefine update.dirty;
  endif;
  if stage1.kind != IDLE then
    stage1.snapshot := way;
    stage1.match_busy := false;
  endif;

  -- The write registered at the last edge enters the queue after the queue has fed this edge's slot.
  update := Absorb(update, flight);
  flight := flight_in;

  -- INVALIDATION PORT
  if inv_port_busy & !inv_busy & ack_count < ACK_DEPTH then
    inv_busy := true;
    inv_issued := false;
    inv_line := inv_port_line;
    inv_mask := inv_port_mask;
    inv_port_busy := false;
    undefine inv_port_line;
    undefine inv_port_mask;
  endif;
end;

-- BRIDGE

ruleset id: id_t; op: op_t; line: line_t; word: word_t do
  rule "bridge offers request"
    !req_port_busy & !request[id].active
    & (op = READ | writes_left > 0)
  ==>
  begin
    req_port_busy := true;
    req_port_id := id;
    request[id].op := op;
    request[id].line := line;
    request[id].word := word;
    undefine request[id].value;
  end;
endruleset;

-- PROTOCOL ENGINE

ruleset t: tag_t do
  rule "engine takes miss request"
    entry[t].busy & !entry[t].hold & !entry[t].tag_pending & Dirty(entry[t].unsent)
  ==>
  begin
    if home_fill[t].busy then
      assert home_fill[t].line = entry[t].line "miss request reuses a busy tag";
    else
      home_fill[t].busy := true;
      home_fill[t].line := entry[t].line;
      for w: word_t do
        home_fill[t].pending[w] := false;
      endfor;
    endif;
    for w: word_t do
      if entry[t].unsent[w] then
        assert !home_fill[t].pending[w] "miss request repeats a word";
        home_fill[t].pending[w] := true;
        entry[t].unsent[w] := false;
      endif;
    endfor;
  end;
endruleset;

ruleset t: tag_t; word: word_t do
  rule "engine offers fill beat"
    !fill_port_busy & home_fill[t].busy & home_fill[t].pending[word]
  ==>
  begin
    fill_port_busy := true;
    fill_port_tag := t;
    fill_port_word := word;
    fill_port_data := memory[home_fill[t].line][word];
    home_fill[t].pending[word] := false;
    if !Dirty(home_fill[t].pending) then
      undefine home_fill[t];
      home_fill[t].busy := false;
    endif;
  end;
endruleset;

ruleset line: line_t; m0: boolean; m1: boolean do
  rule "engine offers invalidation"
    !inv_port_busy & (m0 | m1)
  ==>
  begin
    inv_port_busy := true;
    inv_port_line := line;
    inv_port_mask[0] := m0;
    inv_port_mask[1] := m1;
  end;
endruleset;

rule "engine takes acknowledgment"
  ack_count > 0 & !ack[0].waiting
==>
begin
  assert !Dirty(ack[0].owed) "acknowledgment ahead of a dirty word's writeback";
  for i: 0..ACK_DEPTH-1 do
    if i + 1 < ack_count then
      ack[i] := ack[i + 1];
    endif;
  endfor;
  ack_count := ack_count - 1;
  undefine ack[ack_count];
end;

ruleset word: word_t do
  rule "engine takes writeback beat"
    writeback_busy & writeback_loaded & writeback_remaining[word]
    & !exists w: word_t do w < word & writeback_remaining[w] endexists
  ==>
  begin
    memory[writeback_line][word] := writeback_data[word];
    for i: 0..ACK_DEPTH-1 do
      if i < ack_count then
        if ack[i].line = writeback_line then
          ack[i].owed[word] := false;
        endif;
      endif;
    endfor;
    writeback_remaining[word] := false;
    undefine writeback_data[word];
    if !Dirty(writeback_remaining) then
      writeback_busy := false;
      writeback_loaded := false;
      undefine writeback_line;
      undefine writeback_remaining;
      undefine writeback_data;
      for i: 0..ACK_DEPTH-1 do
        if i < ack_count then
          ack[i].waiting := false;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- PROPERTIES

function HeldValid(line: line_t; word: word_t): boolean;
var
  view: way_t;
begin
  if EntryFor(line) then
    return entry[TagFor(line)].valid[word];
  endif;
  view := CurrentWay();
  return view.present & view.line = line & view.valid[word];
end;

function Unapplied(line: line_t; word: word_t): boolean;
begin
  for i: id_t do
    if request[i].active & request[i].op != READ
       & request[i].line = line & request[i].word = word then
      return true;
    endif;
  endfor;
  return false;
end;

invariant "dirty word lost"
  forall l: line_t do forall w: word_t do
    memory[l][w] = latest[l][w]
    | (HeldValid(l, w) & !isundefined(bank[w]) & bank_line[w] = l & bank[w] = latest[l][w])
    | (writeback_busy & writeback_line = l & writeback_remaining[w]
       & (!writeback_loaded | writeback_data[w] = latest[l][w]))
    | Unapplied(l, w)
  endforall endforall;
