const
  SOURCES: 2;
  QUEUES: 3;
  DEPTH: 2;
  MAX_PENDING: 2;
  REQUEST_CAP: 1;
  SEQUENCES: 1;
  GRANT_MAX: 1;
  EVENTS: 5;
  DRAIN_LIMIT: 12;
  OFFER_LIMIT: 12;

type
  source_t: 0 .. SOURCES - 1;
  queue_t: 0 .. QUEUES - 1;
  queue_or_none_t: 0 .. QUEUES;
  count_t: 0 .. MAX_PENDING;
  behind_t: 0 .. DEPTH - 1;
  entry_index_t: 0 .. DEPTH - 2;
  list_index_t: 0 .. MAX_PENDING - 1;
  seq_t: 0 .. SEQUENCES - 1;
  sum_t: -4 .. 8;

  pointer_t: record
    source: source_t;
    seq: seq_t;
  end;

  -- head is kept only while it names an unrequested packet, tail only while the queue holds one
  word_t: record
    head: pointer_t;
    tail: pointer_t;
    pending: count_t;
    unrequested: count_t;
    empty: boolean;
    chained: boolean;
  end;

  entry_t: record
    queue: queue_t;
    pointer: pointer_t;
  end;

  -- the head register and the entries behind it
  fifo_t: record
    head_valid: boolean;
    head: entry_t;
    entries: array [entry_index_t] of entry_t;
    count: behind_t;
    waited: 0 .. SOURCES;
  end;

  forward_t: enum { FROM_E4, FROM_SHARED_E4, FROM_DEFERRED, FROM_LANDED1, FROM_LANDED2, FROM_BANK_DATA, FROM_SHARED_FORWARD };

  -- work carried by one update
  work_t: record
    enqueue: array [source_t] of boolean;
    pointer: array [source_t] of pointer_t;
    grant: boolean;
    grant_count: count_t;
    scan: boolean;
  end;

  stage_t: record
    valid: boolean;
    row: queue_t;
    read: boolean;
    source: forward_t;
    work: work_t;
  end;

  result_t: record
    valid: boolean;
    row: queue_t;
    word: word_t;
  end;

  reference_t: record
    packets: array [list_index_t] of pointer_t;
    pending: count_t;
    unrequested: count_t;
    chained: boolean;
  end;

var
  fifo: array [source_t] of fifo_t;
  next_seq: array [source_t] of seq_t;
  pick_pointer: source_t;
  grant_valid: boolean;
  grant_queue: queue_t;
  grant_count: count_t;
  grant_held: boolean;
  skid_valid: boolean;
  skid_queue: queue_t;
  skid_count: count_t;

  -- the offer held in E1 after it was not placed, and whose turn it is against the heads
  held_offer: queue_or_none_t;
  scan_turn: boolean;

  e2: stage_t;
  e3: stage_t;
  e4: result_t;
  deferred: result_t;
  landed1: result_t;
  landed2_word: word_t;
  bank_data: word_t;
  macro_out: word_t;

  shared_e2: stage_t;
  shared_e3: stage_t;
  shared_e4: result_t;
  shared_forward: word_t;

  memory: array [queue_t] of word_t;
  reference: array [queue_t] of reference_t;

  -- enqueues, offers and grants left to the run
  budget: 0 .. EVENTS;
  idle_cycles: 0 .. DRAIN_LIMIT;

  -- the run still meets the conditions of the bound on waiting beside grants, with the first queue bursting
  burst_run: boolean;
  burst_started: boolean;
  burst_ended: boolean;
  grants_started: boolean;

  -- the grants of the run keep the fabric scheduler's rule (no two queues of the bank in consecutive cycles)
  rule_run: boolean;
  last_grant: queue_or_none_t;
  blocked_cycles: 0 .. 3;
  offer_wait: 0 .. OFFER_LIMIT;

-- word helpers

procedure set_empty(var w: word_t);
begin
  undefine w.head;
  undefine w.tail;
  w.pending := 0;
  w.unrequested := 0;
  w.empty := true;
  w.chained := false;
end;

function same_pointer(a: pointer_t; b: pointer_t): boolean;
begin
  return a.source = b.source & a.seq = b.seq;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.pending != b.pending | a.unrequested != b.unrequested
     | a.empty != b.empty | a.chained != b.chained then
    return false;
  end;
  if isundefined(a.head.source) != isundefined(b.head.source) then
    return false;
  end;
  if !isundefined(a.head.source) then
    if !same_pointer(a.head, b.head) then
      return false;
    end;
  end;
  if isundefined(a.tail.source) != isundefined(b.tail.source) then
    return false;
  end;
  if !isundefined(a.tail.source) then
    if !same_pointer(a.tail, b.tail) then
      return false;
    end;
  end;
  return true;
end;

-- the word that the sequential queue holds
function reference_word(q: queue_t): word_t;
var w: word_t;
begin
  set_empty(w);
  w.pending := reference[q].pending;
  w.unrequested := reference[q].unrequested;
  w.empty := reference[q].pending = 0;
  w.chained := reference[q].chained;
  if !w.chained & w.unrequested > 0 then
    w.head := reference[q].packets[w.pending - w.unrequested];
  end;
  if w.pending > 0 then
    w.tail := reference[q].packets[w.pending - 1];
  end;
  return w;
end;

function matches_reference(w: word_t; q: queue_t): boolean;
var expected: word_t;
begin
  expected := reference_word(q);
  return same_word(w, expected);
end;

-- packets enqueued and not yet applied, and grants issued and not yet applied
function enqueues_in_flight(q: queue_t): count_t;
var total: 0 .. 12;
begin
  total := 0;
  for l: source_t do
    if fifo[l].head_valid & fifo[l].head.queue = q then
      total := total + 1;
    end;
    for i: entry_index_t do
      if i < fifo[l].count then
        if fifo[l].entries[i].queue = q then
          total := total + 1;
        end;
      end;
    end;
    if e2.valid & e2.row = q & e2.work.enqueue[l] then
      total := total + 1;
    end;
    if e3.valid & e3.row = q & e3.work.enqueue[l] then
      total := total + 1;
    end;
  end;
  assert total <= MAX_PENDING "enqueue bound";
  return total;
end;

function grants_in_flight(q: queue_t): count_t;
var total: 0 .. 15;
begin
  total := 0;
  if grant_valid & grant_queue = q then
    total := total + grant_count;
  end;
  if skid_valid & skid_queue = q then
    total := total + skid_count;
  end;
  if e2.valid & e2.row = q & e2.work.grant then
    total := total + e2.work.grant_count;
  end;
  if e3.valid & e3.row = q & e3.work.grant then
    total := total + e3.work.grant_count;
  end;
  if shared_e2.valid & shared_e2.row = q & shared_e2.work.grant then
    total := total + shared_e2.work.grant_count;
  end;
  if shared_e3.valid & shared_e3.row = q & shared_e3.work.grant then
    total := total + shared_e3.work.grant_count;
  end;
  assert total <= MAX_PENDING "grant bound";
  return total;
end;

function requested_not_granted(q: queue_t): count_t;
begin
  return reference[q].pending - reference[q].unrequested - grants_in_flight(q);
end;

-- the second queue is never enqueued while the bound on waiting is checked, so its grants there are of 0
function grant_count_of(q: queue_t; new_count: count_t): count_t;
begin
  if burst_run & q = 1 then
    return 0;
  end;
  return new_count;
end;

-- inputs that the sources, the fabric scheduler and the request gate may give in a cycle
function events(enqueue0: queue_or_none_t; enqueue1: queue_or_none_t;
                offer: queue_or_none_t; new_grant: queue_or_none_t): 0 .. 4;
begin
  return (enqueue0 < QUEUES ? 1 : 0) + (enqueue1 < QUEUES ? 1 : 0)
       + (offer < QUEUES ? 1 : 0) + (new_grant < QUEUES ? 1 : 0);
end;

function inputs_allowed(enqueue0: queue_or_none_t; enqueue1: queue_or_none_t; offer: queue_or_none_t;
                        new_grant: queue_or_none_t; new_count: count_t; gate: boolean): boolean;
var
  added: array [queue_t] of 0 .. SOURCES;
begin
  if events(enqueue0, enqueue1, offer, new_grant) > budget then
    return false;
  end;
  if new_grant = QUEUES & new_count != 1 then
    return false;
  end;
  if new_grant < QUEUES then
    if grant_count_of(new_grant, new_count) > requested_not_granted(new_grant) then
      return false;
    end;
  end;
  if !gate & !(e3.valid & e3.work.scan) & !(shared_e3.valid & shared_e3.work.scan) then
    return false;
  end;
  if offer < QUEUES & held_offer < QUEUES then
    return false;
  end;
  for q: queue_t do
    added[q] := 0;
  end;
  if enqueue0 < QUEUES then
    added[enqueue0] := added[enqueue0] + 1;
  end;
  if enqueue1 < QUEUES then
    added[enqueue1] := added[enqueue1] + 1;
  end;
  for q: queue_t do
    if reference[q].pending + enqueues_in_flight(q) + added[q] > MAX_PENDING then
      return false;
    end;
  end;
  return true;
end;

-- one update in E3, by the slice's equations, checked against the sequential queue

procedure compute(row: queue_t; old: word_t; work: work_t; gate: boolean; var result: word_t);
var
  g: count_t;
  k: 0 .. SOURCES;
  over: boolean;
  empty_after_grant: boolean;
  request: boolean;
  n: count_t;
  none_unrequested: boolean;
  pending: sum_t;
  unrequested: sum_t;
  first: pointer_t;
  last: pointer_t;
  previous: pointer_t;
  linked: boolean;
  r: reference_t;
  removed: count_t;
  taken: count_t;
  position: count_t;
begin
  -- forwarded word against the sequential queue
  if !matches_reference(old, row) then
    error "forwarded word differs from the sequential queue state";
  end;

  -- equations
  g := 0;
  if work.grant then
    g := work.grant_count;
  end;
  k := 0;
  undefine first;
  undefine last;
  for l: source_t do
    if work.enqueue[l] then
      if k = 0 then
        first := work.pointer[l];
      end;
      last := work.pointer[l];
      k := k + 1;
    end;
  end;
  over := old.pending - old.unrequested - g < 0;
  if !work.grant then
    empty_after_grant := old.empty;
  elsif over then
    empty_after_grant := old.unrequested = 0;
  else
    empty_after_grant := old.pending = g;
  end;
  request := work.scan & gate & old.unrequested != 0;
  if old.unrequested > REQUEST_CAP then
    n := REQUEST_CAP;
  else
    n := old.unrequested;
  end;
  if request then
    none_unrequested := !(old.unrequested > REQUEST_CAP);
  else
    none_unrequested := old.unrequested = 0;
  end;
  if over then
    pending := old.unrequested + k;
  else
    pending := old.pending - g + k;
  end;
  if !request then
    unrequested := old.unrequested + k;
  elsif old.unrequested > REQUEST_CAP then
    unrequested := old.unrequested - REQUEST_CAP + k;
  else
    unrequested := k;
  end;
  if pending > MAX_PENDING | unrequested > pending then
    error "pending count out of the model's range";
  end;

  set_empty(result);
  result.pending := pending;
  result.unrequested := unrequested;
  result.empty := empty_after_grant & k = 0;
  if none_unrequested then
    result.chained := false;
  elsif request then
    result.chained := true;
  else
    result.chained := old.chained;
  end;
  if !result.chained & result.unrequested > 0 then
    if k > 0 & none_unrequested then
      result.head := first;
    else
      result.head := old.head;
    end;
  end;
  if result.pending > 0 then
    if k > 0 then
      result.tail := last;
    else
      result.tail := old.tail;
    end;
  end;

  -- sequential queue: grant, request, enqueues
  r := reference[row];
  removed := 0;
  if work.grant then
    if g > r.pending - r.unrequested then
      error "grant for packets that were never requested";
    end;
    removed := g;
  end;
  for i: list_index_t do
    if i + removed < r.pending then
      r.packets[i] := r.packets[i + removed];
    else
      undefine r.packets[i];
    end;
  end;
  r.pending := r.pending - removed;

  if work.scan & gate & r.unrequested > 0 then
    if r.unrequested > REQUEST_CAP then
      taken := REQUEST_CAP;
    else
      taken := r.unrequested;
    end;
    if !request | n != taken then
      error "request differs from the sequential queue";
    end;
    if old.chained != r.chained then
      error "request head valid differs from the sequential queue";
    end;
    if !r.chained then
      if !same_pointer(old.head, r.packets[r.pending - r.unrequested]) then
        error "request head is not the first unrequested packet";
      end;
    end;
    r.unrequested := r.unrequested - taken;
    r.chained := r.unrequested > 0;
  elsif request then
    error "request made that the sequential queue does not make";
  end;

  -- link writes in ascending source order, each checked against the queue's tail
  linked := !empty_after_grant;
  if linked then
    previous := old.tail;
  end;
  for l: source_t do
    if work.enqueue[l] then
      if r.pending > 0 then
        if !linked then
          error "no link write behind a queue that holds packets";
        end;
        if !same_pointer(previous, r.packets[r.pending - 1]) then
          error "link written behind a packet that is not the tail";
        end;
      elsif linked then
        error "link written behind an empty queue";
      end;
      position := r.pending;
      r.packets[position] := work.pointer[l];
      r.pending := r.pending + 1;
      r.unrequested := r.unrequested + 1;
      previous := work.pointer[l];
      linked := true;
    end;
  end;
  if r.unrequested = 0 then
    r.chained := false;
  end;
  reference[row] := r;

  if !matches_reference(result, row) then
    error "updated word differs from the sequential queue state";
  end;
end;

function drained(): boolean;
begin
  return forall l: source_t do !fifo[l].head_valid endforall
       & !grant_valid & !skid_valid & held_offer = QUEUES
       & !e2.valid & !e3.valid & !e4.valid & !deferred.valid
       & !shared_e2.valid & !shared_e3.valid & !shared_e4.valid;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_result(var s: result_t);
begin
  undefine s;
  s.valid := false;
end;

function in_bank_lane(q: queue_t): boolean;
begin
  return (e2.valid & e2.row = q) | (e3.valid & e3.row = q)
       | (e4.valid & e4.row = q) | (deferred.valid & deferred.row = q);
end;

function in_window(q: queue_t): boolean;
begin
  return in_bank_lane(q) | (shared_e2.valid & shared_e2.row = q)
       | (shared_e3.valid & shared_e3.row = q) | (shared_e4.valid & shared_e4.row = q);
end;

-- shared results that reach the write port: a younger shared update of the queue one or two stages behind takes
-- the result by forwarding, so it is not written
function shared_e3_written(): boolean;
begin
  return shared_e3.valid & !(shared_e2.valid & shared_e2.row = shared_e3.row);
end;

function shared_e4_written(): boolean;
begin
  return shared_e4.valid & !(shared_e3.valid & shared_e3.row = shared_e4.row)
       & !(shared_e2.valid & shared_e2.row = shared_e4.row);
end;

-- a lane result of q that the shared updater cannot forward: in e2, deferred, or meeting a written shared result
function lane_held(q: queue_t): boolean;
begin
  return (e2.valid & e2.row = q) | (deferred.valid & deferred.row = q)
       | (e3.valid & e3.row = q & shared_e3_written())
       | (e4.valid & e4.row = q & shared_e4_written());
end;

-- the bank is clear for y: a shared update of q started now cannot leave two rows deferred
function clear_for(y: queue_t; q: queue_t): boolean;
begin
  return (!deferred.valid | deferred.row = y)
       & !(e2.valid & e2.row != y & shared_e2.valid & shared_e2.row != q)
       & !(e3.valid & e3.row != y & shared_e3_written() & shared_e3.row != q)
       & !(e4.valid & e4.row != y & shared_e4_written());
end;

function grant_only(w: work_t): boolean;
begin
  return w.grant & !w.scan & forall l: source_t do !w.enqueue[l] endforall;
end;

procedure start_shared(var st: stage_t; q: queue_t; is_grant: boolean; c: count_t);
begin
  st.valid := true;
  st.row := q;
  st.read := !in_window(q);
  for l: source_t do
    st.work.enqueue[l] := false;
  end;
  st.work.grant := is_grant;
  if is_grant then
    st.work.grant_count := c;
  end;
  st.work.scan := !is_grant;
end;

-- the turn of a waiting offer is left free, since a long run leaves it either way
ruleset turn: boolean do
startstate "after the sweep"
begin
  for l: source_t do
    fifo[l].head_valid := false;
    undefine fifo[l].head;
    undefine fifo[l].entries;
    fifo[l].count := 0;
    fifo[l].waited := 0;
    next_seq[l] := 0;
  end;
  pick_pointer := 0;
  grant_valid := false;
  undefine grant_queue;
  undefine grant_count;
  grant_held := false;
  skid_valid := false;
  undefine skid_queue;
  undefine skid_count;
  held_offer := QUEUES;
  scan_turn := turn;
  clear_stage(e2);
  clear_stage(e3);
  clear_result(e4);
  clear_result(deferred);
  clear_result(landed1);
  undefine landed2_word;
  undefine bank_data;
  undefine macro_out;
  clear_stage(shared_e2);
  clear_stage(shared_e3);
  clear_result(shared_e4);
  undefine shared_forward;
  for q: queue_t do
    set_empty(memory[q]);
    undefine reference[q].packets;
    reference[q].pending := 0;
    reference[q].unrequested := 0;
    reference[q].chained := false;
  end;

  -- the last queue starts with a requested packet, so that its grant costs one input event
  memory[QUEUES - 1].pending := 1;
  memory[QUEUES - 1].empty := false;
  memory[QUEUES - 1].tail.source := 0;
  memory[QUEUES - 1].tail.seq := 0;
  reference[QUEUES - 1].packets[0] := memory[QUEUES - 1].tail;
  reference[QUEUES - 1].pending := 1;
  budget := EVENTS;
  idle_cycles := 0;
  burst_run := true;
  burst_started := false;
  burst_ended := false;
  grants_started := false;
  rule_run := true;
  last_grant := QUEUES;
  blocked_cycles := 0;
  offer_wait := 0;
end;
end;

-- one clock cycle; the parameters are the cycle's inputs
ruleset enqueue0: queue_or_none_t; enqueue1: queue_or_none_t;
        offer: queue_or_none_t; new_grant: queue_or_none_t; new_count: 1 .. GRANT_MAX;
        gate: boolean do
rule "cycle"
  inputs_allowed(enqueue0, enqueue1, offer, new_grant, new_count, gate)
==>
var
  write: result_t;
  next_deferred: result_t;
  next_landed1: result_t;
  next_landed2_word: word_t;
  next_e2: stage_t;
  next_e3: stage_t;
  next_e4: result_t;
  next_shared_e2: stage_t;
  next_shared_e3: stage_t;
  next_shared_e4: result_t;
  next_shared_forward: word_t;
  next_bank_data: word_t;
  next_macro_out: word_t;
  word: word_t;
  shared_write: boolean;
  e4_write: boolean;
  candidate: array [source_t] of boolean;
  any_candidate: boolean;
  picked: source_t;
  enqueue_queue: queue_t;
  enqueue_window: boolean;
  lane_used: boolean;
  lane_row: queue_t;
  lane_needs_read: boolean;
  stolen: boolean;
  grant_zero: boolean;
  grant_merge: boolean;
  grant_into_e2: boolean;
  grant_quiet: boolean;
  grant_new: boolean;
  grant_can_share: boolean;
  grant_fit: boolean;
  grant_waits: boolean;
  grant_steals: boolean;
  scan_queue: queue_or_none_t;
  scan_waited: boolean;
  lane_free: boolean;
  steal_free: boolean;
  scan_can_share: boolean;
  scan_fit: boolean;
  scan_contend: boolean;
  scan_steals: boolean;
  scan_placed: boolean;
  reads: 0 .. 2;
  popped: array [source_t] of boolean;
  entry: entry_t;
  enqueue_in: array [source_t] of queue_or_none_t;
  burst_enqueued: boolean;
begin
  enqueue_in[0] := enqueue0;
  enqueue_in[1] := enqueue1;
  budget := budget - events(enqueue0, enqueue1, offer, new_grant);

  -- E4 write port: a shared result with a younger shared update of its queue one or two stages behind, and a lane
  -- result with the lane's next update of its row in e3, are taken by forwarding and not written
  shared_write := shared_e4_written();
  e4_write := e4.valid & !(e3.valid & e3.row = e4.row);
  clear_result(write);
  next_deferred := deferred;
  if deferred.valid & e4.valid & deferred.row = e4.row then
    clear_result(next_deferred);
  end;
  if shared_write then
    if deferred.valid & deferred.row = shared_e4.row then
      error "shared result written while an older result of its queue is deferred";
    end;
    write := shared_e4;
    if e4_write then
      if deferred.valid & deferred.row != e4.row then
        error "deferred register would hold two rows";
      end;
      next_deferred := e4;
    end;
  elsif e4_write then
    write := e4;
  elsif deferred.valid then
    write := deferred;
    clear_result(next_deferred);
  end;
  next_landed1 := write;
  if landed1.valid then
    next_landed2_word := landed1.word;
  else
    undefine next_landed2_word;
  end;

  -- E3 merge and update
  clear_result(next_e4);
  if e3.valid then
    switch e3.source
      case FROM_E4: word := e4.word;
      case FROM_SHARED_E4: word := shared_e4.word;
      case FROM_DEFERRED: word := deferred.word;
      case FROM_LANDED1: word := landed1.word;
      case FROM_LANDED2: word := landed2_word;
      case FROM_BANK_DATA: word := bank_data;
    else
      error "bad bank lane source";
    end;
    if isundefined(word.pending) then
      error "bank lane forwarded an undefined word";
    end;
    compute(e3.row, word, e3.work, gate, next_e4.word);
    next_e4.valid := true;
    next_e4.row := e3.row;
  end;
  clear_result(next_shared_e4);
  if shared_e3.valid then
    if e3.valid & e3.row = shared_e3.row then
      error "both lanes hold one queue in E3";
    end;
    switch shared_e3.source
      case FROM_SHARED_E4: word := shared_e4.word;
      case FROM_SHARED_FORWARD: word := shared_forward;
      case FROM_BANK_DATA: word := bank_data;
    else
      error "bad shared updater source";
    end;
    if isundefined(word.pending) then
      error "shared updater forwarded an undefined word";
    end;
    compute(shared_e3.row, word, shared_e3.work, gate, next_shared_e4.word);
    next_shared_e4.valid := true;
    next_shared_e4.row := shared_e3.row;
  end;

  -- E2 forwarding source
  next_e3 := e2;
  if e2.valid then
    if e3.valid & e3.row = e2.row then
      next_e3.source := FROM_E4;
    elsif shared_e3.valid & shared_e3.row = e2.row then
      next_e3.source := FROM_SHARED_E4;
    elsif next_deferred.valid & next_deferred.row = e2.row then
      next_e3.source := FROM_DEFERRED;
    elsif write.valid & write.row = e2.row then
      next_e3.source := FROM_LANDED1;
    elsif landed1.valid & landed1.row = e2.row then
      next_e3.source := FROM_LANDED2;
    elsif e2.read then
      next_e3.source := FROM_BANK_DATA;
    else
      error "bank lane update without a read found no source";
    end;
  end;
  next_shared_e3 := shared_e2;
  undefine next_shared_forward;
  if shared_e2.valid then
    if shared_e3.valid & shared_e3.row = shared_e2.row then
      next_shared_e3.source := FROM_SHARED_E4;
    elsif shared_e4.valid & shared_e4.row = shared_e2.row then
      next_shared_e3.source := FROM_SHARED_FORWARD;
      next_shared_forward := shared_e4.word;
    elsif write.valid & write.row = shared_e2.row then
      next_shared_e3.source := FROM_SHARED_FORWARD;
      next_shared_forward := write.word;
    elsif landed1.valid & landed1.row = shared_e2.row then
      next_shared_e3.source := FROM_SHARED_FORWARD;
      next_shared_forward := landed1.word;
    elsif shared_e2.read then
      next_shared_e3.source := FROM_BANK_DATA;
    else
      error "shared update without a read found no source";
    end;
  end;
  if e2.valid & e2.read | shared_e2.valid & shared_e2.read then
    next_bank_data := macro_out;
  else
    undefine next_bank_data;
  end;

  -- E1 enqueue selection
  any_candidate := false;
  for l: source_t do
    candidate[l] := fifo[l].head_valid;
    popped[l] := false;
    any_candidate := any_candidate | candidate[l];
  end;
  undefine picked;
  undefine enqueue_queue;
  enqueue_window := false;
  if any_candidate then
    for step: 0 .. SOURCES - 1 do
      if isundefined(picked) & candidate[(pick_pointer + step) % SOURCES] then
        picked := (pick_pointer + step) % SOURCES;
      end;
    end;
    enqueue_queue := fifo[picked].head.queue;
    enqueue_window := in_window(enqueue_queue);
  end;

  -- E1 grant placement: G0, G1, the merge into a grant-only update in E2, then G2 to G4
  clear_stage(next_e2);
  clear_stage(next_shared_e2);
  for l: source_t do
    next_e2.work.enqueue[l] := false;
  end;
  next_e2.work.grant := false;
  next_e2.work.scan := false;
  lane_used := false;
  stolen := false;
  grant_zero := false;
  grant_merge := false;
  grant_into_e2 := false;
  grant_quiet := true;
  grant_new := false;
  grant_waits := false;
  grant_steals := false;
  scan_waited := held_offer < QUEUES;
  if grant_valid then
    grant_zero := grant_count = 0;
    grant_merge := any_candidate & enqueue_queue = grant_queue;
    grant_into_e2 := (e2.valid & e2.row = grant_queue & grant_only(e2.work))
                   | (shared_e2.valid & shared_e2.row = grant_queue & shared_e2.work.grant);
    grant_quiet := grant_zero | grant_merge | grant_into_e2;
    grant_new := !grant_quiet;
    -- an offer that waits is always in the grant's bank here, so it leaves the shared updater to the grant
    grant_can_share := !lane_held(grant_queue);
    grant_fit := false;
    if any_candidate then
      grant_fit := grant_can_share & clear_for(enqueue_queue, grant_queue)
                 & (enqueue_window | in_window(grant_queue));
    end;
    if grant_zero then
      -- a grant of 0 changes nothing
    elsif grant_merge then
      lane_used := true;
      lane_row := enqueue_queue;
      next_e2.work.grant := true;
      next_e2.work.grant_count := grant_count;
    elsif grant_into_e2 then
      if e2.valid & e2.row = grant_queue then
        next_e3.work.grant_count := next_e3.work.grant_count + grant_count;
      else
        next_shared_e3.work.grant_count := next_shared_e3.work.grant_count + grant_count;
      end;
    elsif any_candidate & !grant_fit & !grant_held & !skid_valid & !scan_waited then
      grant_waits := true;
    else
      grant_steals := any_candidate & !grant_fit;
      if grant_can_share then
        start_shared(next_shared_e2, grant_queue, true, grant_count);
      else
        lane_used := true;
        lane_row := grant_queue;
        next_e2.work.grant := true;
        next_e2.work.grant_count := grant_count;
      end;
    end;
  end;
  stolen := grant_steals;

  -- E1 scan placement: the held offer, or the scan's new one
  if scan_waited then
    scan_queue := held_offer;
  else
    scan_queue := offer;
  end;
  scan_placed := false;
  scan_contend := false;
  scan_steals := false;
  if scan_queue < QUEUES then
    lane_free := !grant_valid | grant_quiet;
    steal_free := !grant_valid | grant_zero | (grant_into_e2 & !grant_merge);
    scan_can_share := !grant_new & !lane_held(scan_queue);
    scan_fit := false;
    if any_candidate then
      scan_fit := scan_can_share & clear_for(enqueue_queue, scan_queue)
                & (enqueue_window | in_window(scan_queue));
    end;
    if lane_free & any_candidate & enqueue_queue = scan_queue then
      next_e2.work.scan := true;
      scan_placed := true;
    elsif lane_free & !any_candidate then
      lane_used := true;
      lane_row := scan_queue;
      next_e2.work.scan := true;
      scan_placed := true;
    elsif lane_free & any_candidate & scan_fit then
      start_shared(next_shared_e2, scan_queue, false, 0);
      scan_placed := true;
    elsif scan_waited & steal_free & any_candidate then
      scan_contend := true;
      if scan_turn then
        scan_steals := true;
        scan_placed := true;
        if lane_held(scan_queue) then
          lane_used := true;
          lane_row := scan_queue;
          next_e2.work.scan := true;
        else
          start_shared(next_shared_e2, scan_queue, false, 0);
        end;
      end;
    end;
  end;
  stolen := stolen | scan_steals;

  -- the enqueue queue takes the bank lane unless the bank is taken from it, and merges its heads
  if any_candidate & !stolen then
    lane_used := true;
    lane_row := enqueue_queue;
    for l: source_t do
      if candidate[l] then
        if fifo[l].head.queue = enqueue_queue then
          popped[l] := true;
          next_e2.work.enqueue[l] := true;
          next_e2.work.pointer[l] := fifo[l].head.pointer;
        end;
      end;
    end;
    pick_pointer := (picked + 1) % SOURCES;
  end;

  -- E1 reads
  reads := 0;
  undefine next_macro_out;
  if lane_used then
    lane_needs_read := !in_window(lane_row);
    next_e2.valid := true;
    next_e2.row := lane_row;
    next_e2.read := lane_needs_read;
    if lane_needs_read then
      reads := reads + 1;
      next_macro_out := memory[lane_row];
    end;
  end;
  if next_shared_e2.valid & next_shared_e2.read then
    reads := reads + 1;
    next_macro_out := memory[next_shared_e2.row];
  end;
  if reads > 1 then
    error "two reads of one bank in a cycle";
  end;

  -- waiting bounds: the grant takes the bank from the heads only after a wait, beside a full skid or beside an
  -- offer that waits; beside grants that keep the rule the bank pops in one of every four cycles, and an offer waits
  -- at most OFFER_LIMIT cycles
  for l: source_t do
    if popped[l] | !candidate[l] then
      fifo[l].waited := 0;
    else
      if grant_steals & !grant_held & !skid_valid & !scan_waited then
        error "grant took the bank from an enqueue beside an empty skid";
      end;
      if burst_run then
        error "head of the burst waited beside grants";
      end;
      if !stolen then
        if fifo[l].waited = SOURCES - 1 then
          error "enqueue passed over too often";
        end;
        fifo[l].waited := fifo[l].waited + 1;
      end;
    end;
  end;
  if any_candidate & stolen then
    if rule_run & blocked_cycles = 3 then
      error "bank popped no head in four cycles beside grants that keep the rule";
    end;
    if blocked_cycles < 3 then
      blocked_cycles := blocked_cycles + 1;
    end;
  else
    blocked_cycles := 0;
  end;

  -- the offer stays in E1 until it is placed, and the turn passes at every contention with the heads
  if scan_contend then
    scan_turn := !scan_turn;
  end;
  if scan_queue < QUEUES & !scan_placed then
    held_offer := scan_queue;
    if rule_run & offer_wait = OFFER_LIMIT then
      error "offer waited too long beside grants that keep the rule";
    end;
    if offer_wait < OFFER_LIMIT then
      offer_wait := offer_wait + 1;
    end;
  else
    held_offer := QUEUES;
    offer_wait := 0;
  end;

  -- FIFO pops and E0 writes
  for l: source_t do
    if !fifo[l].head_valid & fifo[l].count != 0 then
      error "entries wait behind an empty head";
    end;
    if popped[l] then
      fifo[l].head_valid := false;
      undefine fifo[l].head;
    end;
    if !fifo[l].head_valid & fifo[l].count != 0 then
      fifo[l].head_valid := true;
      fifo[l].head := fifo[l].entries[0];
      for i: entry_index_t do
        if i + 1 < fifo[l].count then
          fifo[l].entries[i] := fifo[l].entries[i + 1];
        end;
      end;
      fifo[l].count := fifo[l].count - 1;
      undefine fifo[l].entries[fifo[l].count];
    end;

    -- a source with a full FIFO holds its enqueue back
    if enqueue_in[l] < QUEUES & (fifo[l].head_valid ? 1 : 0) + fifo[l].count < DEPTH then
      clear_entry(entry);
      entry.queue := enqueue_in[l];
      entry.pointer.source := l;
      entry.pointer.seq := next_seq[l];
      next_seq[l] := (next_seq[l] + 1) % SEQUENCES;
      if !fifo[l].head_valid then
        fifo[l].head_valid := true;
        fifo[l].head := entry;
      else
        fifo[l].entries[fifo[l].count] := entry;
        fifo[l].count := fifo[l].count + 1;
      end;
    end;
  end;

  -- grant register and skid, in arrival order
  if grant_waits then
    grant_held := true;
    if new_grant < QUEUES then
      skid_valid := true;
      skid_queue := new_grant;
      skid_count := grant_count_of(new_grant, new_count);
    end;
  elsif skid_valid then
    grant_held := false;
    grant_queue := skid_queue;
    grant_count := skid_count;
    if new_grant < QUEUES then
      skid_queue := new_grant;
      skid_count := grant_count_of(new_grant, new_count);
    else
      skid_valid := false;
      undefine skid_queue;
      undefine skid_count;
    end;
  else
    grant_held := false;
    if new_grant < QUEUES then
      grant_valid := true;
      grant_queue := new_grant;
      grant_count := grant_count_of(new_grant, new_count);
    else
      grant_valid := false;
      undefine grant_queue;
      undefine grant_count;
    end;
  end;

  -- the scheduler's rule, from this cycle's grant
  if new_grant < QUEUES then
    if last_grant < QUEUES & last_grant != new_grant then
      rule_run := false;
    end;
  end;
  last_grant := new_grant;

  -- conditions of the bound, from this cycle's inputs
  if burst_run then
    burst_enqueued := false;
    for l: source_t do
      if enqueue_in[l] < QUEUES then
        if enqueue_in[l] != 0 | burst_ended then
          burst_run := false;
        end;
        burst_enqueued := true;
      end;
    end;
    if burst_started & !burst_enqueued then
      burst_ended := true;
    end;
    burst_started := burst_started | burst_enqueued;
    if new_grant < QUEUES then
      if new_grant = 0 then
        burst_run := false;
      end;
      grants_started := true;
    elsif grants_started then
      burst_run := false;
    end;
    if offer < QUEUES & offer != 0 then
      burst_run := false;
    end;
  end;
  if !burst_run then
    burst_started := false;
    burst_ended := false;
    grants_started := false;
  end;

  -- bank write lands
  if write.valid then
    memory[write.row] := write.word;
  end;

  -- the landed registers and the read word are kept only while an update will use them
  if !(next_e3.valid & next_e3.source = FROM_BANK_DATA)
     & !(next_shared_e3.valid & next_shared_e3.source = FROM_BANK_DATA) then
    undefine next_bank_data;
  end;
  if !(next_e3.valid & next_e3.source = FROM_LANDED2) then
    undefine next_landed2_word;
  end;
  if write.valid then
    if !((next_e3.valid & next_e3.source = FROM_LANDED1)
         | (next_e2.valid & next_e2.row = write.row)
         | (next_shared_e2.valid & next_shared_e2.row = write.row)) then
      clear_result(next_landed1);
    end;
  end;

  -- once the inputs stop, every enqueue and deferred write must drain
  if budget = 0 & !drained() then
    if idle_cycles = DRAIN_LIMIT then
      error "pipeline does not drain after the inputs stop";
    end;
    idle_cycles := idle_cycles + 1;
  end;

  e2 := next_e2;
  e3 := next_e3;
  e4 := next_e4;
  deferred := next_deferred;
  landed1 := next_landed1;
  landed2_word := next_landed2_word;
  bank_data := next_bank_data;
  macro_out := next_macro_out;
  shared_e2 := next_shared_e2;
  shared_e3 := next_shared_e3;
  shared_e4 := next_shared_e4;
  shared_forward := next_shared_forward;
end;
end;

invariant "idle bank holds the sequential queue state"
  (e2.valid | e3.valid | e4.valid | deferred.valid
   | shared_e2.valid | shared_e3.valid | shared_e4.valid)
  | forall q: queue_t do matches_reference(memory[q], q) endforall;
