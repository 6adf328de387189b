-- Load-store unit message model

const
  LINES: 2;
  BYTES: 2;
  LQ_DEPTH: 2;
  SQ_DEPTH: 2;
  -- A second run takes one slot, so that a load must wait for a free slot.
  LB_DEPTH: 2;
  FIFO_DEPTH: 2;
  ANSWER_DEPTH: 2;

  -- With CHECK_DATA true one store in a run may write ones, and every answer is taken at once,
  -- because a full answer queue only delays reads. With it false every store writes zeros, and
  -- the run checks the answer queue and deadlock instead.
  CHECK_DATA: true;

  -- Stores not yet written sit in the store queue or the request FIFO.
  PENDING_MAX: SQ_DEPTH + FIFO_DEPTH;

type
  line_t: scalarset(LINES);
  byte_t: scalarset(BYTES);
  mask_t: array[byte_t] of boolean;
  value_t: 0..1;
  word_t: array[byte_t] of value_t;

  lq_index: 0..LQ_DEPTH-1;
  lq_count_t: 0..LQ_DEPTH;
  sq_index: 0..SQ_DEPTH-1;
  sq_count_t: 0..SQ_DEPTH;
  slot_t: 0..LB_DEPTH-1;
  slot_count_t: 0..LB_DEPTH;
  fifo_index: 0..FIFO_DEPTH-1;
  fifo_pointer: 0..2*FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  answer_count_t: 0..ANSWER_DEPTH;
  pending_index: 0..PENDING_MAX-1;
  pending_count_t: 0..PENDING_MAX;

  load_state: enum { FORWARD, WAIT, LOOKUP, JOINED, COMPLETE };

  -- The store mark and the store index count from the store queue's head. Expect holds the
  -- reference bytes of the load, taken at issue.
  load_t: record
    state: load_state;
    line: line_t;
    mask: mask_t;
    mark: sq_count_t;
    store: sq_index;
    slot: slot_t;
    expect: word_t;
  end;

  store_t: record
    line: line_t;
    mask: mask_t;
    data: word_t;
  end;

  slot_entry: record
    held: boolean;
    line: line_t;
    fetching: boolean;
    merging: boolean;
    data: word_t;
  end;

  -- Valid marks an entry written and not yet read. Slot names the slot a read fills.
  mem_request: record
    valid: boolean;
    write: boolean;
    line: line_t;
    mask: mask_t;
    data: word_t;
    slot: slot_t;
  end;

  mem_response: record
    valid: boolean;
    data: word_t;
  end;

var
  -- core domain
  core_reset: boolean;
  core_sees_mem: boolean;
  lq: array[lq_index] of load_t;
  lq_count: lq_count_t;
  sq: array[sq_index] of store_t;
  sq_count: sq_count_t;
  slots: array[slot_t] of slot_entry;
  fill_order: array[slot_t] of slot_t;
  fill_count: slot_count_t;
  merge_busy: boolean;
  merge_slot: slot_t;
  merge_mask: mask_t;
  merge_data: word_t;
  answers: answer_count_t;
  req_wptr: fifo_pointer;
  req_rptr_seen: fifo_pointer;
  rsp_rptr: fifo_pointer;
  rsp_wptr_seen: fifo_pointer;

  -- crossing FIFO entries
  req: array[fifo_index] of mem_request;
  rsp: array[fifo_index] of mem_response;

  -- memory domain
  mem_reset: boolean;
  mem_sees_core: boolean;
  req_rptr: fifo_pointer;
  req_wptr_seen: fifo_pointer;
  rsp_wptr: fifo_pointer;
  rsp_rptr_seen: fifo_pointer;
  owed: slot_count_t;
  drop: slot_count_t;

  -- memory, with the lines it owes in read order
  memory: array[line_t] of word_t;
  owed_lines: array[slot_t] of word_t;
  owed_lines_count: slot_count_t;

  -- reference in program order
  reference: array[line_t] of word_t;
  pending: array[pending_index] of store_t;
  pending_count: pending_count_t;
  marked: boolean;

  -- no issue and no reset while quiet
  quiet: boolean;

-- bytes and masks

function overlaps(line_a: line_t; mask_a: mask_t; line_b: line_t; mask_b: mask_t): boolean;
begin
  return line_a = line_b & exists b: byte_t do mask_a[b] & mask_b[b] end;
end;

function covers(store_line: line_t; store_mask: mask_t; load_line: line_t; load_mask: mask_t): boolean;
begin
  return store_line = load_line & forall b: byte_t do load_mask[b] -> store_mask[b] end;
end;

function same_bytes(a: word_t; b: word_t; mask: mask_t): boolean;
begin
  return forall x: byte_t do mask[x] -> a[x] = b[x] end;
end;

procedure merge_bytes(var word: word_t; mask: mask_t; data: word_t);
begin
  for b: byte_t do
    if mask[b] then word[b] := data[b]; end;
  end;
end;

function masked(word: word_t; mask: mask_t): word_t;
var result: word_t;
begin
  undefine result;
  merge_bytes(result, mask, word);
  return result;
end;

-- FIFO pointers

function fifo_used(wptr: fifo_pointer; rptr: fifo_pointer): 0..2*FIFO_DEPTH-1;
begin
  return (wptr + 2*FIFO_DEPTH - rptr) % (2*FIFO_DEPTH);
end;

function next_pointer(p: fifo_pointer): fifo_pointer;
begin
  return (p + 1) % (2*FIFO_DEPTH);
end;

function previous_pointer(p: fifo_pointer): fifo_pointer;
begin
  return (p + 2*FIFO_DEPTH - 1) % (2*FIFO_DEPTH);
end;

-- Pointers move back by one whenever the reader moves on, so the reader stays at 0. The
-- behaviour depends only on pointer differences, so this only folds equivalent states.
procedure rotate_request_fifo();
var entry: mem_request;
begin
  req_wptr := previous_pointer(req_wptr);
  req_rptr_seen := previous_pointer(req_rptr_seen);
  req_rptr := previous_pointer(req_rptr);
  req_wptr_seen := previous_pointer(req_wptr_seen);
  entry := req[0];
  for e: fifo_index do
    if e + 1 < FIFO_DEPTH then req[e] := req[e + 1]; end;
  end;
  req[FIFO_DEPTH - 1] := entry;
end;

procedure rotate_response_fifo();
var entry: mem_response;
begin
  rsp_wptr := previous_pointer(rsp_wptr);
  rsp_rptr_seen := previous_pointer(rsp_rptr_seen);
  rsp_rptr := previous_pointer(rsp_rptr);
  rsp_wptr_seen := previous_pointer(rsp_wptr_seen);
  entry := rsp[0];
  for e: fifo_index do
    if e + 1 < FIFO_DEPTH then rsp[e] := rsp[e + 1]; end;
  end;
  rsp[FIFO_DEPTH - 1] := entry;
end;

function req_room(): boolean;
begin
  return fifo_used(req_wptr, req_rptr_seen) < FIFO_DEPTH;
end;

-- A synchronized copy moves with its pointer in the same step, which allows every schedule
-- that a slower synchronizer allows. It falls behind only if a reset leaves the two apart.
procedure push_request(write: boolean; line: line_t; mask: mask_t; data: word_t; slot: slot_t);
var e: fifo_index;
begin
  e := req_wptr % FIFO_DEPTH;
  if req[e].valid then error "request entry written before it was read"; end;
  req[e].valid := true;
  req[e].write := write;
  req[e].line := line;
  if write then
    req[e].mask := mask;
    req[e].data := data;
  else
    req[e].slot := slot;
  end;
  if req_wptr_seen = req_wptr then req_wptr_seen := next_pointer(req_wptr_seen); end;
  req_wptr := next_pointer(req_wptr);
end;

function reads_in_flight(): fifo_count_t;
var n: fifo_count_t;
begin
  n := 0;
  for e: fifo_index do
    if req[e].valid then
      if !req[e].write then n := n + 1; end;
    end;
  end;
  return n;
end;

-- whether a word is the line once memory has applied every write pushed so far
function after_pushed(line: line_t; data: word_t): boolean;
var word: word_t;
    p: fifo_pointer;
begin
  word := memory[line];
  p := req_rptr;
  while p != req_wptr do
    if req[p % FIFO_DEPTH].valid then
      if req[p % FIFO_DEPTH].write & req[p % FIFO_DEPTH].line = line then
        merge_bytes(word, req[p % FIFO_DEPTH].mask, req[p % FIFO_DEPTH].data);
      end;
    end;
    p := next_pointer(p);
  end;
  return word = data;
end;

function after_pending(line: line_t; data: word_t): boolean;
var word: word_t;
begin
  word := memory[line];
  for k: pending_index do
    if k < pending_count then
      if pending[k].line = line then merge_bytes(word, pending[k].mask, pending[k].data); end;
    end;
  end;
  return word = data;
end;

-- data buffer

function slot_named(s: slot_t): boolean;
begin
  for i: lq_index do
    if i < lq_count then
      if lq[i].state = JOINED then
        if lq[i].slot = s then return true; end;
      end;
    end;
  end;
  return false;
end;

function slot_in_use(s: slot_t): boolean;
begin
  return slots[s].held & (slots[s].fetching | slots[s].merging | slot_named(s));
end;

function held_slot_of(line: line_t): boolean;
begin
  return exists s: slot_t do slots[s].held & slots[s].line = line end;
end;

function line_fetching(line: line_t): boolean;
begin
  return exists s: slot_t do slots[s].held & slots[s].line = line & slots[s].fetching end;
end;

procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].held := false;
end;

procedure release_slots();
begin
  for s: slot_t do
    if slots[s].held & !slot_in_use(s) then free_slot(s); end;
  end;
end;

-- loads

function oldest_in_lookup(): lq_count_t;
begin
  for i: lq_index do
    if i < lq_count then
      if lq[i].state = LOOKUP then return i; end;
    end;
  end;
  return LQ_DEPTH;
end;

function lookup_can_go(i: lq_index): boolean;
begin
  return held_slot_of(lq[i].line) | ((exists s: slot_t do !slots[s].held end) & req_room());
end;

function can_read(i: lq_index): boolean;
begin
  if lq[i].state = FORWARD then return true; end;
  if lq[i].state = JOINED then
    return !slots[lq[i].slot].fetching & !slots[lq[i].slot].merging;
  end;
  return false;
end;

function oldest_reader(): lq_count_t;
begin
  for i: lq_index do
    if i < lq_count then
      if can_read(i) then return i; end;
    end;
  end;
  return LQ_DEPTH;
end;

-- A complete load only holds its entry, so entries are freed in program order at once.
procedure free_complete_loads();
var done: boolean;
begin
  done := false;
  while !done do
    if lq_count = 0 then
      done := true;
    elsif lq[0].state != COMPLETE then
      done := true;
    else
      for i: lq_index do
        if i + 1 < lq_count then lq[i] := lq[i + 1]; end;
      end;
      lq_count := lq_count - 1;
      undefine lq[lq_count];
    end;
  end;
end;

-- stores

function older_loads_complete(): boolean;
begin
  return forall i: lq_index do
    i < lq_count -> (lq[i].state = COMPLETE | lq[i].mark != 0)
  end;
end;

-- marked data

function has_one(word: word_t): boolean;
begin
  return exists b: byte_t do !isundefined(word[b]) & word[b] = 1 end;
end;

function ones_outside_memory(): boolean;
begin
  return (exists k: sq_index do k < sq_count & has_one(sq[k].data) end)
       | (exists i: lq_index do i < lq_count & has_one(lq[i].expect) end)
       | (exists t: slot_t do slots[t].held & has_one(slots[t].data) end)
       | (merge_busy & has_one(merge_data))
       | (exists e: fifo_index do (req[e].valid & has_one(req[e].data)) | (rsp[e].valid & has_one(rsp[e].data)) end)
       | (exists t: slot_t do t < owed_lines_count & has_one(owed_lines[t]) end);
end;

function line_quiet(line: line_t): boolean;
begin
  return !(exists k: sq_index do k < sq_count & sq[k].line = line end)
       & !(exists i: lq_index do i < lq_count & lq[i].line = line end)
       & !(exists t: slot_t do slots[t].held & slots[t].line = line end)
       & !(exists e: fifo_index do req[e].valid & req[e].line = line end);
end;

-- Once the marked bytes are left only in memory, on a line that nothing in the unit refers to,
-- they are renamed to zeros and another store may be marked. An error on that line later sets
-- those bytes against a store issued after this point, which a run can mark instead.
procedure forget_marker();
begin
  if marked & !ones_outside_memory() then
    for l: line_t do
      if line_quiet(l) then
        for b: byte_t do
          memory[l][b] := 0;
          reference[l][b] := 0;
        end;
      end;
    end;
    if !(exists l: line_t do has_one(memory[l]) | has_one(reference[l]) end) then
      marked := false;
    end;
  end;
end;

-- resets

procedure reset_unit();
begin
  core_reset := true;
  mem_reset := true;
  core_sees_mem := false;
  mem_sees_core := false;

  lq_count := 0;
  undefine lq;
  sq_count := 0;
  undefine sq;
  for s: slot_t do free_slot(s); end;
  fill_count := 0;
  undefine fill_order;
  merge_busy := false;
  undefine merge_slot;
  undefine merge_mask;
  undefine merge_data;
  answers := 0;

  req_wptr := 0;
  req_rptr_seen := 0;
  req_rptr := 0;
  req_wptr_seen := 0;
  rsp_wptr := 0;
  rsp_rptr_seen := 0;
  rsp_rptr := 0;
  rsp_wptr_seen := 0;
  for e: fifo_index do
    undefine req[e];
    req[e].valid := false;
    undefine rsp[e];
    rsp[e].valid := false;
  end;

  -- Lines owed from before the reset are dropped when they arrive.
  drop := owed;

  -- Writes the memory took stand, and the rest are dropped.
  pending_count := 0;
  undefine pending;
  reference := memory;
end;

function core_at_reset_state(): boolean;
begin
  return lq_count = 0 & sq_count = 0 & fill_count = 0 & !merge_busy & answers = 0
       & (forall s: slot_t do !slots[s].held end)
       & req_wptr = 0 & req_rptr_seen = 0 & rsp_rptr = 0 & rsp_wptr_seen = 0
       & !core_sees_mem;
end;

function mem_at_reset_state(): boolean;
begin
  return req_rptr = 0 & req_wptr_seen = 0 & rsp_wptr = 0 & rsp_rptr_seen = 0
       & (forall e: fifo_index do !req[e].valid & !rsp[e].valid end)
       & drop = owed & !mem_sees_core;
end;

function idle(): boolean;
begin
  return !core_reset & !mem_reset & core_sees_mem & mem_sees_core
       & lq_count = 0 & sq_count = 0 & answers = 0 & !merge_busy
       & (forall s: slot_t do !slots[s].held end)
       & req_wptr = req_rptr & rsp_wptr = rsp_rptr
       & owed_lines_count = 0 & drop = 0;
end;

startstate
begin
  for l: line_t do
    for b: byte_t do memory[l][b] := 0; end;
  end;
  undefine owed_lines;
  owed_lines_count := 0;
  owed := 0;
  marked := false;
  quiet := false;
  reset_unit();
end;

-- issue port and forwarding decision

-- Every store writes zeros, except one store in a run, which writes ones.
ruleset line: line_t; byte: byte_t; whole: boolean; ones: boolean do
  rule "store issued"
    !quiet & !core_reset & core_sees_mem & sq_count < SQ_DEPTH & (!ones | (CHECK_DATA & !marked))
  ==>
  var e: sq_index;
  begin
    e := sq_count;
    if !isundefined(sq[e].line) then error "store entry taken while in use"; end;
    sq[e].line := line;
    for b: byte_t do
      sq[e].mask[b] := whole | b = byte;
      if sq[e].mask[b] then sq[e].data[b] := ones ? 1 : 0; end;
    end;
    sq_count := sq_count + 1;
    marked := marked | ones;

    merge_bytes(reference[line], sq[e].mask, sq[e].data);
    pending[pending_count] := sq[e];
    pending_count := pending_count + 1;
  end;
end;

ruleset line: line_t; byte: byte_t; whole: boolean do
  rule "load issued"
    !quiet & !core_reset & core_sees_mem & lq_count < LQ_DEPTH
  ==>
  var i: lq_index;
      k: sq_count_t;
      found: boolean;
  begin
    i := lq_count;
    lq[i].line := line;
    for b: byte_t do lq[i].mask[b] := whole | b = byte; end;
    lq[i].expect := masked(reference[line], lq[i].mask);
    lq[i].mark := sq_count;
    lq[i].state := LOOKUP;

    -- decide on the youngest overlapping store
    found := false;
    k := sq_count;
    while !found & k > 0 do
      k := k - 1;
      if isundefined(sq[k].line) then error "load meets a store without an address"; end;
      if overlaps(sq[k].line, sq[k].mask, line, lq[i].mask) then
        found := true;
        lq[i].store := k;
        if covers(sq[k].line, sq[k].mask, line, lq[i].mask) then
          lq[i].state := FORWARD;
        else
          lq[i].state := WAIT;
        end;
      end;
    end;

    lq_count := lq_count + 1;
  end;
end;

-- drain

rule "store commits"
  !core_reset & sq_count > 0
  & older_loads_complete()
  & !line_fetching(sq[0].line)
  & req_room()
  & (!held_slot_of(sq[0].line) | !merge_busy)
==>
begin
  push_request(true, sq[0].line, sq[0].mask, sq[0].data, 0);

  -- send waiting and forwarding loads of this store to lookup
  for i: lq_index do
    if i < lq_count then
      if (lq[i].state = FORWARD | lq[i].state = WAIT) & lq[i].store = 0 then
        lq[i].state := LOOKUP;
        undefine lq[i].store;
      end;
    end;
  end;

  -- start the merge into a held slot of the line
  for s: slot_t do
    if slots[s].held & slots[s].line = sq[0].line then
      slots[s].merging := true;
      merge_busy := true;
      merge_slot := s;
      merge_mask := sq[0].mask;
      merge_data := sq[0].data;
    end;
  end;

  -- free the head entry, and count the rest from the new head
  for k: sq_index do
    if k + 1 < sq_count then sq[k] := sq[k + 1]; end;
  end;
  sq_count := sq_count - 1;
  undefine sq[sq_count];
  for i: lq_index do
    if i < lq_count then
      if lq[i].state != COMPLETE & lq[i].mark > 0 then lq[i].mark := lq[i].mark - 1; end;
      if lq[i].state = FORWARD | lq[i].state = WAIT then lq[i].store := lq[i].store - 1; end;
    end;
  end;
  forget_marker();
end;

rule "merge"
  !core_reset & merge_busy
==>
begin
  if !slots[merge_slot].held then error "merge into a free slot"; end;
  if !slots[merge_slot].merging | slots[merge_slot].fetching then
    error "merge into a slot that does not expect it";
  end;
  merge_bytes(slots[merge_slot].data, merge_mask, merge_data);
  slots[merge_slot].merging := false;
  merge_busy := false;
  undefine merge_slot;
  undefine merge_mask;
  undefine merge_data;
  release_slots();
  forget_marker();
end;

-- data buffer

rule "lookup"
  !core_reset & oldest_in_lookup() < LQ_DEPTH & lookup_can_go(oldest_in_lookup())
==>
var i: lq_index;
    taken: boolean;
begin
  i := oldest_in_lookup();
  taken := false;

  -- join a held slot of the line
  for s: slot_t do
    if !taken & slots[s].held then
      if slots[s].line = lq[i].line then
        lq[i].state := JOINED;
        lq[i].slot := s;
        taken := true;
      end;
    end;
  end;

  -- or take the lowest free slot and send its read
  for s: slot_t do
    if !taken & !slots[s].held then
      slots[s].held := true;
      slots[s].line := lq[i].line;
      slots[s].fetching := true;
      slots[s].merging := false;
      push_request(false, lq[i].line, lq[i].mask, lq[i].expect, s);
      fill_order[fill_count] := s;
      fill_count := fill_count + 1;
      lq[i].state := JOINED;
      lq[i].slot := s;
      taken := true;
    end;
  end;
end;

rule "fill"
  !core_reset & rsp_rptr != rsp_wptr_seen
==>
var e: fifo_index;
    s: slot_t;
begin
  e := rsp_rptr % FIFO_DEPTH;
  if !rsp[e].valid then error "response entry read before it was written"; end;
  if fill_count = 0 then error "line with no read owed"; end;
  s := fill_order[0];
  if !slots[s].held then error "fill for a free slot"; end;
  if !slots[s].fetching then error "fill for a slot that is not fetching"; end;

  slots[s].data := rsp[e].data;
  slots[s].fetching := false;
  for k: slot_t do
    if k + 1 < fill_count then fill_order[k] := fill_order[k + 1]; end;
  end;
  fill_count := fill_count - 1;
  undefine fill_order[fill_count];

  undefine rsp[e];
  rsp[e].valid := false;
  if rsp_rptr_seen = rsp_rptr then rsp_rptr_seen := next_pointer(rsp_rptr_seen); end;
  rsp_rptr := next_pointer(rsp_rptr);
  rotate_response_fifo();
  release_slots();
  forget_marker();
end;

-- load reads and answers

rule "load read"
  !core_reset & answers < ANSWER_DEPTH & oldest_reader() < LQ_DEPTH
==>
var i: lq_index;
    bytes: word_t;
begin
  i := oldest_reader();
  if lq[i].state = FORWARD then
    if isundefined(sq[lq[i].store].line) then error "forwarding read of a free store entry"; end;
    if !covers(sq[lq[i].store].line, sq[lq[i].store].mask, lq[i].line, lq[i].mask) then
      error "forwarding read of a store that does not cover the load";
    end;
    bytes := masked(sq[lq[i].store].data, lq[i].mask);
  else
    if !slots[lq[i].slot].held | slots[lq[i].slot].line != lq[i].line then
      error "data-buffer read of a slot that does not hold the line";
    end;
    bytes := masked(slots[lq[i].slot].data, lq[i].mask);
  end;
  assert same_bytes(bytes, lq[i].expect, lq[i].mask) "load returns the reference bytes";

  lq[i].state := COMPLETE;
  undefine lq[i].store;
  undefine lq[i].slot;
  undefine lq[i].expect;
  if !CHECK_DATA then answers := answers + 1; end;
  release_slots();
  free_complete_loads();
  forget_marker();
end;

rule "answer taken"
  !core_reset & core_sees_mem & answers > 0
==>
begin
  answers := answers - 1;
end;

-- memory port

rule "memory takes request"
  !mem_reset & mem_sees_core & drop = 0 & req_rptr != req_wptr_seen
==>
var e: fifo_index;
begin
  e := req_rptr % FIFO_DEPTH;
  if !req[e].valid then error "request entry read before it was written"; end;
  if req[e].write then
    if pending_count = 0 then error "write of no store"; end;
    if pending[0].line != req[e].line | pending[0].mask != req[e].mask
       | !same_bytes(pending[0].data, req[e].data, req[e].mask) then
      error "write out of program order";
    end;
    merge_bytes(memory[req[e].line], req[e].mask, req[e].data);
    for k: pending_index do
      if k + 1 < pending_count then pending[k] := pending[k + 1]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  else
    -- every load that waits for this read sees all older writes to its bytes
    for i: lq_index do
      if i < lq_count then
        if lq[i].state = JOINED & lq[i].slot = req[e].slot then
          assert same_bytes(memory[req[e].line], lq[i].expect, lq[i].mask)
            "read passes an older write to its line";
        end;
      end;
    end;
    if owed_lines_count = LB_DEPTH then error "memory owes more lines than there are slots"; end;
    owed_lines[owed_lines_count] := memory[req[e].line];
    owed_lines_count := owed_lines_count + 1;
    owed := owed + 1;
  end;

  undefine req[e];
  req[e].valid := false;
  if req_rptr_seen = req_rptr then req_rptr_seen := next_pointer(req_rptr_seen); end;
  req_rptr := next_pointer(req_rptr);
  rotate_request_fifo();
  forget_marker();
end;

rule "memory returns line"
  !mem_reset & mem_sees_core & owed_lines_count > 0
  & (drop > 0 | fifo_used(rsp_wptr, rsp_rptr_seen) < FIFO_DEPTH)
==>
var e: fifo_index;
begin
  if owed = 0 then error "line with no read owed"; end;
  if drop > 0 then
    drop := drop - 1;
  else
    e := rsp_wptr % FIFO_DEPTH;
    if rsp[e].valid then error "response entry written before it was read"; end;
    rsp[e].valid := true;
    rsp[e].data := owed_lines[0];
    if rsp_wptr_seen = rsp_wptr then rsp_wptr_seen := next_pointer(rsp_wptr_seen); end;
    rsp_wptr := next_pointer(rsp_wptr);
  end;
  owed := owed - 1;
  for k: slot_t do
    if k + 1 < owed_lines_count then owed_lines[k] := owed_lines[k + 1]; end;
  end;
  owed_lines_count := owed_lines_count - 1;
  undefine owed_lines[owed_lines_count];
  forget_marker();
end;

-- pointer synchronizers, one Gray step at a time

rule "core sees request read pointer"
  !core_reset & req_rptr_seen != req_rptr
==>
begin
  req_rptr_seen := next_pointer(req_rptr_seen);
end;

rule "core sees response write pointer"
  !core_reset & rsp_wptr_seen != rsp_wptr
==>
begin
  rsp_wptr_seen := next_pointer(rsp_wptr_seen);
end;

rule "memory sees request write pointer"
  !mem_reset & req_wptr_seen != req_wptr
==>
begin
  req_wptr_seen := next_pointer(req_wptr_seen);
end;

rule "memory sees response read pointer"
  !mem_reset & rsp_rptr_seen != rsp_rptr
==>
begin
  rsp_rptr_seen := next_pointer(rsp_rptr_seen);
end;

-- resets

rule "core_rst_n asserted"
  !quiet
==>
begin
  reset_unit();
  forget_marker();
end;

-- The memory drops the reads it owes on its own reset.
rule "mem_rst_n asserted"
  !quiet
==>
begin
  undefine owed_lines;
  owed_lines_count := 0;
  owed := 0;
  reset_unit();
  forget_marker();
end;

rule "core domain leaves reset"
  core_reset
==>
begin
  assert core_at_reset_state() "core domain leaves reset in its reset state";
  core_reset := false;
end;

rule "memory domain leaves reset"
  mem_reset
==>
begin
  assert mem_at_reset_state() "memory domain leaves reset in its reset state";
  mem_reset := false;
end;

rule "core sees memory domain out of reset"
  !core_reset & !mem_reset & !core_sees_mem
==>
begin
  core_sees_mem := true;
end;

rule "memory domain sees core out of reset"
  !core_reset & !mem_reset & !mem_sees_core
==>
begin
  mem_sees_core := true;
end;

-- Quiet stops issue and resets, so a state from which the unit cannot drain has no rule to fire.
-- Every other rule moves a request one step on, so a quiet run cannot loop.

rule "go quiet"
  !quiet & !CHECK_DATA
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & idle()
==>
begin
  quiet := false;
end;

-- properties

invariant "synchronized pointers agree with their sources"
  req_wptr_seen = req_wptr & req_rptr_seen = req_rptr
  & rsp_wptr_seen = rsp_wptr & rsp_rptr_seen = rsp_rptr;

invariant "FIFO entries valid exactly between the pointers"
  fifo_used(req_wptr, req_rptr) <= FIFO_DEPTH
  & fifo_used(rsp_wptr, rsp_rptr) <= FIFO_DEPTH
  & forall e: fifo_index do
      req[e].valid = (fifo_used(e, req_rptr) % FIFO_DEPTH < fifo_used(req_wptr, req_rptr))
      & rsp[e].valid = (fifo_used(e, rsp_rptr) % FIFO_DEPTH < fifo_used(rsp_wptr, rsp_rptr))
    end;

invariant "freed entries hold nothing"
  (forall e: fifo_index do
     (!req[e].valid -> isundefined(req[e].write) & isundefined(req[e].line) & isundefined(req[e].slot))
     & (!rsp[e].valid -> forall b: byte_t do isundefined(rsp[e].data[b]) end)
   end)
  & (forall i: lq_index do i >= lq_count -> isundefined(lq[i].state) & isundefined(lq[i].line) end)
  & (forall k: sq_index do
       (k >= sq_count -> isundefined(sq[k].line))
       & (k < sq_count -> !isundefined(sq[k].line))
     end)
  & (forall s: slot_t do
       !slots[s].held -> isundefined(slots[s].line) & forall b: byte_t do isundefined(slots[s].data[b]) end
     end)
  & (!merge_busy -> isundefined(merge_slot));

invariant "load links name live entries"
  forall i: lq_index do
    i < lq_count ->
      ((lq[i].state = FORWARD | lq[i].state = WAIT) ->
          lq[i].store < sq_count & lq[i].store < lq[i].mark
          & overlaps(sq[lq[i].store].line, sq[lq[i].store].mask, lq[i].line, lq[i].mask)
          & (lq[i].state = FORWARD) = covers(sq[lq[i].store].line, sq[lq[i].store].mask, lq[i].line, lq[i].mask))
      & (lq[i].state = JOINED -> slots[lq[i].slot].held & slots[lq[i].slot].line = lq[i].line)
      & (lq[i].state != FORWARD & lq[i].state != WAIT -> isundefined(lq[i].store))
      & (lq[i].state != JOINED -> isundefined(lq[i].slot))
      & (lq[i].state != COMPLETE -> lq[i].mark <= sq_count)
  end;

invariant "slots held exactly while in use, one for each line"
  forall s: slot_t do
    slots[s].held = slot_in_use(s)
    & forall t: slot_t do
        (s != t & slots[s].held & slots[t].held) -> slots[s].line != slots[t].line
      end
  end;

invariant "fill order names each fetching slot once"
  (forall s: slot_t do
     (slots[s].held -> slots[s].fetching = exists k: slot_t do k < fill_count & fill_order[k] = s end)
     & forall t: slot_t do (s < t & t < fill_count) -> fill_order[s] != fill_order[t] end
   end)
  & (forall k: slot_t do k < fill_count -> slots[fill_order[k]].held end)
  & fill_count + drop = reads_in_flight() + owed + fifo_used(rsp_wptr, rsp_rptr);

invariant "held line is memory after every pushed write"
  forall s: slot_t do
    (slots[s].held & !slots[s].fetching & !slots[s].merging)
      -> after_pushed(slots[s].line, slots[s].data)
  end;

invariant "memory and the unit agree on what is owed"
  owed = owed_lines_count & drop <= owed;

invariant "reference is memory after every pending store"
  forall l: line_t do after_pending(l, reference[l]) end;

invariant "core domain holds its reset state while in reset"
  core_reset -> core_at_reset_state();

invariant "memory domain holds its reset state while in reset"
  mem_reset -> mem_at_reset_state();

cover "load queue and store queue full"
  lq_count = LQ_DEPTH & sq_count = SQ_DEPTH;
cover "request FIFO full"
  fifo_used(req_wptr, req_rptr) = FIFO_DEPTH;
cover "response FIFO full"
  LB_DEPTH < FIFO_DEPTH | fifo_used(rsp_wptr, rsp_rptr) = FIFO_DEPTH;
cover "every slot held"
  forall s: slot_t do slots[s].held end;
cover "answer queue full"
  CHECK_DATA | answers = ANSWER_DEPTH;
cover "load waits on a younger partial store while an older one covers it"
  exists i: lq_index do
    i < lq_count & lq[i].state = WAIT
    & exists k: sq_index do
        k < lq[i].store & covers(sq[k].line, sq[k].mask, lq[i].line, lq[i].mask)
      end
  end;
cover "load waits for a merge into its slot"
  exists i: lq_index do
    i < lq_count & lq[i].state = JOINED & slots[lq[i].slot].merging
  end;
cover "load in lookup waits for a free slot"
  LB_DEPTH > 1
  | (oldest_in_lookup() < LQ_DEPTH & !lookup_can_go(oldest_in_lookup()) & req_room());
cover "line from before a reset dropped"
  drop > 0 & owed_lines_count > 0 & !mem_reset;
