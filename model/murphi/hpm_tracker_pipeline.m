-- Tag tracker of one partition, cycle by cycle, with the downstream pipeline
-- from R0 to R5, the posted ends and the own-header queue

const
  ENTRIES: 2;
  QM_TAGS: 2;
  HOST_QUEUE_DEPTH: 2;
  OWN_DEPTH: 2;
  -- cycles from the FLR write to the discard scan (fence, copy, drain)
  FLR_FRONT_CYCLES: 2;
  -- cycles from discard_done to FLR_DONE
  FLR_DONE_WAIT: 2;

  -- Design rules. Each is true in the design. make model-faults flips them
  -- one at a time and expects the checker to fail.
  FORWARD_R1: true;
  FORWARD_R2: true;
  FORWARD_SRAM_STAGE: true;
  FORWARD_R3: true;
  POST_ONLY_IN_FREE_SLOT: true;
  QUARANTINE: true;
  LAST_ENDS_QUARANTINE: true;
  OWN_BARRIER: true;
  BARRIER_COUNTS_R4: true;
  DONE_AFTER_DISCARD: true;
  FLR_WAITS: true;
  READY_COUNTS_FLIGHT: true;
  EXPIRY_RETURNS_CREDIT: true;
  DONE_ENDS_FLR: true;
  DISCARD_BUSY_ONLY: true;
  CREDIT_ON_LAST_ONLY: true;
  LATE_END_RETURNS_CREDIT: true;
  QM_KEEPS_CREDITS: true;

type
  Entry: 0..ENTRIES-1;
  QmTag: scalarset(QM_TAGS);
  EntryState: enum { FREE, BUSY, QUARANTINED };
  OwnKind: enum { OWN_TIMEOUT, OWN_DISCARD, OWN_DONE };
  FlrState: enum { FLR_IDLE, FLR_FRONT, FLR_SCAN, FLR_WAIT, FLR_PUSH };
  Stage: 1..4;

  -- tracker copy of a host word in R1, R2, the SRAM stage and R3
  StageWord: record
    valid: boolean;
    request: boolean;
    entry: Entry;
    last: boolean;
    snapshot: EntryState;
    read: QmTag;
    early: boolean;
  end;

  -- host word between R4 and R5, after the verdict
  HostWord: record
    request: boolean;
    tag: QmTag;
    final: boolean;
    read: QmTag;
    early: boolean;
  end;

  OwnWord: record
    kind: OwnKind;
    tag: QmTag;
    barrier: 0..HOST_QUEUE_DEPTH + 1;
  end;

  TrackerEntry: record
    state: EntryState;
    tag: QmTag;
    expired: boolean;
  end;

  HostRead: record
    valid: boolean;
    tag: QmTag;
    part_sent: boolean;
  end;

var
  tracker: array[Entry] of TrackerEntry;
  stage: array[Stage] of StageWord;

  -- the last state write, forwarded to every stage copy
  write_valid: boolean;
  write_entry: Entry;
  write_state: EntryState;

  -- R4 verdict
  r4_valid: boolean;
  r4_word: HostWord;

  host_queue: array[0..HOST_QUEUE_DEPTH-1] of HostWord;
  host_queue_count: 0..HOST_QUEUE_DEPTH;

  -- tracker header register towards the own queue
  header_valid: boolean;
  header_kind: OwnKind;
  header_tag: QmTag;

  own_queue: array[0..OWN_DEPTH-1] of OwnWord;
  own_count: 0..OWN_DEPTH;

  flr_state: FlrState;
  flr_timer: 0..3;

  tag_owed: 0..ENTRIES;
  qm_tag_credits: 0..ENTRIES;
  qm_outstanding: array[QmTag] of boolean;
  host_reads: array[Entry] of HostRead;

  discard_done: boolean;

  -- checker state
  flr_pending: boolean;
  flr_used: boolean;
  flr_reads: array[QmTag] of boolean;
  done_seen: boolean;

-- snapshot of stage s as it stands after the last write
function effective(s: Stage): EntryState;
var forward: boolean;
begin
  switch s
    case 1: forward := FORWARD_R1;
    case 2: forward := FORWARD_R2;
    case 3: forward := FORWARD_SRAM_STAGE;
    case 4: forward := FORWARD_R3;
  endswitch;
  if forward & write_valid & !stage[s].request & write_entry = stage[s].entry then
    return write_state;
  endif;
  return stage[s].snapshot;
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

-- QUARANTINE x TICK exceeds the host's completion latency, so a quarantine
-- only expires once nothing of the old read is left at the host or in R1 to R3
function may_expire(e: Entry): boolean;
begin
  return tracker[e].state = BUSY
    | (tracker[e].state = QUARANTINED & !host_reads[e].valid
       & !(exists s: Stage do stage[s].valid & !stage[s].request & stage[s].entry = e endexists));
end;

-- One request at a time, sent before the FLR write, is enough to see
-- FLR_DONE pass a request. The run has one FLR at most.
function request_in_flight(): boolean;
begin
  return (exists s: Stage do stage[s].valid & stage[s].request endexists)
    | (r4_valid & r4_word.request)
    | (exists i: 0..HOST_QUEUE_DEPTH-1 do i < host_queue_count & host_queue[i].request endexists);
end;

function words_in_flight(): 0..8;
var n: 0..8;
begin
  n := host_queue_count;
  if r4_valid then n := n + 1; endif;
  for s: Stage do
    if stage[s].valid then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clear_stage(s: Stage);
begin
  stage[s].valid := false;
  undefine stage[s].request;
  undefine stage[s].entry;
  undefine stage[s].last;
  undefine stage[s].snapshot;
  undefine stage[s].read;
  undefine stage[s].early;
end;

procedure qm_final(tag: QmTag);
begin
  assert qm_outstanding[tag] "final header for a read that is not outstanding";
  qm_outstanding[tag] := false;
  flr_reads[tag] := false;
end;

procedure qm_take_host_word(w: HostWord);
begin
  assert !(w.early & done_seen) "FLR_DONE ahead of a word that the host sent before the FLR write";
  if !w.request then
    assert qm_outstanding[w.tag] & w.read = w.tag "completion for a read that is not outstanding, or for another read";
    if w.final then
      qm_final(w.tag);
    endif;
  endif;
end;

procedure qm_take_own_word(w: OwnWord);
begin
  if w.kind = OWN_DONE then
    assert flr_pending "FLR_DONE without an FLR";
    assert forall t: QmTag do !flr_reads[t] endforall "FLR_DONE ahead of the final header of a read";
    flr_pending := false;
    done_seen := true;
  else
    qm_final(w.tag);
  endif;
end;

startstate "core reset"
begin
  for e: Entry do
    tracker[e].state := QUARANTINED;
    undefine tracker[e].tag;
    tracker[e].expired := false;
    host_reads[e].valid := false;
    undefine host_reads[e].tag;
    undefine host_reads[e].part_sent;
  endfor;
  for s: Stage do clear_stage(s); endfor;
  write_valid := false;
  undefine write_entry;
  undefine write_state;
  r4_valid := false;
  undefine r4_word;
  for i: 0..HOST_QUEUE_DEPTH-1 do undefine host_queue[i]; endfor;
  host_queue_count := 0;
  header_valid := false;
  undefine header_kind;
  undefine header_tag;
  for i: 0..OWN_DEPTH-1 do undefine own_queue[i]; endfor;
  own_count := 0;
  flr_state := FLR_IDLE;
  flr_timer := 0;
  tag_owed := 0;
  qm_tag_credits := 0;
  for t: QmTag do
    qm_outstanding[t] := false;
    flr_reads[t] := false;
  endfor;
  discard_done := false;
  flr_pending := false;
  flr_used := false;
  done_seen := false;
end;

-- One clock cycle. The host may put one word into R0 (input 0 is none,
-- input 1 + 2e + l a completion for entry e, l = 1 the last, input
-- 1 + 2 * ENTRIES a request), the QM may send a read with tag t, one entry
-- may see the tick that expires it, R5 may or may not have an arbiter
-- credit, and firmware may write FLR.
ruleset input: 0..2 * ENTRIES + 1; send: boolean; t: QmTag; tick: 0..ENTRIES;
        credit: boolean; flr_write: boolean do
rule "cycle"
  (input = 0 | input > 2 * ENTRIES | (host_reads[(input - 1) / 2].valid
                & (words_in_flight() < HOST_QUEUE_DEPTH | !READY_COUNTS_FLIGHT)
                & ((input - 1) % 2 = 1 | !host_reads[(input - 1) / 2].part_sent)))
  & (input <= 2 * ENTRIES | ((words_in_flight() < HOST_QUEUE_DEPTH | !READY_COUNTS_FLIGHT)
                              & !request_in_flight() & !flr_used))
  & (!send | (!qm_outstanding[t] & (qm_tag_credits > 0 | !QM_KEEPS_CREDITS) & flr_state = FLR_IDLE))
  & (tick = 0 | may_expire(tick - 1))
  & (!flr_write | !flr_used)
==>
var
  eff: EntryState;
  word: StageWord;
  decide_write: boolean;
  decide_entry: Entry;
  decide_state: EntryState;
  verdict_valid: boolean;
  verdict: HostWord;
  post: boolean;
  post_entry: Entry;
  post_state: EntryState;
  post_header: boolean;
  post_kind: OwnKind;
  candidate: boolean;
  discard: boolean;
  done_next: boolean;
  alloc: boolean;
  alloc_entry: Entry;
  frees: 0..3;
  extra_credit: boolean;
  late_end: boolean;
  own_start: 0..OWN_DEPTH;
  r5_own: boolean;
  r5_host: boolean;
  r5_from_r4: boolean;
  r5_word: HostWord;
  own_word: OwnWord;
  pop: 0..1;
  count: 0..HOST_QUEUE_DEPTH + 1;
  header_push: boolean;
  done_push: boolean;
  next_stage: array[Stage] of StageWord;
begin
  -- R3: verdict for R4 and the entry write at R4
  decide_write := false;
  extra_credit := false;
  late_end := false;
  undefine decide_entry;
  undefine decide_state;
  verdict_valid := false;
  undefine verdict;
  if stage[4].valid & stage[4].request then
    verdict_valid := true;
    verdict.request := true;
    verdict.early := stage[4].early;
  elsif stage[4].valid then
    word := stage[4];
    eff := effective(4);
    if eff = BUSY then
      verdict_valid := true;
      verdict.request := false;
      verdict.tag := tracker[word.entry].tag;
      verdict.final := word.last;
      verdict.read := word.read;
      verdict.early := word.early;
      if word.last then
        decide_write := true;
        decide_entry := word.entry;
        decide_state := FREE;
      else
        extra_credit := !CREDIT_ON_LAST_ONLY;
      endif;
    elsif eff = QUARANTINED & (word.last | !LAST_ENDS_QUARANTINE) then
      late_end := true;
      decide_write := true;
      decide_entry := word.entry;
      decide_state := FREE;
    endif;
  endif;

  -- posted ends: FLR discard or timeout of a busy entry, end of a quarantine
  discard := flr_state = FLR_SCAN;
  post := false;
  undefine post_entry;
  undefine post_state;
  post_header := false;
  undefine post_kind;
  for e: Entry do
    candidate := (tracker[e].state = BUSY & (tracker[e].expired | discard))
                 | (tracker[e].state = QUARANTINED & tracker[e].expired)
                 | (!DISCARD_BUSY_ONLY & discard & tracker[e].state = QUARANTINED
                    & !isundefined(tracker[e].tag));
    if candidate & !post & (!decide_write | !POST_ONLY_IN_FREE_SLOT) then
      if tracker[e].state = BUSY
         | (!DISCARD_BUSY_ONLY & discard & !isundefined(tracker[e].tag)) then
        if !header_valid then
          post := true;
          post_entry := e;
          if QUARANTINE then
            post_state := QUARANTINED;
          else
            post_state := FREE;
          endif;
          post_header := true;
          if discard then
            post_kind := OWN_DISCARD;
          else
            post_kind := OWN_TIMEOUT;
          endif;
        endif;
      else
        post := true;
        post_entry := e;
        post_state := FREE;
      endif;
    endif;
  endfor;
  done_next := discard & !header_valid & !post
    & !(exists e: Entry do tracker[e].state = BUSY endexists);

  -- R0 to R3 move on, each copy patched with the write of the last edge
  for s: Stage do
    if s > 1 then
      if stage[s - 1].valid then
        next_stage[s] := stage[s - 1];
        if !stage[s - 1].request then
          next_stage[s].snapshot := effective(s - 1);
        endif;
      else
        next_stage[s].valid := false;
        undefine next_stage[s].request;
        undefine next_stage[s].entry;
        undefine next_stage[s].last;
        undefine next_stage[s].snapshot;
        undefine next_stage[s].read;
        undefine next_stage[s].early;
      endif;
    endif;
  endfor;
  if input = 2 * ENTRIES + 1 then
    next_stage[1].valid := true;
    next_stage[1].request := true;
    undefine next_stage[1].entry;
    undefine next_stage[1].last;
    undefine next_stage[1].snapshot;
    undefine next_stage[1].read;
    next_stage[1].early := false;
  elsif input > 0 & input <= 2 * ENTRIES then
    next_stage[1].valid := true;
    next_stage[1].request := false;
    next_stage[1].entry := (input - 1) / 2;
    next_stage[1].last := (input - 1) % 2 = 1;
    next_stage[1].read := host_reads[(input - 1) / 2].tag;
    next_stage[1].early := false;
    next_stage[1].snapshot := tracker[(input - 1) / 2].state;
  else
    next_stage[1].valid := false;
    undefine next_stage[1].request;
    undefine next_stage[1].entry;
    undefine next_stage[1].last;
    undefine next_stage[1].snapshot;
    undefine next_stage[1].read;
    undefine next_stage[1].early;
  endif;

  -- R5: an own header whose barrier is met goes first
  own_start := own_count;
  count := host_queue_count;
  if r4_valid & BARRIER_COUNTS_R4 then count := count + 1; endif;
  r5_own := false;
  r5_host := false;
  r5_from_r4 := false;
  undefine r5_word;
  undefine own_word;
  pop := 0;
  if credit then
    if own_count > 0 & own_queue[0].barrier = 0 then
      r5_own := true;
      own_word := own_queue[0];
    elsif host_queue_count > 0 then
      r5_host := true;
      r5_word := host_queue[0];
      pop := 1;
    elsif r4_valid then
      r5_host := true;
      r5_from_r4 := true;
      r5_word := r4_word;
      if BARRIER_COUNTS_R4 then pop := 1; endif;
    endif;
  endif;

  if r5_own then
    for i: 0..OWN_DEPTH-1 do
      if i + 1 < OWN_DEPTH then own_queue[i] := own_queue[i + 1]; endif;
    endfor;
    undefine own_queue[OWN_DEPTH - 1];
    own_count := own_count - 1;
    qm_take_own_word(own_word);
  endif;
  if pop = 1 then
    for i: 0..OWN_DEPTH-1 do
      if i < own_count then
        if own_queue[i].barrier > 0 then
          own_queue[i].barrier := own_queue[i].barrier - 1;
        endif;
      endif;
    endfor;
  endif;

  -- own queue pushes, tracker first, with room counted at the cycle start
  header_push := header_valid & own_start < OWN_DEPTH;
  if header_push then
    own_queue[own_count].kind := header_kind;
    own_queue[own_count].tag := header_tag;
    if OWN_BARRIER then
      own_queue[own_count].barrier := count - pop;
    else
      own_queue[own_count].barrier := 0;
    endif;
    own_count := own_count + 1;
  endif;
  done_push := flr_state = FLR_PUSH & own_start + (header_push ? 1 : 0) < OWN_DEPTH;
  if done_push then
    own_queue[own_count].kind := OWN_DONE;
    undefine own_queue[own_count].tag;
    if OWN_BARRIER then
      own_queue[own_count].barrier := count - pop;
    else
      own_queue[own_count].barrier := 0;
    endif;
    own_count := own_count + 1;
  endif;

  -- host words from R4 into the host queue, or straight into R5
  if r5_host & !r5_from_r4 then
    for i: 0..HOST_QUEUE_DEPTH-1 do
      if i + 1 < HOST_QUEUE_DEPTH then host_queue[i] := host_queue[i + 1]; endif;
    endfor;
    undefine host_queue[HOST_QUEUE_DEPTH - 1];
    host_queue_count := host_queue_count - 1;
  endif;
  if r4_valid & !r5_from_r4 then
    assert host_queue_count < HOST_QUEUE_DEPTH "host queue overflow";
    host_queue[host_queue_count] := r4_word;
    host_queue_count := host_queue_count + 1;
  endif;
  if r5_host then
    qm_take_host_word(r5_word);
  endif;
  r4_valid := verdict_valid;
  if verdict_valid then
    r4_word := verdict;
  else
    undefine r4_word;
  endif;

  -- tracker header register
  if header_push then
    header_valid := false;
    undefine header_kind;
    undefine header_tag;
  endif;
  if post_header then
    header_valid := true;
    header_kind := post_kind;
    header_tag := tracker[post_entry].tag;
  endif;

  -- entry writes: the R4 update or one posted end
  if decide_write & post then
    if decide_entry = post_entry then
      error "two ends of one entry at one edge";
    endif;
  endif;
  frees := 0;
  write_valid := false;
  undefine write_entry;
  undefine write_state;
  if decide_write then
    tracker[decide_entry].state := decide_state;
    tracker[decide_entry].expired := false;
    undefine tracker[decide_entry].tag;
    if !late_end | LATE_END_RETURNS_CREDIT then
      frees := frees + 1;
    endif;
    write_valid := true;
    write_entry := decide_entry;
    write_state := decide_state;
  endif;
  if post then
    tracker[post_entry].state := post_state;
    tracker[post_entry].expired := false;
    if post_state = FREE then
      undefine tracker[post_entry].tag;
      if EXPIRY_RETURNS_CREDIT | post_header then
        frees := frees + 1;
      endif;
    endif;
    write_valid := true;
    write_entry := post_entry;
    write_state := post_state;
  endif;

  -- allocation of the lowest entry that was free at the cycle start
  alloc := false;
  undefine alloc_entry;
  if send then
    for e: Entry do
      if !alloc & tracker[e].state = FREE
         & !(decide_write & decide_entry = e) & !(post & post_entry = e) then
        alloc := true;
        alloc_entry := e;
      endif;
    endfor;
    -- while the QM keeps to its credits, every read it sends finds an entry
    if !alloc then
      error "NO_ENTRY: a read found no free entry";
    endif;
    assert !host_reads[alloc_entry].valid "tag sent to the host while its earlier read is outstanding there";
    if qm_tag_credits > 0 then
      qm_tag_credits := qm_tag_credits - 1;
    endif;
    qm_outstanding[t] := true;
    tracker[alloc_entry].state := BUSY;
    tracker[alloc_entry].tag := t;
    tracker[alloc_entry].expired := false;
    host_reads[alloc_entry].valid := true;
    host_reads[alloc_entry].tag := t;
    host_reads[alloc_entry].part_sent := false;
  endif;

  -- tag credits, one pulse per cycle
  if extra_credit then
    frees := frees + 1;
  endif;
  tag_owed := tag_owed + frees;
  if tag_owed > 0 then
    tag_owed := tag_owed - 1;
    qm_tag_credits := qm_tag_credits + 1;
  endif;

  -- tick
  if tick > 0 then
    if !(decide_write & decide_entry = tick - 1) & !(post & post_entry = tick - 1) then
      tracker[tick - 1].expired := true;
    endif;
  endif;

  -- host side of R0
  if input > 0 & input <= 2 * ENTRIES then
    if (input - 1) % 2 = 1 then
      host_reads[(input - 1) / 2].valid := false;
      undefine host_reads[(input - 1) / 2].tag;
      undefine host_reads[(input - 1) / 2].part_sent;
    else
      host_reads[(input - 1) / 2].part_sent := true;
    endif;
  endif;
  for s: Stage do stage[s] := next_stage[s]; endfor;

  -- FLR engine
  switch flr_state
    case FLR_IDLE:
      if flr_write then
        if FLR_WAITS then
          flr_state := FLR_FRONT;
          flr_timer := FLR_FRONT_CYCLES;
        else
          flr_state := FLR_SCAN;
        endif;
        flr_pending := true;
        flr_used := true;
        for r: QmTag do flr_reads[r] := qm_outstanding[r]; endfor;
        done_seen := false;
        -- every word already in the partition must reach the QM first
        for s: Stage do
          if stage[s].valid then
            stage[s].early := true;
          endif;
        endfor;
        if r4_valid then
          r4_word.early := true;
        endif;
        for i: 0..HOST_QUEUE_DEPTH-1 do
          if i < host_queue_count then
            host_queue[i].early := true;
          endif;
        endfor;
      endif;
    case FLR_FRONT:
      if flr_timer > 1 then
        flr_timer := flr_timer - 1;
      else
        flr_state := FLR_SCAN;
        flr_timer := 0;
      endif;
    case FLR_SCAN:
      if discard_done | !DONE_AFTER_DISCARD then
        if FLR_WAITS then
          flr_state := FLR_WAIT;
          flr_timer := FLR_DONE_WAIT;
        else
          flr_state := FLR_PUSH;
        endif;
      endif;
    case FLR_WAIT:
      if flr_timer > 1 then
        flr_timer := flr_timer - 1;
      else
        flr_state := FLR_PUSH;
        flr_timer := 0;
      endif;
    case FLR_PUSH:
      if done_push & DONE_ENDS_FLR then
        flr_state := FLR_IDLE;
      endif;
  endswitch;
  discard_done := done_next;
end;
endruleset;

invariant "no tag credit beyond the free entries"
  qm_tag_credits + tag_owed <= free_entries();

liveness "every read ends and every credit comes home"
  (forall t: QmTag do !qm_outstanding[t] endforall)
  & own_count = 0 & host_queue_count = 0 & !r4_valid & !header_valid
  & (forall e: Entry do !host_reads[e].valid endforall)
  & qm_tag_credits = ENTRIES;
