-- two lines that share one frame, so every miss evicts the other line
const
  LINES: 2;
  FRAMES: 1;
  ENTRIES: 2;
  SLOTS: 2;
  HA_DEPTH: 2;
  REQUESTS: 4;
  PROBES: 2;
  SEQS: 4;
  LINE_REFUSAL: true;

type
  Line: 0..LINES-1;
  Frame: 0..FRAMES-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Version: 0..REQUESTS;
  Seq: 0..SEQS;
  Index: 0..REQUESTS-1;
  Op: enum {READ, WRITEBACK, FILL, INVALIDATE, SHARE};
  TagState: enum {INVALID, CLEAN, DIRTY};
  Job: enum {HIT_READ, MISS_WAIT, FILL_WRITE, WB_WRITE, VICTIM_READ, PROBE_READ, REPLAY};
  Command: enum {NO_CMD, DRAM_RD, DRAM_WR};
  Progress: enum {IN_FLIGHT, APPLIED, RETRY_QUEUED, TO_RESEND};

  -- seq orders a request among the arrivals at its line, index among the home agent's first sendings
  Request: record
    op: Op;
    line: Line;
    version: Version;
    seq: Seq;
    index: Index;
    early: boolean;
  end;

  Sent: record
    op: Op;
    line: Line;
    version: Version;
    progress: Progress;
  end;

  Pending: record
    line: Line;
    job: Job;
    frame: Frame;
    owner: Request;
    command: Command;
    expect: Version;
    victim: Entry;
    missed: boolean;
    refusing: boolean;
    count: 0..SLOTS;
    waiters: array[Slot] of Request;
  end;

var
  tag_line: array[Frame] of Line;
  tag_state: array[Frame] of TagState;
  dram_line: array[Frame] of Line;
  dram_version: array[Frame] of Version;

  used: array[Entry] of boolean;
  pend: array[Entry] of Pending;
  slots_used: 0..SLOTS;

  ha_queue: array[0..HA_DEPTH-1] of Request;
  ha_count: 0..HA_DEPTH;
  ll_queue: Request;
  ll_full: boolean;

  requests_sent: 0..REQUESTS;
  probes_sent: 0..PROBES;
  last_version: Version;
  fill_owed: array[Line] of boolean;

  -- home agent: every READ and WRITEBACK until its answer, and the lines it holds back
  ha_log: array[Index] of Sent;
  held: array[Line] of boolean;

  -- newest data of each line in arrival order, and the copy at its home node
  current: array[Line] of Version;
  home: array[Line] of Version;

  -- accepted requests of each line not yet answered
  next_seq: array[Line] of Seq;

-- pending table
function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if !used[e] then n := n + 1; endif;
  endfor;
  return n;
end;

function entry_of(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if used[e] & pend[e].line = l then return e; endif;
  endfor;
  return ENTRIES;
end;

-- every frame held by another pending entry is neither hit nor victim
function reserved(f: Frame; self: Entry): boolean;
begin
  for e: Entry do
    if e != self & used[e] & !isundefined(pend[e].frame) & pend[e].frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

procedure allocate(var e: Entry; l: Line);
begin
  for i: Entry do
    if !used[i] then
      used[i] := true;
      undefine pend[i];
      pend[i].line := l;
      pend[i].count := 0;
      pend[i].missed := false;
      pend[i].refusing := false;
      e := i;
      return;
    endif;
  endfor;
  error "allocation with a full pending table";
end;

procedure accept(var r: Request);
begin
  r.seq := next_seq[r.line];
  next_seq[r.line] := next_seq[r.line] + 1;
  undefine r.early;
end;

-- responses leave in arrival order per line. The line's numbers then move down by one, which keeps
-- them bounded while refused requests come back.
procedure answer(r: Request);
var l: Line;
begin
  l := r.line;
  assert r.seq = 0 "response out of arrival order";
  for e: Entry do
    if used[e] & pend[e].line = l then
      if !isundefined(pend[e].owner.seq) then
        if pend[e].owner.seq > 0 then pend[e].owner.seq := pend[e].owner.seq - 1; endif;
      endif;
      for s: Slot do
        if s < pend[e].count then pend[e].waiters[s].seq := pend[e].waiters[s].seq - 1; endif;
      endfor;
    endif;
  endfor;
  next_seq[l] := next_seq[l] - 1;
end;

-- home agent view
function in_flight(l: Line): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i: Index do
    if !isundefined(ha_log[i].progress) then
      if ha_log[i].line = l & ha_log[i].progress != TO_RESEND then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function retry_untaken(l: Line): boolean;
begin
  for i: Index do
    if !isundefined(ha_log[i].progress) then
      if ha_log[i].line = l & ha_log[i].progress = RETRY_QUEUED then return true; endif;
    endif;
  endfor;
  return false;
end;

-- a READ or WRITEBACK takes effect, and is answered other than RETRY, after every one sent earlier to its line
procedure apply(r: Request);
begin
  for i: Index do
    if i < r.index & !isundefined(ha_log[i].progress) then
      assert ha_log[i].line != r.line | ha_log[i].progress = APPLIED "request takes effect before one sent earlier to its line";
    endif;
  endfor;
  ha_log[r.index].progress := APPLIED;
end;

procedure respond(r: Request);
begin
  for i: Index do
    if i < r.index & !isundefined(ha_log[i].progress) then
      assert ha_log[i].line != r.line "request answered before one sent earlier to its line";
    endif;
  endfor;
  undefine ha_log[r.index];
  if in_flight(r.line) = 0 then held[r.line] := false; endif;
end;

procedure refuse(r: Request);
begin
  assert ha_log[r.index].progress = IN_FLIGHT "RETRY for a request that took effect";
  ha_log[r.index].progress := RETRY_QUEUED;
end;

procedure answer_probe(r: Request; with_data: boolean; data: Version);
begin
  if with_data then
    assert data = current[r.line] "probe answered with stale data";
    home[r.line] := data;
  else
    assert home[r.line] = current[r.line] "probe answered without data while the slice holds the newest copy";
  endif;
  answer(r);
end;

procedure miss_response(l: Line);
begin
  assert !fill_owed[l] "second miss response for one line";
  fill_owed[l] := true;
end;

procedure retire(e: Entry);
var keep: boolean;
begin
  -- the next owner keeps the frame unless its line left it
  keep := true;
  if !isundefined(pend[e].job) then keep := pend[e].job != VICTIM_READ; endif;
  if keep & !isundefined(pend[e].owner.op) then
    keep := pend[e].owner.op != INVALIDATE;
  endif;
  if pend[e].count > 0 then
    pend[e].owner := pend[e].waiters[0];
    for s: Slot do
      if s < SLOTS - 1 then
        pend[e].waiters[s] := pend[e].waiters[s + 1];
      endif;
    endfor;
    undefine pend[e].waiters[SLOTS - 1];
    pend[e].count := pend[e].count - 1;
    slots_used := slots_used - 1;
    if !keep then undefine pend[e].frame; endif;
    pend[e].job := REPLAY;
    undefine pend[e].command;
    undefine pend[e].expect;
    undefine pend[e].victim;
    pend[e].missed := false;
  else
    used[e] := false;
    undefine pend[e];
  endif;
end;

function waiting(): 0..ENTRIES*SLOTS;
var n: 0..ENTRIES*SLOTS;
begin
  n := 0;
  for e: Entry do
    if used[e] then n := n + pend[e].count; endif;
  endfor;
  return n;
end;

-- victim choice: an invalid frame first, never a reserved one
function victim_frame(self: Entry): 0..FRAMES;
begin
  for f: Frame do
    if !reserved(f, self) & tag_state[f] = INVALID then return f; endif;
  endfor;
  for f: Frame do
    if !reserved(f, self) then return f; endif;
  endfor;
  return FRAMES;
end;

function hit_frame(l: Line; self: Entry): 0..FRAMES;
begin
  for f: Frame do
    if tag_state[f] != INVALID & tag_line[f] = l & !reserved(f, self) then
      return f;
    endif;
  endfor;
  return FRAMES;
end;

-- tag lookup by the owner of entry e
procedure lookup(e: Entry);
var
  r: Request;
  f: 0..FRAMES;
  v: Entry;
begin
  r := pend[e].owner;
  f := hit_frame(r.line, e);

  switch r.op
  case READ:
    if f != FRAMES then
      apply(r);
      pend[e].job := HIT_READ;
      pend[e].frame := f;
      pend[e].command := DRAM_RD;
      pend[e].expect := current[r.line];
      return;
    endif;

  case WRITEBACK:
    if f != FRAMES then
      apply(r);
      current[r.line] := r.version;
      pend[e].job := WB_WRITE;
      pend[e].frame := f;
      pend[e].command := DRAM_WR;
      return;
    endif;

  case INVALIDATE, SHARE:
    if f = FRAMES then
      answer_probe(r, false, 0);
      retire(e);
    elsif tag_state[f] = DIRTY then
      pend[e].job := PROBE_READ;
      pend[e].frame := f;
      pend[e].command := DRAM_RD;
      pend[e].expect := current[r.line];
    else
      if r.op = INVALIDATE then tag_state[f] := INVALID; endif;
      answer_probe(r, false, 0);
      retire(e);
    endif;
    return;

  else
    error "unexpected request at lookup";
  endswitch;

  -- miss of a READ or WRITEBACK, answered RETRY without an eligible victim
  f := victim_frame(e);
  if f = FRAMES then
    answer(r);
    refuse(r);
    if LINE_REFUSAL then pend[e].refusing := true; endif;
    retire(e);
    return;
  endif;
  assert tag_state[f] != DIRTY | free_entries() > 0 "no entry for a dirty victim";

  apply(r);
  pend[e].frame := f;
  pend[e].missed := true;
  if r.op = WRITEBACK then current[r.line] := r.version; endif;
  if tag_state[f] = DIRTY then
    allocate(v, tag_line[f]);
    pend[v].job := VICTIM_READ;
    pend[v].frame := f;
    pend[v].command := DRAM_RD;
    pend[v].expect := current[tag_line[f]];
    pend[e].victim := v;
  endif;

  if r.op = READ then
    pend[e].job := MISS_WAIT;
    miss_response(r.line);
    respond(r);
  else
    -- the write waits for the victim read because the DRAM controller may reorder them
    pend[e].job := WB_WRITE;
    if isundefined(pend[e].victim) then
      pend[e].command := DRAM_WR;
    else
      pend[e].command := NO_CMD;
    endif;
  endif;
end;

-- arrival of a request or probe at the pipeline; false when a probe must wait in its queue
function arrive(var r: Request): boolean;
var
  e: 0..ENTRIES;
  n: Entry;
begin
  e := entry_of(r.line);

  if r.op = FILL then
    if e = ENTRIES | pend[e].job != MISS_WAIT then
      error "FILL without a miss waiting for it";
    endif;
    if r.version != current[r.line] then
      error "FILL carries stale data";
    endif;
    -- the write waits for the read of a DIRTY victim, because the DRAM controller may reorder them
    pend[e].job := FILL_WRITE;
    if isundefined(pend[e].victim) then
      pend[e].command := DRAM_WR;
    else
      pend[e].command := NO_CMD;
    endif;
    pend[e].owner.version := r.version;
    return true;
  endif;

  -- line refusal
  if LINE_REFUSAL & (r.op = READ | r.op = WRITEBACK) & (r.early | retry_untaken(r.line)) then
    cover "READ or WRITEBACK refused after a RETRY to its line, with entries free"
      e = ENTRIES & free_entries() >= 2;
    cover "READ or WRITEBACK refused after its line's RETRY was taken"
      !retry_untaken(r.line);
    refuse(r);
    return true;
  endif;

  if e != ENTRIES then
    if slots_used = SLOTS then
      if r.op = READ | r.op = WRITEBACK then refuse(r); return true; endif;
      return false;
    endif;
    accept(r);
    pend[e].waiters[pend[e].count] := r;
    pend[e].count := pend[e].count + 1;
    slots_used := slots_used + 1;
    return true;
  endif;

  if r.op = READ | r.op = WRITEBACK then
    if free_entries() < 2 then refuse(r); return true; endif;
  else
    if free_entries() < 1 then return false; endif;
  endif;

  accept(r);
  allocate(n, r.line);
  pend[n].owner := r;
  lookup(n);
  return true;
end;

-- DRAM controller, free to reorder commands
procedure complete(e: Entry);
var
  f: Frame;
  r: Request;
  l: Line;
begin
  f := pend[e].frame;
  r := pend[e].owner;
  l := pend[e].line;
  pend[e].command := NO_CMD;

  switch pend[e].job
  case HIT_READ:
    assert dram_line[f] = l & dram_version[f] = pend[e].expect "READ hit returned stale data";
    answer(r);
    respond(r);
    retire(e);

  case VICTIM_READ:
    assert dram_line[f] = l & dram_version[f] = pend[e].expect "dirty victim overwritten before its read";
    home[l] := dram_version[f];
    for m: Entry do
      if used[m] & !isundefined(pend[m].victim) & pend[m].victim = e then
        undefine pend[m].victim;
        if pend[m].job = WB_WRITE | pend[m].job = FILL_WRITE then pend[m].command := DRAM_WR; endif;
      endif;
    endfor;
    retire(e);

  case PROBE_READ:
    assert dram_line[f] = l "probe read another line";
    if r.op = INVALIDATE then tag_state[f] := INVALID; else tag_state[f] := CLEAN; endif;
    answer_probe(r, true, dram_version[f]);
    retire(e);

  case WB_WRITE:
    dram_line[f] := l;
    dram_version[f] := r.version;
    tag_line[f] := l;
    tag_state[f] := DIRTY;
    answer(r);
    respond(r);
    retire(e);

  case FILL_WRITE:
    dram_line[f] := l;
    dram_version[f] := r.version;
    tag_line[f] := l;
    tag_state[f] := CLEAN;
    answer(r);
    retire(e);

  else
    error "completion without a command";
  endswitch;
end;

startstate "reset"
begin
  for f: Frame do
    undefine tag_line[f];
    tag_state[f] := INVALID;
    undefine dram_line[f];
    undefine dram_version[f];
  endfor;
  for e: Entry do
    used[e] := false;
    undefine pend[e];
  endfor;
  slots_used := 0;
  undefine ha_queue;
  ha_count := 0;
  undefine ll_queue;
  ll_full := false;
  requests_sent := 0;
  probes_sent := 0;
  last_version := 0;
  undefine ha_log;
  for l: Line do
    fill_owed[l] := false;
    held[l] := false;
    current[l] := 0;
    home[l] := 0;
    next_seq[l] := 0;
  endfor;
end;

-- home agent
function to_resend(l: Line): 0..REQUESTS;
begin
  for i: Index do
    if !isundefined(ha_log[i].progress) then
      if ha_log[i].line = l & ha_log[i].progress = TO_RESEND then return i; endif;
    endif;
  endfor;
  return REQUESTS;
end;

procedure send(i: Index);
begin
  undefine ha_queue[ha_count];
  ha_queue[ha_count].op := ha_log[i].op;
  ha_queue[ha_count].line := ha_log[i].line;
  if ha_log[i].op = WRITEBACK then ha_queue[ha_count].version := ha_log[i].version; endif;
  ha_queue[ha_count].index := i;
  ha_queue[ha_count].early := false;
  ha_count := ha_count + 1;
  ha_log[i].progress := IN_FLIGHT;
end;

ruleset l: Line; op: Op do
  rule "home agent sends READ or WRITEBACK"
    (op = READ | op = WRITEBACK) & requests_sent < REQUESTS & ha_count < HA_DEPTH &
    !held[l] & to_resend(l) = REQUESTS
  ==>
  begin
    ha_log[requests_sent].op := op;
    ha_log[requests_sent].line := l;
    if op = WRITEBACK then
      last_version := last_version + 1;
      ha_log[requests_sent].version := last_version;
    endif;
    send(requests_sent);
    requests_sent := requests_sent + 1;
  end;
end;

-- refused requests go again in the order first sent, once every request to the line is answered
ruleset l: Line do
  rule "home agent sends a refused request again"
    !held[l] & to_resend(l) != REQUESTS & ha_count < HA_DEPTH
  ==>
  begin
    send(to_resend(l));
  end;
end;

ruleset i: Index do
  rule "home agent takes a RETRY"
    !isundefined(ha_log[i].progress) & ha_log[i].progress = RETRY_QUEUED
  ==>
  var l: Line;
  begin
    l := ha_log[i].line;
    ha_log[i].progress := TO_RESEND;
    held[l] := in_flight(l) > 0;
    if LINE_REFUSAL then
      for q: 0..HA_DEPTH-1 do
        if q < ha_count then
          if ha_queue[q].line = l & ha_queue[q].op != FILL then ha_queue[q].early := true; endif;
        endif;
      endfor;
    endif;
  end;
end;

ruleset l: Line do
  rule "home agent sends FILL"
    fill_owed[l] & ha_count < HA_DEPTH
  ==>
  begin
    fill_owed[l] := false;
    undefine ha_queue[ha_count];
    ha_queue[ha_count].op := FILL;
    ha_queue[ha_count].line := l;
    ha_queue[ha_count].version := home[l];
    ha_count := ha_count + 1;
  end;
end;

-- link layer
ruleset l: Line; op: Op do
  rule "link layer sends a probe"
    (op = INVALIDATE | op = SHARE) & probes_sent < PROBES & !ll_full
  ==>
  begin
    probes_sent := probes_sent + 1;
    undefine ll_queue;
    ll_queue.op := op;
    ll_queue.line := l;
    ll_full := true;
  end;
end;

-- slice
rule "home-agent request enters the pipeline"
  ha_count > 0
==>
var
  r: Request;
  accepted: boolean;
begin
  r := ha_queue[0];
  accepted := arrive(r);
  for i: 0..HA_DEPTH-1 do
    if i < HA_DEPTH - 1 then ha_queue[i] := ha_queue[i + 1]; endif;
  endfor;
  undefine ha_queue[HA_DEPTH - 1];
  ha_count := ha_count - 1;
end;

rule "probe enters the pipeline"
  ll_full
==>
var r: Request;
begin
  r := ll_queue;
  if arrive(r) then
    undefine ll_queue;
    ll_full := false;
  endif;
end;

ruleset e: Entry do
  -- a replayed READ or WRITEBACK needs a free entry for a possible dirty victim, and is refused
  -- behind a refused owner
  rule "owner replays"
    used[e] & pend[e].job = REPLAY
  ==>
  var r: Request;
  begin
    r := pend[e].owner;
    if (r.op = READ | r.op = WRITEBACK) & ((LINE_REFUSAL & pend[e].refusing) | free_entries() = 0) then
      cover "waiter refused behind a refused owner" pend[e].refusing;
      answer(r);
      refuse(r);
      if LINE_REFUSAL then pend[e].refusing := true; endif;
      retire(e);
    else
      lookup(e);
    endif;
  end;

  rule "DRAM controller completes a command"
    used[e] & !isundefined(pend[e].command) & pend[e].command != NO_CMD
  ==>
  begin
    complete(e);
  end;
end;

-- ownership
invariant "one pending entry per line"
  forall a: Entry do forall b: Entry do
    (a != b & used[a] & used[b]) -> pend[a].line != pend[b].line
  endforall endforall;

invariant "a frame reserved by at most one miss"
  forall a: Entry do forall b: Entry do
    (a != b & used[a] & used[b] & pend[a].missed & pend[b].missed)
      -> pend[a].frame != pend[b].frame
  endforall endforall;

invariant "deferred slot count matches the lists"
  slots_used = waiting();

-- deadlock
function drained(): boolean;
begin
  return ha_count = 0 & !ll_full & slots_used = 0 & (forall e: Entry do !used[e] endforall) &
         (forall i: Index do isundefined(ha_log[i].progress) endforall);
end;

rule "quiet"
  drained()
==>
begin
end;

liveness "every table drains"
  drained();

-- review cases reached
cover "SHARE waits behind a dirty victim read"
  exists e: Entry do used[e] & pend[e].job = VICTIM_READ & pend[e].count > 0 & pend[e].waiters[0].op = SHARE endexists;

cover "FILL finds its miss with a READ deferred behind it"
  exists e: Entry do used[e] & pend[e].job = FILL_WRITE & pend[e].count > 0 & pend[e].waiters[0].op = READ endexists;

cover "READ hits"
  exists e: Entry do used[e] & pend[e].job = HIT_READ endexists;
