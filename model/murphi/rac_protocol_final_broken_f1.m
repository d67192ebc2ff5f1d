-- CONSTANTS

const
  LINE_COUNT: 2;     -- both lines map to the one set
  WORD_COUNT: 2;
  ENTRY_COUNT: 2;    -- tracker entries, also the fill tags
  SLOT_COUNT: 2;     -- read slots per entry, as many as bridge IDs
  ID_COUNT: 2;       -- bridge requests outstanding
  VERSION_MAX: 2;
  WRITE_BUDGET: 2;   -- writes of every kind, over all words
  INV_DEPTH: 1;      -- invalidations accepted and not yet acknowledged

-- TYPES

type
  line_t: scalarset(LINE_COUNT);
  word_t: 0..WORD_COUNT-1;
  tag_t: scalarset(ENTRY_COUNT);
  id_t: scalarset(ID_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  room_t: 0..SLOT_COUNT;
  version_t: 0..VERSION_MAX;
  mask_t: array [word_t] of boolean;
  data_t: array [word_t] of version_t;
  queue_index_t: 0..ID_COUNT;
  inv_index_t: 0..INV_DEPTH;

  op_t: enum { READ, WRITE_FULL, WRITE_PART };

  action_t: enum {
    WAIT,            -- no change, stays in the replay queue
    WAIT_ENTRY,      -- stays in the replay queue until the line's entry completes
    HIT_READ,
    HIT_WRITE,
    FILL_WORD,       -- full-word write to an invalid word that is not requested
    ALLOC_WRITE,     -- full-word write to a line not present
    PENDING_MISS,    -- read or partial write adds its word to a pending entry
    ALLOC_MISS,      -- read or partial write allocates an entry
    ATTACH           -- read takes a free slot for a requested word
  };

  request_t: record
    active: boolean;
    op: op_t;
    line: line_t;
    word: word_t;
    value: version_t;    -- write data
    low: version_t;      -- oldest value a read may return
    high: version_t;     -- newest value a read may return
    frozen: boolean;     -- a younger bridge write to the word was accepted
    applied: boolean;    -- write data has reached the cache
    bound: boolean;      -- waits for its line's entry to complete
    older: array [id_t] of boolean;   -- outstanding reads of the word accepted before this one
    floor: version_t;    -- value returned by an older read of the word
    ceiling: version_t;  -- value returned by a younger read of the word
  end;

  frame_t: record
    present: boolean;
    line: line_t;
    valid: mask_t;
    dirty: mask_t;
    data: data_t;
  end;

  slot_entry_t: record
    valid: boolean;
    word: word_t;
    id: id_t;
  end;

  entry_t: record
    busy: boolean;
    line: line_t;
    requested: mask_t;
    arrived: mask_t;
    local: mask_t;
    invalidated: mask_t;
    written: mask_t;
    valid: mask_t;
    dirty: mask_t;
    unsent: mask_t;
    slot: array [slot_t] of slot_entry_t;
  end;

  writeback_t: record
    busy: boolean;
    line: line_t;
    remaining: mask_t;
    data: data_t;
  end;

  invalidation_t: record
    line: line_t;
    mask: mask_t;
    accepted: boolean;
    waiting: boolean;    -- acknowledgment held for the writeback buffer
    owed: mask_t;        -- dirty words covered at acceptance, not yet at home
    renewed: mask_t;     -- words requested again after the engine sent it
  end;

  home_fill_t: record
    busy: boolean;
    line: line_t;
    pending: mask_t;
    data: data_t;
  end;

-- STATE

var
  request: array [id_t] of request_t;
  replay: array [0..ID_COUNT-1] of id_t;
  replay_count: queue_index_t;

  frame: frame_t;              -- the one way of the set
  entry: array [tag_t] of entry_t;
  writeback: writeback_t;

  invalidation: array [0..INV_DEPTH-1] of invalidation_t;
  invalidation_count: inv_index_t;

  memory: array [line_t] of data_t;
  held: array [line_t] of mask_t;
  home_fill: array [tag_t] of home_fill_t;

  latest: array [line_t] of data_t;
  writes_left: 0..WRITE_BUDGET;

-- HELPERS

function PendingEntry(line: line_t): boolean;
begin
  for t: tag_t do
    if entry[t].busy & entry[t].line = line then
      return true;
    endif;
  endfor;
  return false;
end;

function PendingTag(line: line_t): tag_t;
begin
  for t: tag_t do
    if entry[t].busy & entry[t].line = line then
      return t;
    endif;
  endfor;
  error "no pending entry for the line";
end;

function FrameLocked(): boolean;
begin
  for t: tag_t do
    if entry[t].busy then
      return true;
    endif;
  endfor;
  return false;
end;

function FreeEntry(): boolean;
begin
  for t: tag_t do
    if !entry[t].busy then
      return true;
    endif;
  endfor;
  return false;
end;

function Present(line: line_t): boolean;
begin
  return frame.present & frame.line = line;
end;

function AnyDirty(): boolean;
begin
  for w: word_t do
    if frame.dirty[w] then
      return true;
    endif;
  endfor;
  return false;
end;

-- Valid in the cache, from the pending entry while there is one
function CachedValid(line: line_t; word: word_t): boolean;
begin
  if !Present(line) then
    return false;
  elsif PendingEntry(line) then
    return entry[PendingTag(line)].valid[word];
  else
    return frame.valid[word];
  endif;
end;

function WaitingOlder(id: id_t): boolean;
begin
  for i: 0..ID_COUNT-1 do
    if i < replay_count then
      if request[replay[i]].line = request[id].line & request[replay[i]].word = request[id].word then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function OldestOfLine(position: queue_index_t): boolean;
begin
  for i: 0..ID_COUNT-1 do
    if i < position then
      if request[replay[i]].line = request[replay[position]].line then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function UnappliedWrite(line: line_t; word: word_t): boolean;
begin
  for i: id_t do
    if request[i].active & request[i].op != READ & !request[i].applied
       & request[i].line = line & request[i].word = word then
      return true;
    endif;
  endfor;
  return false;
end;

-- SLOTS

function SlotWants(t: tag_t; word: word_t): boolean;
begin
  return exists s: slot_t do entry[t].slot[s].valid & entry[t].slot[s].word = word endexists;
end;

function FreeSlot(t: tag_t): boolean;
begin
  return exists s: slot_t do !entry[t].slot[s].valid endexists;
end;

function SlotBusy(t: tag_t): boolean;
begin
  return exists s: slot_t do entry[t].slot[s].valid endexists;
end;

-- The rule before review finding F1 took a slot as lost as soon as its word was invalidated, whether
-- or not the word's own beat had arrived.
function Lost(t: tag_t; word: word_t): boolean;
begin
  return SlotWants(t, word) & entry[t].invalidated[word] & !entry[t].written[word];
end;

function AnyLost(t: tag_t): boolean;
begin
  return exists w: word_t do Lost(t, w) endexists;
end;

-- Every requested word arrived, its own dropped beats included, and no miss request is left to send
function Settled(t: tag_t): boolean;
begin
  return entry[t].busy
         & forall w: word_t do entry[t].arrived[w] = entry[t].requested[w] & !entry[t].unsent[w] endforall;
end;

function Ready(t: tag_t): boolean;
begin
  return Settled(t) & !AnyLost(t);
end;

procedure Attach(t: tag_t; id: id_t);
var
  found: boolean;
begin
  found := false;
  for s: slot_t do
    if !found & !entry[t].slot[s].valid then
      entry[t].slot[s].valid := true;
      entry[t].slot[s].word := request[id].word;
      entry[t].slot[s].id := id;
      found := true;
    endif;
  endfor;
  assert found "attach without a free slot";
end;

procedure ClearSlot(t: tag_t; s: slot_t);
begin
  undefine entry[t].slot[s];
  entry[t].slot[s].valid := false;
end;

-- DECISION

-- The decision of one request at C2, as a pure function of the state.
function Classify(id: id_t; fresh: boolean): action_t;
var
  line: line_t;
  word: word_t;
  op: op_t;
  t: tag_t;
begin
  line := request[id].line;
  word := request[id].word;
  op := request[id].op;

  if fresh & WaitingOlder(id) then
    return WAIT;
  endif;

  -- pending line
  if PendingEntry(line) then
    t := PendingTag(line);
    if op != READ & SlotWants(t, word) then
      return WAIT_ENTRY;
    endif;
    if entry[t].valid[word] then
      return (op = READ) ? HIT_READ : HIT_WRITE;
    endif;
    if entry[t].requested[word] then
      if entry[t].arrived[word] then
        return (op = WRITE_FULL) ? FILL_WORD : WAIT_ENTRY;
      endif;
      if op = READ then
        return FreeSlot(t) ? ATTACH : WAIT_ENTRY;
      endif;
      return WAIT;
    endif;
    if op = WRITE_FULL then
      return FILL_WORD;
    endif;
    if writeback.busy & writeback.line = line then
      return WAIT;
    endif;
    return PENDING_MISS;
  endif;

  -- present line
  if Present(line) then
    if frame.valid[word] then
      return (op = READ) ? HIT_READ : HIT_WRITE;
    endif;
    if op = WRITE_FULL then
      return FILL_WORD;
    endif;
    if !FreeEntry() | (writeback.busy & writeback.line = line) then
      return WAIT;
    endif;
    return ALLOC_MISS;
  endif;

  -- line not present, the way is the victim
  if frame.present & FrameLocked() then
    return WAIT;
  endif;
  if writeback.busy then
    if writeback.line = line then
      return WAIT;
    endif;
    if frame.present & AnyDirty() then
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

-- RESPONSES

procedure Respond(id: id_t; value: version_t);
begin
  if request[id].op = READ then
    assert request[id].floor <= value & value <= request[id].ceiling
      "reads of one word returned out of order";
    assert request[id].low <= value & value <= request[id].high
      "read returned a value outside its window";
    for i: id_t do
      if i != id & request[i].active & request[i].op = READ
         & request[i].line = request[id].line & request[i].word = request[id].word then
        if request[id].older[i] & value < request[i].ceiling then
          request[i].ceiling := value;
        endif;
        if request[i].older[id] then
          if value > request[i].floor then
            request[i].floor := value;
          endif;
          request[i].older[id] := false;
        endif;
      endif;
    endfor;
  endif;
  undefine request[id];
  request[id].active := false;
end;

procedure PushReplay(id: id_t);
begin
  assert replay_count < ID_COUNT "replay queue overflow";
  replay[replay_count] := id;
  replay_count := replay_count + 1;
end;

procedure RemoveReplay(position: queue_index_t);
begin
  for i: 0..ID_COUNT-2 do
    if i >= position & i + 1 < replay_count then
      replay[i] := replay[i + 1];
    endif;
  endfor;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- Applies a write to a valid cached word, checking the order of writes
procedure WriteWord(id: id_t; var data: data_t);
var
  word: word_t;
begin
  word := request[id].word;
  assert data[word] < request[id].value "write applied over a newer write";
  if request[id].op = WRITE_PART then
    assert data[word] + 1 = request[id].value "partial write merged with a stale word";
  endif;
  data[word] := request[id].value;
end;

procedure Evict(line: line_t);
begin
  if frame.present & AnyDirty() then
    writeback.busy := true;
    writeback.line := frame.line;
    for w: word_t do
      writeback.remaining[w] := frame.dirty[w];
      if frame.dirty[w] then
        writeback.data[w] := frame.data[w];
      endif;
    endfor;
  endif;
  frame.present := true;
  frame.line := line;
  for w: word_t do
    frame.valid[w] := false;
    frame.dirty[w] := false;
    undefine frame.data[w];
  endfor;
end;

procedure Allocate(id: id_t; t: tag_t);
var
  word: word_t;
begin
  word := request[id].word;
  entry[t].busy := true;
  entry[t].line := request[id].line;
  for w: word_t do
    entry[t].requested[w] := (w = word);
    entry[t].arrived[w] := false;
    entry[t].local[w] := false;
    entry[t].invalidated[w] := false;
    entry[t].written[w] := false;
    entry[t].unsent[w] := (w = word);
    entry[t].valid[w] := frame.valid[w];
    entry[t].dirty[w] := frame.dirty[w];
  endfor;
  undefine frame.valid;
  undefine frame.dirty;
  for s: slot_t do
    ClearSlot(t, s);
  endfor;
  if request[id].op = READ then
    Attach(t, id);
  endif;
end;

-- Carries out a decision. Returns true when the request leaves the queue.
function Apply(id: id_t; action: action_t): boolean;
var
  line: line_t;
  word: word_t;
  t: tag_t;
  found: boolean;
begin
  line := request[id].line;
  word := request[id].word;

  switch action
  case HIT_READ:
    Respond(id, frame.data[word]);
    return true;

  case HIT_WRITE:
    WriteWord(id, frame.data);
    if PendingEntry(line) then
      entry[PendingTag(line)].dirty[word] := true;
    else
      frame.dirty[word] := true;
    endif;
    Respond(id, 0);
    return true;

  case FILL_WORD:
    if !isundefined(frame.data[word]) then
      WriteWord(id, frame.data);
    else
      frame.data[word] := request[id].value;
    endif;
    if PendingEntry(line) then
      t := PendingTag(line);
      entry[t].valid[word] := true;
      entry[t].dirty[word] := true;
      entry[t].local[word] := true;
    else
      frame.valid[word] := true;
      frame.dirty[word] := true;
    endif;
    Respond(id, 0);
    return true;

  case ALLOC_WRITE:
    Evict(line);
    frame.valid[word] := true;
    frame.dirty[word] := true;
    frame.data[word] := request[id].value;
    Respond(id, 0);
    return true;

  case PENDING_MISS:
    -- An invalidation of the word before this request is older, so the request clears its bit.
    t := PendingTag(line);
    entry[t].requested[word] := true;
    entry[t].unsent[word] := true;
    entry[t].invalidated[word] := false;
    if request[id].op = READ then
      if FreeSlot(t) then
        Attach(t, id);
        return true;
      endif;
      request[id].bound := true;
    endif;
    return false;

  case ATTACH:
    Attach(PendingTag(line), id);
    return true;

  case ALLOC_MISS:
    if !Present(line) then
      Evict(line);
    endif;
    found := false;
    for f: tag_t do
      if !found & !entry[f].busy then
        t := f;
        found := true;
      endif;
    endfor;
    Allocate(id, t);
    return request[id].op = READ;

  else
    error "waiting request applied";
  endswitch;
end;

procedure Complete(t: tag_t);
begin
  for w: word_t do
    frame.valid[w] := entry[t].valid[w];
    frame.dirty[w] := entry[t].dirty[w];
    if !entry[t].valid[w] then
      undefine frame.data[w];
    endif;
  endfor;
  for i: id_t do
    if request[i].active then
      if request[i].line = entry[t].line then
        request[i].bound := false;
      endif;
    endif;
  endfor;
  undefine entry[t];
  entry[t].busy := false;
end;

-- START

startstate
begin
  undefine request;
  for i: id_t do
    request[i].active := false;
  endfor;
  writes_left := WRITE_BUDGET;
  undefine replay;
  replay_count := 0;

  undefine frame;
  frame.present := false;
  undefine entry;
  for t: tag_t do
    entry[t].busy := false;
  endfor;
  undefine writeback;
  writeback.busy := false;

  undefine invalidation;
  invalidation_count := 0;

  undefine home_fill;
  for t: tag_t do
    home_fill[t].busy := false;
  endfor;
  for l: line_t do
    for w: word_t do
      memory[l][w] := 0;
      latest[l][w] := 0;
      held[l][w] := false;
    endfor;
  endfor;
end;

-- BRIDGE

ruleset id: id_t; op: op_t; line: line_t; word: word_t do
  rule "bridge request"
    !request[id].active & (op = READ | writes_left > 0)
  ==>
  var
    action: action_t;
  begin
    request[id].active := true;
    request[id].op := op;
    request[id].line := line;
    request[id].word := word;
    request[id].bound := false;
    if op = READ then
      request[id].low := latest[line][word];
      request[id].high := latest[line][word];
      request[id].frozen := false;
      request[id].floor := 0;
      request[id].ceiling := VERSION_MAX;
      for i: id_t do
        request[id].older[i] := i != id & request[i].active & request[i].op = READ
                                & request[i].line = line & request[i].word = word;
      endfor;
    else
      latest[line][word] := latest[line][word] + 1;
      writes_left := writes_left - 1;
      request[id].value := latest[line][word];
      request[id].applied := false;
      for i: id_t do
        if i != id & request[i].active & request[i].op = READ
           & request[i].line = line & request[i].word = word then
          request[i].frozen := true;
        endif;
      endfor;
    endif;

    action := Classify(id, true);
    if action = WAIT | action = WAIT_ENTRY then
      request[id].bound := (action = WAIT_ENTRY);
      PushReplay(id);
    else
      if request[id].op != READ then
        request[id].applied := (action != PENDING_MISS & action != ALLOC_MISS);
      endif;
      if !Apply(id, action) then
        PushReplay(id);
      endif;
    endif;
  end;
endruleset;

ruleset position: 0..ID_COUNT-1 do
  rule "replay"
    position < replay_count
    & OldestOfLine(position)
    & !request[replay[position]].bound
    & Classify(replay[position], false) != WAIT
    & Classify(replay[position], false) != WAIT_ENTRY
  ==>
  var
    id: id_t;
    action: action_t;
  begin
    id := replay[position];
    action := Classify(id, false);
    if request[id].op != READ then
      request[id].applied := (action != PENDING_MISS & action != ALLOC_MISS);
    endif;
    if Apply(id, action) then
      RemoveReplay(position);
    endif;
  end;
endruleset;

-- COMPLETION

-- The pick answers the lowest valid slot with a bank read, and the entry completes with the last slot.
ruleset t: tag_t do
  rule "completion"
    Ready(t) & SlotBusy(t)
  ==>
  var
    found: boolean;
    word: word_t;
  begin
    found := false;
    for s: slot_t do
      if !found & entry[t].slot[s].valid then
        found := true;
        word := entry[t].slot[s].word;
        assert entry[t].written[word] "slot answered from a word that its beat did not write";
        Respond(entry[t].slot[s].id, frame.data[word]);
        ClearSlot(t, s);
        if !entry[t].valid[word] & !SlotWants(t, word) then
          undefine frame.data[word];
        endif;
      endif;
    endfor;
    if !SlotBusy(t) then
      Complete(t);
    endif;
  end;
endruleset;

-- The lost words are asked for again in one miss request under the same tag.
ruleset t: tag_t do
  rule "ask lost words again"
    entry[t].busy & AnyLost(t)
    & forall w: word_t do
        (entry[t].requested[w] & !Lost(t, w) -> entry[t].arrived[w]) & !entry[t].unsent[w]
      endforall
    & !(writeback.busy & writeback.line = entry[t].line)
  ==>
  begin
    for w: word_t do
      if Lost(t, w) then
        entry[t].arrived[w] := false;
        entry[t].invalidated[w] := false;
        entry[t].unsent[w] := true;
      endif;
    endfor;
  end;
endruleset;

-- PROTOCOL ENGINE

ruleset t: tag_t do
  rule "engine takes miss request"
    entry[t].busy & exists w: word_t do entry[t].unsent[w] endexists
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
        home_fill[t].data[w] := memory[entry[t].line][w];
        held[entry[t].line][w] := true;
        entry[t].unsent[w] := false;
        for i: 0..INV_DEPTH-1 do
          if i < invalidation_count then
            if invalidation[i].line = entry[t].line then
              invalidation[i].renewed[w] := true;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  end;
endruleset;

-- Room is the number of slots that the forward register may take, which stands for the free entries
-- of the response queue. It is chosen only when the beat writes a word that a slot wants.
ruleset t: tag_t; word: word_t; room: room_t do
  rule "fill beat"
    home_fill[t].busy & home_fill[t].pending[word]
    & (room = SLOT_COUNT
       | (entry[t].busy & !entry[t].local[word] & !entry[t].invalidated[word] & SlotWants(t, word)))
  ==>
  var
    data: version_t;
    taken: room_t;
  begin
    data := home_fill[t].data[word];
    home_fill[t].pending[word] := false;
    undefine home_fill[t].data[word];
    if !exists w: word_t do home_fill[t].pending[w] endexists then
      undefine home_fill[t];
      home_fill[t].busy := false;
    endif;

    -- cache side
    assert entry[t].busy "fill beat for a free tag";
    assert entry[t].requested[word] & !entry[t].arrived[word] "fill beat not expected";
    entry[t].arrived[word] := true;
    if !entry[t].local[word] & !entry[t].invalidated[word] then
      assert !entry[t].valid[word] "fill beat overwrites a local write";
      frame.data[word] := data;
      entry[t].valid[word] := true;
      entry[t].written[word] := true;

      -- forward, lowest slot first
      taken := 0;
      for s: slot_t do
        if entry[t].slot[s].valid & entry[t].slot[s].word = word & taken < room then
          Respond(entry[t].slot[s].id, data);
          ClearSlot(t, s);
          taken := taken + 1;
        endif;
      endfor;
    endif;

    -- An entry without slots completes with its last beat, as in the base protocol model.
    if Ready(t) & !SlotBusy(t) then
      Complete(t);
    endif;
  end;
endruleset;

ruleset line: line_t; word: word_t do
  rule "write by another node"
    !held[line][word]
    & writes_left > 0
    & !CachedValid(line, word)
    & !(writeback.busy & writeback.line = line & writeback.remaining[word])
    & !UnappliedWrite(line, word)
  ==>
  begin
    latest[line][word] := latest[line][word] + 1;
    writes_left := writes_left - 1;
    memory[line][word] := latest[line][word];
    for i: id_t do
      if request[i].active & request[i].op = READ & !request[i].frozen
         & request[i].line = line & request[i].word = word then
        request[i].high := latest[line][word];
      endif;
    endfor;
  end;
endruleset;

-- INVALIDATION

-- One word per invalidation. Masks of both words are left to the base protocol model.
ruleset line: line_t; word: word_t do
  rule "engine sends invalidation"
    invalidation_count < INV_DEPTH
  ==>
  begin
    invalidation[invalidation_count].line := line;
    for w: word_t do
      invalidation[invalidation_count].mask[w] := (w = word);
    endfor;
    invalidation[invalidation_count].accepted := false;
    invalidation[invalidation_count].waiting := false;
    undefine invalidation[invalidation_count].owed;
    invalidation[invalidation_count].renewed[0] := false;
    invalidation[invalidation_count].renewed[1] := false;
    invalidation_count := invalidation_count + 1;
  end;
endruleset;

-- The first invalidation not yet accepted sits at pe_inv.
function NextInvalidation(): inv_index_t;
begin
  for i: 0..INV_DEPTH-1 do
    if i < invalidation_count then
      if !invalidation[i].accepted then
        return i;
      endif;
    endif;
  endfor;
  return INV_DEPTH;
end;

function InvalidationDirty(i: inv_index_t): boolean;
var
  line: line_t;
begin
  line := invalidation[i].line;
  if !Present(line) then
    return false;
  endif;
  for w: word_t do
    if invalidation[i].mask[w] then
      if PendingEntry(line) then
        if entry[PendingTag(line)].dirty[w] then
          return true;
        endif;
      elsif frame.dirty[w] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

rule "cache accepts invalidation"
  NextInvalidation() < INV_DEPTH
  & !(InvalidationDirty(NextInvalidation()) & writeback.busy)
==>
var
  i: inv_index_t;
  line: line_t;
  t: tag_t;
  dirty: mask_t;
begin
  i := NextInvalidation();
  line := invalidation[i].line;
  invalidation[i].accepted := true;
  invalidation[i].waiting := writeback.busy & writeback.line = line;
  for w: word_t do
    invalidation[i].owed[w] := invalidation[i].mask[w] & writeback.busy
                               & writeback.line = line & writeback.remaining[w];
  endfor;

  if Present(line) then
    -- covered dirty words
    for w: word_t do
      if PendingEntry(line) then
        dirty[w] := invalidation[i].mask[w] & entry[PendingTag(line)].dirty[w];
      else
        dirty[w] := invalidation[i].mask[w] & frame.dirty[w];
      endif;
    endfor;

    -- into the writeback buffer
    if exists w: word_t do dirty[w] endexists then
      writeback.busy := true;
      writeback.line := line;
      for w: word_t do
        writeback.remaining[w] := dirty[w];
        if dirty[w] then
          writeback.data[w] := frame.data[w];
          invalidation[i].owed[w] := true;
        endif;
      endfor;
      invalidation[i].waiting := true;
    endif;

    -- clear the masked words
    if PendingEntry(line) then
      t := PendingTag(line);
      for w: word_t do
        if invalidation[i].mask[w] then
          entry[t].valid[w] := false;
          entry[t].dirty[w] := false;
          entry[t].local[w] := false;
          entry[t].invalidated[w] := true;
          -- A slot of a written word is still answered from the bank, so its data stays.
          if !(entry[t].written[w] & SlotWants(t, w)) then
            undefine frame.data[w];
          endif;
        endif;
      endfor;
    else
      for w: word_t do
        if invalidation[i].mask[w] then
          frame.valid[w] := false;
          frame.dirty[w] := false;
          undefine frame.data[w];
        endif;
      endfor;
    endif;
  endif;
end;

rule "engine takes acknowledgment"
  invalidation_count > 0 & invalidation[0].accepted & !invalidation[0].waiting
==>
var
  line: line_t;
begin
  line := invalidation[0].line;
  for w: word_t do
    if invalidation[0].mask[w] then
      assert !invalidation[0].owed[w] "acknowledgment ahead of a dirty word's writeback";
      if !invalidation[0].renewed[w] then
        held[line][w] := false;
      endif;
    endif;
  endfor;
  for i: 0..INV_DEPTH-1 do
    if i + 1 < invalidation_count then
      invalidation[i] := invalidation[i + 1];
    endif;
  endfor;
  invalidation_count := invalidation_count - 1;
  undefine invalidation[invalidation_count];
end;

-- WRITEBACK

ruleset word: word_t do
  rule "engine takes writeback beat"
    writeback.busy & writeback.remaining[word]
    & !exists w: word_t do w < word & writeback.remaining[w] endexists
  ==>
  var
    line: line_t;
  begin
    line := writeback.line;
    assert writeback.data[word] >= memory[line][word] "writeback older than the home copy";
    memory[line][word] := writeback.data[word];
    for i: 0..INV_DEPTH-1 do
      if i < invalidation_count then
        if invalidation[i].accepted & invalidation[i].line = line then
          invalidation[i].owed[word] := false;
        endif;
      endif;
    endfor;
    writeback.remaining[word] := false;
    undefine writeback.data[word];
    if !exists w: word_t do writeback.remaining[w] endexists then
      undefine writeback;
      writeback.busy := false;
      for i: 0..INV_DEPTH-1 do
        if i < invalidation_count then
          if invalidation[i].accepted then
            invalidation[i].waiting := false;
          endif;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- PROPERTIES

-- The latest value of every word must exist somewhere.
invariant "dirty word lost"
  forall l: line_t do forall w: word_t do
    memory[l][w] = latest[l][w]
    | (CachedValid(l, w) & frame.data[w] = latest[l][w])
    | (writeback.busy & writeback.line = l & writeback.remaining[w] & writeback.data[w] = latest[l][w])
    | UnappliedWrite(l, w)
  endforall endforall;

invariant "dirty word not valid"
  frame.present & !FrameLocked() ->
    forall w: word_t do frame.dirty[w] -> frame.valid[w] endforall;

invariant "slot on a locally written word"
  forall t: tag_t do forall s: slot_t do
    entry[t].busy -> (entry[t].slot[s].valid -> !entry[t].local[entry[t].slot[s].word])
  endforall endforall;

-- Every outstanding request waits in the replay queue or in one slot, so it is answered exactly once.
function Holders(id: id_t): 0..4;
var
  count: 0..4;
begin
  count := 0;
  for i: 0..ID_COUNT-1 do
    if i < replay_count then
      if replay[i] = id then
        count := count + 1;
      endif;
    endif;
  endfor;
  for t: tag_t do
    if entry[t].busy then
      for s: slot_t do
        if entry[t].slot[s].valid then
          if entry[t].slot[s].id = id then
            count := count + 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  return count;
end;

invariant "request lost or held twice"
  forall i: id_t do
    Holders(i) = (request[i].active ? 1 : 0)
  endforall;
