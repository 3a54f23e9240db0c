-- Messages between the QM, one partition and its host

const
  ENTRIES: 2;
  QM_TAGS: 2;
  FIFO_DEPTH: 2;
  FRONT_DEPTH: 1;
  HOST_QUEUE_DEPTH: 2;
  OWN_DEPTH: 2;

  -- Design rules. Each is true in the design. make model-faults flips them
  -- one at a time and expects the checker to fail.
  QUARANTINE: true;
  LAST_ENDS_QUARANTINE: true;
  OWN_BARRIER: true;
  BARRIER_BYPASS: true;
  REJECT_RETURNS_TAG_CREDIT: true;
  FIFO_CREDIT_ON_POP: true;
  CREDIT_AFTER_QUARANTINE: true;
  RESET_RETURNS_FIFO_CREDITS: true;
  TIMER_BUSY_ONLY: true;
  PF_DISCARD_COVERS_VFS: true;
  DONE_ENDS_FLR: true;
  CREDIT_ON_LAST_ONLY: true;

type
  Entry: 0..ENTRIES-1;
  QmTag: scalarset(QM_TAGS);
  FunctionIndex: 0..1;
  EntryState: enum { FREE, BUSY, QUARANTINED };
  FlrState: enum { FLR_IDLE, FLR_SCAN };
  OwnKind: enum { OWN_TIMEOUT, OWN_DISCARD, OWN_FENCED, OWN_DONE };

  -- read as the QM sent it, in the partition's input FIFO
  QmRead: record
    tag: QmTag;
    func: FunctionIndex;
  end;

  -- completion from the host in R0 to R4
  FrontWord: record
    func: FunctionIndex;
    entry: Entry;
    last: boolean;
    read_tag: QmTag;
  end;

  -- completion between R4 and R5
  QueueWord: record
    func: FunctionIndex;
    tag: QmTag;
    final: boolean;
    read_tag: QmTag;
  end;

  OwnWord: record
    kind: OwnKind;
    tag: QmTag;
    func: FunctionIndex;
    pf_reset: boolean;
    barrier: 0..HOST_QUEUE_DEPTH;
  end;

  TrackerEntry: record
    state: EntryState;
    tag: QmTag;
    func: FunctionIndex;
  end;

  HostRead: record
    valid: boolean;
    func: FunctionIndex;
    tag: QmTag;
    part_sent: boolean;
  end;

  QmRecord: record
    outstanding: boolean;
    func: FunctionIndex;
    accepted: boolean;
  end;

var
  -- QM
  qm_reads: array[QmTag] of QmRecord;
  qm_fifo_credits: 0..FIFO_DEPTH;
  qm_tag_credits: 0..ENTRIES;

  -- partition
  input_fifo: array[0..FIFO_DEPTH-1] of QmRead;
  input_count: 0..FIFO_DEPTH;
  fifo_owed: 0..FIFO_DEPTH;
  tag_owed: 0..ENTRIES;
  tracker: array[Entry] of TrackerEntry;
  fence: array[FunctionIndex] of boolean;
  flr_state: FlrState;
  flr_func: FunctionIndex;
  flr_pf: boolean;
  front: array[0..FRONT_DEPTH-1] of FrontWord;
  front_count: 0..FRONT_DEPTH;
  host_queue: array[0..HOST_QUEUE_DEPTH-1] of QueueWord;
  host_queue_count: 0..HOST_QUEUE_DEPTH;
  own_queue: array[0..OWN_DEPTH-1] of OwnWord;
  own_count: 0..OWN_DEPTH;

  -- host
  host_reads: array[Entry] of HostRead;

  -- checker state
  reset_allowed: boolean;
  flr_pending: boolean;
  done_queued: boolean;

function covered(f: FunctionIndex; target: FunctionIndex; pf_reset: boolean): boolean;
begin
  return pf_reset | f = target;
end;

-- entries that the FLR engine discards
function discarded(f: FunctionIndex): boolean;
begin
  if PF_DISCARD_COVERS_VFS then
    return covered(f, flr_func, flr_pf);
  else
    return f = flr_func;
  endif;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if tracker[e].state = FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- queue helpers

procedure clear_front_slot(i: 0..FRONT_DEPTH-1);
begin
  undefine front[i];
end;

procedure pop_front();
begin
  for i: 0..FRONT_DEPTH-1 do
    if i + 1 < FRONT_DEPTH then
      front[i] := front[i + 1];
    endif;
  endfor;
  clear_front_slot(FRONT_DEPTH - 1);
  front_count := front_count - 1;
end;

procedure pop_input();
begin
  for i := 0 to FIFO_DEPTH - 2 do
    input_fifo[i] := input_fifo[i + 1];
  endfor;
  undefine input_fifo[FIFO_DEPTH - 1];
  input_count := input_count - 1;
end;

procedure pop_host_queue();
begin
  for i := 0 to HOST_QUEUE_DEPTH - 2 do
    host_queue[i] := host_queue[i + 1];
  endfor;
  undefine host_queue[HOST_QUEUE_DEPTH - 1];
  host_queue_count := host_queue_count - 1;
end;

procedure pop_own();
begin
  for i := 0 to OWN_DEPTH - 2 do
    own_queue[i] := own_queue[i + 1];
  endfor;
  undefine own_queue[OWN_DEPTH - 1];
  own_count := own_count - 1;
end;

procedure push_own(kind: OwnKind; tag: QmTag; f: FunctionIndex; with_barrier: boolean);
var slot: 0..OWN_DEPTH-1;
begin
  slot := own_count;
  own_queue[slot].kind := kind;
  own_queue[slot].tag := tag;
  own_queue[slot].func := f;
  undefine own_queue[slot].pf_reset;
  if with_barrier & OWN_BARRIER then
    own_queue[slot].barrier := host_queue_count;
  else
    own_queue[slot].barrier := 0;
  endif;
  own_count := own_count + 1;
end;

procedure push_done(f: FunctionIndex; pf_reset: boolean);
var slot: 0..OWN_DEPTH-1;
begin
  slot := own_count;
  own_queue[slot].kind := OWN_DONE;
  undefine own_queue[slot].tag;
  own_queue[slot].func := f;
  own_queue[slot].pf_reset := pf_reset;
  if OWN_BARRIER then
    own_queue[slot].barrier := host_queue_count;
  else
    own_queue[slot].barrier := 0;
  endif;
  own_count := own_count + 1;
end;

procedure push_host_queue(w: QueueWord);
begin
  host_queue[host_queue_count] := w;
  host_queue_count := host_queue_count + 1;
end;

procedure return_tag_credit();
begin
  tag_owed := tag_owed + 1;
end;

-- an entry ended by a timeout or an FLR discard
procedure end_with_error(e: Entry);
begin
  if QUARANTINE then
    tracker[e].state := QUARANTINED;
    if !CREDIT_AFTER_QUARANTINE then
      return_tag_credit();
    endif;
  else
    tracker[e].state := FREE;
    return_tag_credit();
  endif;
end;

-- QM side checks on every word that reaches it

procedure qm_finish(tag: QmTag);
begin
  assert qm_reads[tag].outstanding "final header for a read that is not outstanding";
  qm_reads[tag].outstanding := false;
  undefine qm_reads[tag].func;
  qm_reads[tag].accepted := false;
end;

procedure qm_take_host_word(w: QueueWord);
begin
  assert qm_reads[w.tag].outstanding "completion for a read that is not outstanding";
  assert w.read_tag = w.tag & w.func = qm_reads[w.tag].func "completion delivered to the wrong read";
  if w.final then
    qm_finish(w.tag);
  endif;
end;

procedure qm_take_own_word(w: OwnWord);
begin
  if w.kind = OWN_DONE then
    assert flr_pending "FLR_DONE without an FLR";
    for t: QmTag do
      assert !(qm_reads[t].outstanding & qm_reads[t].accepted & covered(qm_reads[t].func, w.func, w.pf_reset))
        "FLR_DONE ahead of the final header of a read";
    endfor;
    flr_pending := false;
    done_queued := false;
  else
    qm_finish(w.tag);
  endif;
end;

procedure initialise(allow: boolean);
begin
  reset_allowed := allow;
  for t: QmTag do
    qm_reads[t].outstanding := false;
    undefine qm_reads[t].func;
    qm_reads[t].accepted := false;
  endfor;
  qm_fifo_credits := FIFO_DEPTH;
  qm_tag_credits := 0;
  for i: 0..FIFO_DEPTH-1 do undefine input_fifo[i]; endfor;
  input_count := 0;
  fifo_owed := 0;
  tag_owed := 0;
  for e: Entry do
    tracker[e].state := QUARANTINED;
    undefine tracker[e].tag;
    undefine tracker[e].func;
    host_reads[e].valid := false;
    undefine host_reads[e].func;
    undefine host_reads[e].tag;
    undefine host_reads[e].part_sent;
  endfor;
  for f: FunctionIndex do fence[f] := false; endfor;
  flr_state := FLR_IDLE;
  undefine flr_func;
  undefine flr_pf;
  for i: 0..FRONT_DEPTH-1 do undefine front[i]; endfor;
  front_count := 0;
  for i: 0..HOST_QUEUE_DEPTH-1 do undefine host_queue[i]; endfor;
  host_queue_count := 0;
  for i: 0..OWN_DEPTH-1 do undefine own_queue[i]; endfor;
  own_count := 0;
  flr_pending := false;
  done_queued := false;
end;

ruleset allow: boolean do
  startstate "power-up"
  begin
    initialise(allow);
  end;
endruleset;

-- QM

ruleset t: QmTag; f: FunctionIndex do
  rule "QM sends a read"
    !qm_reads[t].outstanding & qm_fifo_credits > 0 & qm_tag_credits > 0
  ==>
  begin
    qm_fifo_credits := qm_fifo_credits - 1;
    qm_tag_credits := qm_tag_credits - 1;
    qm_reads[t].outstanding := true;
    qm_reads[t].func := f;
    qm_reads[t].accepted := false;
    input_fifo[input_count].tag := t;
    input_fifo[input_count].func := f;
    input_count := input_count + 1;
    if !FIFO_CREDIT_ON_POP then
      fifo_owed := fifo_owed + 1;
    endif;
  end;
endruleset;

rule "credits to the QM"
  fifo_owed > 0 | tag_owed > 0
==>
begin
  if fifo_owed > 0 then
    qm_fifo_credits := qm_fifo_credits + 1;
    fifo_owed := fifo_owed - 1;
  endif;
  if tag_owed > 0 then
    qm_tag_credits := qm_tag_credits + 1;
    tag_owed := tag_owed - 1;
  endif;
end;

-- upstream: fence check, allocation, read to the host

rule "upstream takes a read"
  input_count > 0 & (own_count < OWN_DEPTH | !fence[input_fifo[0].func])
==>
var r: QmRead;
var e: Entry;
begin
  r := input_fifo[0];
  pop_input();
  if FIFO_CREDIT_ON_POP then
    fifo_owed := fifo_owed + 1;
  endif;
  if fence[r.func] then
    push_own(OWN_FENCED, r.tag, r.func, false);
    if REJECT_RETURNS_TAG_CREDIT then
      return_tag_credit();
    endif;
  else
    e := 0;
    while tracker[e].state != FREE do e := e + 1; endwhile;
    tracker[e].state := BUSY;
    tracker[e].tag := r.tag;
    tracker[e].func := r.func;
    -- reads accepted after FLR_DONE was queued are not its business
    qm_reads[r.tag].accepted := !done_queued;
    host_reads[e].valid := true;
    host_reads[e].func := r.func;
    host_reads[e].tag := r.tag;
    host_reads[e].part_sent := false;
  endif;
end;

-- host

ruleset e: Entry; last: boolean do
  rule "host sends a completion"
    host_reads[e].valid & front_count < FRONT_DEPTH & (last | !host_reads[e].part_sent)
  ==>
  begin
    front[front_count].func := host_reads[e].func;
    front[front_count].entry := e;
    front[front_count].last := last;
    front[front_count].read_tag := host_reads[e].tag;
    front_count := front_count + 1;
    if last then
      host_reads[e].valid := false;
      undefine host_reads[e].func;
      undefine host_reads[e].tag;
      undefine host_reads[e].part_sent;
    else
      host_reads[e].part_sent := true;
    endif;
  end;
endruleset;

-- a read whose completions never come back
ruleset e: Entry do
  rule "host loses a read"
    host_reads[e].valid
  ==>
  begin
    host_reads[e].valid := false;
    undefine host_reads[e].func;
    undefine host_reads[e].tag;
    undefine host_reads[e].part_sent;
  end;
endruleset;

-- downstream R4: the tracker update

rule "R4 takes the front word"
  front_count > 0 & host_queue_count < HOST_QUEUE_DEPTH
==>
var w: FrontWord;
var q: QueueWord;
var e: Entry;
begin
  w := front[0];
  pop_front();
  e := w.entry;
  if tracker[e].state = BUSY & tracker[e].func = w.func then
    q.func := tracker[e].func;
    q.tag := tracker[e].tag;
    q.final := w.last;
    q.read_tag := w.read_tag;
    push_host_queue(q);
    if !w.last & !CREDIT_ON_LAST_ONLY then
      return_tag_credit();
    endif;
    if w.last then
      tracker[e].state := FREE;
      undefine tracker[e].tag;
      undefine tracker[e].func;
      return_tag_credit();
    endif;
  else
    if tracker[e].state = QUARANTINED & (w.last | !LAST_ENDS_QUARANTINE) then
      tracker[e].state := FREE;
      undefine tracker[e].tag;
      undefine tracker[e].func;
      if CREDIT_AFTER_QUARANTINE then
        return_tag_credit();
      endif;
    endif;
  endif;
end;

-- timer

ruleset e: Entry do
  rule "timeout"
    (tracker[e].state = BUSY
     | (!TIMER_BUSY_ONLY & tracker[e].state = QUARANTINED & !isundefined(tracker[e].tag)))
    & own_count < OWN_DEPTH
  ==>
  begin
    push_own(OWN_TIMEOUT, tracker[e].tag, tracker[e].func, true);
    end_with_error(e);
    if !QUARANTINE then
      undefine tracker[e].tag;
      undefine tracker[e].func;
    endif;
  end;
endruleset;

-- QUARANTINE x TICK exceeds the host's completion latency, so the tick
-- only ends a quarantine once nothing of the old read is left at the host
ruleset e: Entry do
  rule "quarantine over"
    tracker[e].state = QUARANTINED & !host_reads[e].valid
    & !(exists i: 0..FRONT_DEPTH-1 do i < front_count & front[i].entry = e endexists)
  ==>
  begin
    tracker[e].state := FREE;
    undefine tracker[e].tag;
    undefine tracker[e].func;
    if CREDIT_AFTER_QUARANTINE then
      return_tag_credit();
    endif;
  end;
endruleset;

-- function-level reset

ruleset target: FunctionIndex do
  rule "firmware writes FLR"
    flr_state = FLR_IDLE & !flr_pending
  ==>
  begin
    flr_func := target;
    flr_pf := target = 0;
    for f: FunctionIndex do
      if covered(f, target, target = 0) then fence[f] := true; endif;
    endfor;
    flr_state := FLR_SCAN;
    flr_pending := true;
  end;
endruleset;

ruleset e: Entry do
  rule "FLR discards an entry"
    flr_state = FLR_SCAN & tracker[e].state = BUSY & discarded(tracker[e].func)
    & own_count < OWN_DEPTH
  ==>
  begin
    push_own(OWN_DISCARD, tracker[e].tag, tracker[e].func, true);
    end_with_error(e);
    if !QUARANTINE then
      undefine tracker[e].tag;
      undefine tracker[e].func;
    endif;
  end;
endruleset;

rule "FLR done"
  flr_state = FLR_SCAN & own_count < OWN_DEPTH
  & !(exists e: Entry do tracker[e].state = BUSY & discarded(tracker[e].func) endexists)
==>
begin
  push_done(flr_func, flr_pf);
  done_queued := true;
  if DONE_ENDS_FLR then
    flr_state := FLR_IDLE;
    undefine flr_func;
    undefine flr_pf;
  endif;
end;

rule "firmware clears the fence"
  flr_state = FLR_IDLE & (fence[0] | fence[1])
==>
begin
  for f: FunctionIndex do fence[f] := false; endfor;
end;

-- R5: own headers first once their barrier is met

rule "R5 sends an own header"
  own_count > 0 & own_queue[0].barrier = 0
==>
var w: OwnWord;
begin
  w := own_queue[0];
  pop_own();
  qm_take_own_word(w);
end;

rule "R5 sends a host word"
  host_queue_count > 0 & (own_count = 0 | (own_queue[0].barrier != 0 & BARRIER_BYPASS))
==>
var w: QueueWord;
begin
  w := host_queue[0];
  pop_host_queue();
  for i: 0..OWN_DEPTH-1 do
    if i < own_count then
      if own_queue[i].barrier > 0 then
        own_queue[i].barrier := own_queue[i].barrier - 1;
      endif;
    endif;
  endfor;
  qm_take_host_word(w);
end;

-- core reset of the core domain alone, once

rule "core reset"
  reset_allowed
==>
begin
  reset_allowed := false;
  for t: QmTag do
    qm_reads[t].outstanding := false;
    undefine qm_reads[t].func;
    qm_reads[t].accepted := false;
  endfor;
  qm_fifo_credits := 0;
  qm_tag_credits := 0;
  for i: 0..FIFO_DEPTH-1 do undefine input_fifo[i]; endfor;
  input_count := 0;
  if RESET_RETURNS_FIFO_CREDITS then
    fifo_owed := FIFO_DEPTH;
  else
    fifo_owed := 0;
  endif;
  tag_owed := 0;
  for e: Entry do
    tracker[e].state := QUARANTINED;
    undefine tracker[e].tag;
    undefine tracker[e].func;
  endfor;
  for f: FunctionIndex do fence[f] := false; endfor;
  flr_state := FLR_IDLE;
  undefine flr_func;
  undefine flr_pf;
  for i: 0..FRONT_DEPTH-1 do undefine front[i]; endfor;
  front_count := 0;
  for i: 0..HOST_QUEUE_DEPTH-1 do undefine host_queue[i]; endfor;
  host_queue_count := 0;
  for i: 0..OWN_DEPTH-1 do undefine own_queue[i]; endfor;
  own_count := 0;
  flr_pending := false;
  done_queued := false;
end;

-- properties

-- losses show up as a liveness failure, excess credits here
invariant "no FIFO credit beyond the FIFO"
  qm_fifo_credits + input_count + fifo_owed <= FIFO_DEPTH;

invariant "no tag credit beyond the free entries"
  qm_tag_credits + input_count + tag_owed <= free_entries();

liveness "every read ends and every credit comes home"
  (forall t: QmTag do !qm_reads[t].outstanding endforall)
  & input_count = 0 & front_count = 0 & host_queue_count = 0 & own_count = 0
  & (forall e: Entry do !host_reads[e].valid endforall)
  & qm_fifo_credits = FIFO_DEPTH & qm_tag_credits = ENTRIES;
