-- Load-store unit forwarding pipeline

const
  -- The run with CHECK_DATA true lets one store in a run write ones and checks every load's bytes,
  -- on one line of two bytes. The run with it false writes zeros only and checks control on two
  -- lines of one byte. Two lines of two bytes do not finish within five minutes here, and the
  -- messages model has them.
  CHECK_DATA: true;

  LINES: CHECK_DATA ? 1 : 2;
  BYTES: CHECK_DATA ? 2 : 1;
  LQ_DEPTH: 2;
  SQ_DEPTH: 2;
  LB_DEPTH: 2;
  FIFO_DEPTH: 2;
  ANSWER_DEPTH: 2;

  -- Stores not yet written sit in the issue and skid registers, the store queue or the request FIFO.
  PENDING_MAX: 2 + SQ_DEPTH + FIFO_DEPTH;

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
  fifo_count_t: 0..FIFO_DEPTH;
  answer_count_t: 0..ANSWER_DEPTH;
  pending_index: 0..PENDING_MAX-1;
  pending_count_t: 0..PENDING_MAX;

  load_state: enum { FORWARD, WAIT, LOOKUP, JOINED, READING, COMPLETE };
  drain_state: enum { DRAIN_EMPTY, DRAIN_READING, DRAIN_LOADED };
  merge_state: enum { MERGE_IDLE, MERGE_WAITING, MERGE_WRITING };
  store_read: enum { SD_NONE, SD_DRAIN, SD_FORWARD };
  buffer_read: enum { DB_NONE, DB_MERGE, DB_LOAD };

  request_t: record
    store: boolean;
    line: line_t;
    mask: mask_t;
    data: word_t;
    expect: word_t;
  end;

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

  -- Data is the entry's word of the store-data SRAM.
  store_t: record
    line: line_t;
    mask: mask_t;
    data: word_t;
  end;

  -- Data is the slot's word of the data-buffer SRAMs.
  slot_entry: record
    held: boolean;
    line: line_t;
    fetching: boolean;
    merging: boolean;
    data: word_t;
  end;

  mem_request: record
    write: boolean;
    line: line_t;
    mask: mask_t;
    data: word_t;
    slot: slot_t;
  end;

var
  -- issue port, issue and skid registers, and queues
  iss_ready: boolean;
  issue_valid: boolean;
  issue: request_t;
  skid_valid: boolean;
  skid: request_t;
  lq: array[lq_index] of load_t;
  lq_count: lq_count_t;
  sq: array[sq_index] of store_t;
  sq_count: sq_count_t;

  -- drain register, for the store at the head
  drain: drain_state;
  drain_data: word_t;

  -- SRAM read data, valid for one cycle after the read
  sd_read: store_read;
  sd_out: word_t;
  db_read: buffer_read;
  db_out: word_t;

  -- data buffer and merge unit
  slots: array[slot_t] of slot_entry;
  fill_order: array[slot_t] of slot_t;
  fill_count: slot_count_t;
  merge: merge_state;
  merge_slot: slot_t;
  merge_mask: mask_t;
  merge_data: word_t;

  answers: answer_count_t;

  -- memory port
  req: array[fifo_index] of mem_request;
  req_count: fifo_count_t;
  rsp: array[fifo_index] of word_t;
  rsp_count: fifo_count_t;

  -- memory, with the lines it owes in read order
  memory: array[line_t] of word_t;
  owed_lines: array[slot_t] of word_t;
  owed_count: slot_count_t;

  -- reference in program order
  reference: array[line_t] of word_t;
  pending: array[pending_index] of store_t;
  pending_count: pending_count_t;
  marked: boolean;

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

-- reference checks

function after_pushed(line: line_t; data: word_t): boolean;
var word: word_t;
begin
  word := memory[line];
  for e: fifo_index do
    if e < req_count then
      if req[e].write & req[e].line = line then merge_bytes(word, req[e].mask, req[e].data); end;
    end;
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
  return exists i: lq_index do
    i < lq_count & (lq[i].state = JOINED | (lq[i].state = READING & !isundefined(lq[i].slot)))
    & lq[i].slot = s
  end;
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

function reading_load(): lq_count_t;
begin
  for i: lq_index do
    if i < lq_count then
      if lq[i].state = READING then return i; end;
    end;
  end;
  return LQ_DEPTH;
end;

function reads_requested(): fifo_count_t;
var n: fifo_count_t;
begin
  n := 0;
  for e: fifo_index do
    if e < req_count then
      if !req[e].write then n := n + 1; end;
    end;
  end;
  return n;
end;

function idle(): boolean;
begin
  return !issue_valid & !skid_valid & lq_count = 0 & sq_count = 0 & answers = 0 & drain = DRAIN_EMPTY
       & sd_read = SD_NONE & db_read = DB_NONE & merge = MERGE_IDLE
       & (forall s: slot_t do !slots[s].held end)
       & req_count = 0 & rsp_count = 0 & owed_count = 0;
end;

startstate
begin
  iss_ready := true;
  issue_valid := false;
  undefine issue;
  skid_valid := false;
  undefine skid;
  lq_count := 0;
  undefine lq;
  sq_count := 0;
  undefine sq;
  drain := DRAIN_EMPTY;
  undefine drain_data;
  sd_read := SD_NONE;
  undefine sd_out;
  db_read := DB_NONE;
  undefine db_out;
  for s: slot_t do free_slot(s); end;
  undefine fill_order;
  fill_count := 0;
  merge := MERGE_IDLE;
  undefine merge_slot;
  undefine merge_mask;
  undefine merge_data;
  answers := 0;
  undefine req;
  req_count := 0;
  undefine rsp;
  rsp_count := 0;
  for l: line_t do
    for b: byte_t do memory[l][b] := 0; end;
  end;
  undefine owed_lines;
  owed_count := 0;
  reference := memory;
  undefine pending;
  pending_count := 0;
  marked := false;
end;

-- cycle decisions, from the registers at the start of the cycle

function commits(): boolean;
begin
  if sq_count = 0 | drain != DRAIN_LOADED | req_count = FIFO_DEPTH then return false; end;
  if line_fetching(sq[0].line) then return false; end;
  if held_slot_of(sq[0].line) & merge != MERGE_IDLE then return false; end;
  return forall i: lq_index do i < lq_count -> (lq[i].state = COMPLETE | lq[i].mark != 0) end;
end;

function drain_reads(commit: boolean): boolean;
begin
  return (drain = DRAIN_EMPTY & sq_count > 0) | (commit & sq_count > 1);
end;

-- the oldest load that can start a read, or LQ_DEPTH
function load_reader(drain_read: boolean; buffer_busy: boolean): lq_count_t;
begin
  if answers + (reading_load() < LQ_DEPTH ? 1 : 0) >= ANSWER_DEPTH then return LQ_DEPTH; end;
  for i: lq_index do
    if i < lq_count then
      if lq[i].state = FORWARD & !drain_read then return i; end;
      if lq[i].state = JOINED & !buffer_busy then
        if !slots[lq[i].slot].fetching & !slots[lq[i].slot].merging then return i; end;
      end;
    end;
  end;
  return LQ_DEPTH;
end;

function buffer_busy(): boolean;
begin
  return merge != MERGE_IDLE | rsp_count > 0;
end;

-- One call is one core_clk cycle. Every decision reads the registers as they are at the start
-- of the cycle, and every register is written at the edge that ends it.
procedure core_edge(ld_ready: boolean);
var
  commit: boolean;
  merge_here: boolean;
  drain_read: boolean;
  drain_next: boolean;
  merge_write: boolean;
  fill: boolean;
  merge_read: boolean;
  in_flight: lq_count_t;
  reader: lq_count_t;
  forward_read: boolean;
  buffer_read_load: boolean;
  issue_write: boolean;
  load_enters: boolean;
  looked: lq_count_t;
  lookup_joins: boolean;
  lookup_takes: boolean;
  chosen_slot: slot_t;
  freed_load: boolean;
  taken: boolean;
  decider: sq_count_t;
  head: store_t;
  merged_word: word_t;
  entering: lq_count_t;
  s: slot_t;
begin
  -- commit of the store in the drain register
  commit := commits();
  merge_here := commit & held_slot_of(sq[0].line);

  -- store-data SRAM: drain read, then forwarding read, then issue write
  drain_read := drain_reads(commit);
  drain_next := commit & sq_count > 1;

  -- data-buffer SRAMs: merge write, fill, merge read, then load read
  merge_write := merge = MERGE_WRITING;
  fill := !merge_write & rsp_count > 0;
  merge_read := !merge_write & !fill & merge = MERGE_WAITING;

  -- oldest load that can read, while the answer queue has room
  in_flight := reading_load();
  reader := load_reader(drain_read, buffer_busy());
  forward_read := false;
  buffer_read_load := false;
  if reader < LQ_DEPTH then
    forward_read := lq[reader].state = FORWARD;
    buffer_read_load := lq[reader].state = JOINED;
  end;

  -- issue register
  issue_write := false;
  load_enters := false;
  if issue_valid then
    if issue.store then
      issue_write := sq_count < SQ_DEPTH & !drain_read & !forward_read;
      if sq_count < SQ_DEPTH & !issue_write then
        cover "issue write waits for the store-data SRAM" true;
      end;
    else
      load_enters := lq_count < LQ_DEPTH;
    end;
  end;

  if drain_read then
    cover "drain read holds back a forwarding read"
      exists i: lq_index do i < lq_count & lq[i].state = FORWARD end;
  end;

  -- lookup of the oldest load in lookup
  looked := LQ_DEPTH;
  for i: lq_index do
    if looked = LQ_DEPTH & i < lq_count then
      if lq[i].state = LOOKUP then looked := i; end;
    end;
  end;
  lookup_joins := false;
  lookup_takes := false;
  if looked < LQ_DEPTH then
    for t: slot_t do
      if !lookup_joins & slots[t].held then
        if slots[t].line = lq[looked].line then
          lookup_joins := true;
          chosen_slot := t;
        end;
      end;
    end;
    if !lookup_joins then
      for t: slot_t do
        if !lookup_takes & !slots[t].held then
          lookup_takes := true;
          chosen_slot := t;
        end;
      end;
      lookup_takes := lookup_takes & req_count < FIFO_DEPTH & !commit;
    end;
  end;

  freed_load := lq_count > 0;
  if freed_load then freed_load := lq[0].state = COMPLETE; end;
  taken := ld_ready & answers > 0;

  -- read data of the last cycle
  if (sd_read = SD_DRAIN) != (drain = DRAIN_READING) then error "drain register and store-data read disagree"; end;
  if forward_read & commit then
    cover "forwarding read in its store's commit cycle" lq[reader].store = 0;
  end;
  if sd_read = SD_FORWARD | db_read = DB_LOAD then
    if in_flight = LQ_DEPTH then error "load read data with no load reading"; end;
    if sd_read = SD_FORWARD then
      assert same_bytes(sd_out, lq[in_flight].expect, lq[in_flight].mask) "load returns the reference bytes";
    else
      assert same_bytes(db_out, lq[in_flight].expect, lq[in_flight].mask) "load returns the reference bytes";
    end;
  elsif in_flight < LQ_DEPTH then
    error "load reading with no read data";
  end;
  if merge_write then
    if db_read != DB_MERGE then error "merge write with no merge read"; end;
    merged_word := db_out;
    merge_bytes(merged_word, merge_mask, merge_data);
  end;
  if sq_count > 0 then head := sq[0]; end;

  -- forwarding decision of an entering load, against the stores before this edge
  decider := SQ_DEPTH;
  if load_enters then
    for q: sq_index do
      if q < sq_count then
        if overlaps(sq[q].line, sq[q].mask, issue.line, issue.mask) then decider := q; end;
      end;
    end;
  end;

  -- edge: drain register takes last cycle's read
  if drain = DRAIN_READING then
    drain_data := sd_out;
    drain := DRAIN_LOADED;
  end;

  -- edge: SRAM reads of this cycle
  undefine sd_out;
  sd_read := SD_NONE;
  undefine db_out;
  db_read := DB_NONE;
  if drain_read then
    sd_read := SD_DRAIN;
    sd_out := sq[drain_next ? 1 : 0].data;
    if !drain_next then drain := DRAIN_READING; end;
  elsif forward_read then
    sd_read := SD_FORWARD;
    sd_out := sq[lq[reader].store].data;
  end;
  if merge_read then
    db_read := DB_MERGE;
    db_out := slots[merge_slot].data;
  elsif buffer_read_load then
    db_read := DB_LOAD;
    db_out := slots[lq[reader].slot].data;
  end;

  -- edge: merge unit and fill
  if merge_write then
    slots[merge_slot].data := merged_word;
    slots[merge_slot].merging := false;
    merge := MERGE_IDLE;
    undefine merge_slot;
    undefine merge_mask;
    undefine merge_data;
  elsif merge_read then
    merge := MERGE_WRITING;
  end;
  if fill then
    if fill_count = 0 then error "line with no read owed"; end;
    s := fill_order[0];
    if !slots[s].held then error "fill for a free slot"; end;
    if !slots[s].fetching then error "fill for a slot that is not fetching"; end;
    slots[s].data := rsp[0];
    slots[s].fetching := false;
    for f: slot_t do
      if f + 1 < fill_count then fill_order[f] := fill_order[f + 1]; end;
    end;
    fill_count := fill_count - 1;
    undefine fill_order[fill_count];
    for e: fifo_index do
      if e + 1 < rsp_count then rsp[e] := rsp[e + 1]; end;
    end;
    rsp_count := rsp_count - 1;
    undefine rsp[rsp_count];
  end;

  -- edge: load reads and answers
  if in_flight < LQ_DEPTH then
    lq[in_flight].state := COMPLETE;
    undefine lq[in_flight].slot;
    undefine lq[in_flight].expect;
  end;
  if reader < LQ_DEPTH then
    lq[reader].state := READING;
    undefine lq[reader].store;
  end;
  if answers + (in_flight < LQ_DEPTH ? 1 : 0) - (taken ? 1 : 0) > ANSWER_DEPTH then
    error "answer queue overflows";
  end;
  answers := answers + (in_flight < LQ_DEPTH ? 1 : 0) - (taken ? 1 : 0);

  -- edge: lookup, and the slot's read after any commit
  if lookup_joins then
    lq[looked].state := JOINED;
    lq[looked].slot := chosen_slot;
  elsif lookup_takes then
    slots[chosen_slot].held := true;
    slots[chosen_slot].line := lq[looked].line;
    slots[chosen_slot].fetching := true;
    slots[chosen_slot].merging := false;
    req[req_count].write := false;
    req[req_count].line := lq[looked].line;
    req[req_count].slot := chosen_slot;
    req_count := req_count + 1;
    fill_order[fill_count] := chosen_slot;
    fill_count := fill_count + 1;
    lq[looked].state := JOINED;
    lq[looked].slot := chosen_slot;
  end;

  -- edge: commit
  if commit then
    if !same_bytes(drain_data, head.data, head.mask) then error "drain register holds another store"; end;
    req[req_count].write := true;
    req[req_count].line := head.line;
    req[req_count].mask := head.mask;
    req[req_count].data := head.data;
    req_count := req_count + 1;

    -- loads of this store that start no read now go to lookup
    for i: lq_index do
      if i < lq_count then
        if (lq[i].state = FORWARD | lq[i].state = WAIT) & lq[i].store = 0 then
          lq[i].state := LOOKUP;
          undefine lq[i].store;
        end;
      end;
    end;

    if merge_here then
      for t: slot_t do
        if slots[t].held & slots[t].line = head.line then
          slots[t].merging := true;
          merge := MERGE_WAITING;
          merge_slot := t;
          merge_mask := head.mask;
          merge_data := drain_data;
        end;
      end;
    end;

    -- free the head entry, and count the rest from the new head
    for q: sq_index do
      if q + 1 < sq_count then sq[q] := sq[q + 1]; end;
    end;
    sq_count := sq_count - 1;
    undefine sq[sq_count];
    for i: lq_index do
      if i < lq_count then
        if lq[i].state != COMPLETE & lq[i].mark > 0 then lq[i].mark := lq[i].mark - 1; end;
        if lq[i].state = FORWARD | lq[i].state = WAIT then lq[i].store := lq[i].store - 1; end;
      end;
    end;
    undefine drain_data;
    if drain_next then drain := DRAIN_READING; else drain := DRAIN_EMPTY; end;
  end;

  -- edge: oldest complete load leaves
  if freed_load then
    for i: lq_index do
      if i + 1 < lq_count then lq[i] := lq[i + 1]; end;
    end;
    lq_count := lq_count - 1;
    undefine lq[lq_count];
  end;

  -- edge: the issue register's request enters its queue
  if issue_write then
    if !isundefined(sq[sq_count].line) then error "store entry taken while in use"; end;
    sq[sq_count].line := issue.line;
    sq[sq_count].mask := issue.mask;
    sq[sq_count].data := issue.data;
    sq_count := sq_count + 1;
  end;
  if load_enters then
    entering := lq_count;
    lq[entering].line := issue.line;
    lq[entering].mask := issue.mask;
    lq[entering].expect := issue.expect;
    lq[entering].mark := sq_count;
    if decider = SQ_DEPTH then
      lq[entering].state := LOOKUP;
    elsif decider = 0 & commit then
      lq[entering].state := LOOKUP;
    else
      if commit then decider := decider - 1; end;
      lq[entering].store := decider;
      if covers(sq[decider].line, sq[decider].mask, issue.line, issue.mask) then
        lq[entering].state := FORWARD;
      else
        lq[entering].state := WAIT;
      end;
    end;
    lq_count := lq_count + 1;
  end;
  if issue_write | load_enters then
    issue_valid := false;
    undefine issue;
  end;

  -- edge: the skid register's request moves up
  if !issue_valid & skid_valid then
    issue_valid := true;
    issue := skid;
    skid_valid := false;
    undefine skid;
  end;

  -- edge: slots no longer in use are freed
  for t: slot_t do
    if slots[t].held & !slot_in_use(t) then free_slot(t); end;
  end;
end;

-- Every store writes zeros, except one store in a run, which writes ones.
procedure accept(store: boolean; line: line_t; byte: byte_t; whole: boolean; ones: boolean);
var request: request_t;
begin
  undefine request;
  request.store := store;
  request.line := line;
  for b: byte_t do request.mask[b] := whole | b = byte; end;
  if store then
    for b: byte_t do
      if request.mask[b] then request.data[b] := ones ? 1 : 0; end;
    end;
    marked := marked | ones;
    merge_bytes(reference[line], request.mask, request.data);
    pending[pending_count].line := line;
    pending[pending_count].mask := request.mask;
    pending[pending_count].data := request.data;
    pending_count := pending_count + 1;
  else
    for b: byte_t do
      if request.mask[b] then request.expect[b] := reference[line][b]; end;
    end;
  end;

  -- into the issue register if it is free after this edge, else into the skid register
  if skid_valid then error "request accepted with the skid register full"; end;
  if issue_valid then
    skid_valid := true;
    skid := request;
  else
    issue_valid := true;
    issue := request;
  end;
end;

-- core clock, with ld_ready and the issue port driven freely

ruleset ld_ready: boolean do
  rule "core cycle"
    !ld_ready | answers > 0
  ==>
  begin
    core_edge(ld_ready);
    iss_ready := !skid_valid;
  end;
end;

ruleset store: boolean; line: line_t; byte: byte_t; whole: boolean; ones: boolean; ld_ready: boolean do
  rule "core cycle, request accepted"
    iss_ready & (!ld_ready | answers > 0) & (store | !ones) & (!ones | (CHECK_DATA & !marked))
  ==>
  begin
    core_edge(ld_ready);
    accept(store, line, byte, whole, ones);
    iss_ready := !skid_valid;
  end;
end;

-- memory, on its own clock

rule "memory takes request"
  req_count > 0
==>
begin
  if req[0].write then
    if pending_count = 0 then error "write of no store"; end;
    if pending[0].line != req[0].line | pending[0].mask != req[0].mask
       | !same_bytes(pending[0].data, req[0].data, req[0].mask) then
      error "write out of program order";
    end;
    merge_bytes(memory[req[0].line], req[0].mask, req[0].data);
    for k: pending_index do
      if k + 1 < pending_count then pending[k] := pending[k + 1]; end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
  else
    -- every load that waits for this read sees all older writes to its bytes
    for i: lq_index do
      if i < lq_count then
        if lq[i].state = JOINED & lq[i].slot = req[0].slot then
          assert same_bytes(memory[req[0].line], lq[i].expect, lq[i].mask)
            "read passes an older write to its line";
        end;
      end;
    end;
    if owed_count = LB_DEPTH then error "memory owes more lines than there are slots"; end;
    owed_lines[owed_count] := memory[req[0].line];
    owed_count := owed_count + 1;
  end;
  for e: fifo_index do
    if e + 1 < req_count then req[e] := req[e + 1]; end;
  end;
  req_count := req_count - 1;
  undefine req[req_count];
end;

rule "memory returns line"
  owed_count > 0 & rsp_count < FIFO_DEPTH
==>
begin
  rsp[rsp_count] := owed_lines[0];
  rsp_count := rsp_count + 1;
  for k: slot_t do
    if k + 1 < owed_count then owed_lines[k] := owed_lines[k + 1]; end;
  end;
  owed_count := owed_count - 1;
  undefine owed_lines[owed_count];
end;

-- properties

invariant "freed entries hold nothing"
  (forall i: lq_index do i >= lq_count -> isundefined(lq[i].state) & isundefined(lq[i].line) end)
  & (forall q: sq_index do (q >= sq_count) = isundefined(sq[q].line) end)
  & (forall e: fifo_index do e >= req_count -> isundefined(req[e].write) & isundefined(req[e].line) end)
  & (forall s: slot_t do
       !slots[s].held -> isundefined(slots[s].line) & forall b: byte_t do isundefined(slots[s].data[b]) end
     end)
  & (!issue_valid -> isundefined(issue.line))
  & (!skid_valid -> isundefined(skid.line))
  & (skid_valid -> issue_valid)
  & iss_ready = !skid_valid
  & ((merge = MERGE_IDLE) = isundefined(merge_slot))
  & (drain != DRAIN_LOADED -> forall b: byte_t do isundefined(drain_data[b]) end)
  & ((sd_read = SD_NONE) = forall b: byte_t do isundefined(sd_out[b]) end)
  & ((db_read = DB_NONE) = forall b: byte_t do isundefined(db_out[b]) end);

invariant "load links name live entries"
  forall i: lq_index do
    i < lq_count ->
      ((lq[i].state = FORWARD | lq[i].state = WAIT) ->
          lq[i].store < sq_count & lq[i].store < lq[i].mark
          & overlaps(sq[lq[i].store].line, sq[lq[i].store].mask, lq[i].line, lq[i].mask)
          & (lq[i].state = FORWARD) = covers(sq[lq[i].store].line, sq[lq[i].store].mask, lq[i].line, lq[i].mask))
      & (lq[i].state = JOINED -> slots[lq[i].slot].held & slots[lq[i].slot].line = lq[i].line)
      & (lq[i].state != FORWARD & lq[i].state != WAIT -> isundefined(lq[i].store))
      & ((lq[i].state = LOOKUP | lq[i].state = FORWARD | lq[i].state = WAIT | lq[i].state = COMPLETE)
           -> isundefined(lq[i].slot))
      & (lq[i].state != COMPLETE -> lq[i].mark <= sq_count)
  end;

invariant "one load read in flight"
  forall i: lq_index do
    forall j: lq_index do
      (i < j & j < lq_count) -> !(lq[i].state = READING & lq[j].state = READING)
    end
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
  & fill_count = reads_requested() + owed_count + rsp_count;

invariant "merge unit names its merging slot"
  (merge != MERGE_IDLE -> slots[merge_slot].held & slots[merge_slot].merging & !slots[merge_slot].fetching)
  & forall s: slot_t do
      slots[s].held & slots[s].merging -> merge != MERGE_IDLE & merge_slot = s
    end;

invariant "held line is memory after every pushed write"
  forall s: slot_t do
    (slots[s].held & !slots[s].fetching & !slots[s].merging) -> after_pushed(slots[s].line, slots[s].data)
  end;

invariant "reference is memory after every pending store"
  forall l: line_t do after_pending(l, reference[l]) end;

cover "issue and skid registers, load queue and store queue full"
  skid_valid & lq_count = LQ_DEPTH & sq_count = SQ_DEPTH;
cover "request FIFO full"
  req_count = FIFO_DEPTH;
cover "response FIFO full"
  CHECK_DATA | rsp_count = FIFO_DEPTH;
cover "every slot held"
  CHECK_DATA | forall s: slot_t do slots[s].held end;
cover "answer queue full"
  answers = ANSWER_DEPTH;
cover "load waits on a younger partial store while an older one covers it"
  BYTES = 1 | exists i: lq_index do
    i < lq_count & lq[i].state = WAIT
    & exists k: sq_index do
        k < lq[i].store & covers(sq[k].line, sq[k].mask, lq[i].line, lq[i].mask)
      end
  end;
cover "load waits for a merge into its slot"
  BYTES = 1 | exists i: lq_index do
    i < lq_count & lq[i].state = JOINED & slots[lq[i].slot].merging
  end;
