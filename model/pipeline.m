-- three lines in one set of two ways, so lookups meet on the set, the line and the frames
const
  SETS: 1;
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  SLOTS: 2;
  HA_RSP_DEPTH: 2;
  LL_RSP_DEPTH: 1;
  PROBE_LIMIT: 1;
  REQUESTS: 4;
  PROBES: 1;
  SEQS: 4;
  LINE_REFUSAL: true;
  OWED_RESPONSES: true;
  HOME_HOLDS: true;
  FILL_COUNTS: true;
  ENABLE_CHANGES: 0;
  DISABLED_RETRY: true;
  FILL_OPENS_PORT: true;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Frame: 0..SETS*WAYS-1;
  Line: scalarset(LINES);
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Stage: 1..4;
  Version: 0..REQUESTS;
  Seq: 0..SEQS;
  Index: 0..REQUESTS-1;
  Probe: 0..PROBES-1;
  Count: 0..HA_RSP_DEPTH;
  Op: enum {READ, WRITEBACK, FILL, INVALIDATE, SHARE};
  Port: enum {HOME, LINK};
  TagState: enum {INVALID, CLEAN, DIRTY};
  Progress: enum {IN_FLIGHT, APPLIED, RETRY_QUEUED, TO_RESEND, ANSWERED, MISSED};
  ProbeProgress: enum {PROBE_OPEN, PROBE_ANSWERED};

  -- HANDOVER waits for the replay read, QUEUED waits in the replay queue, LOOKUP is in P1 to P4,
  -- OWING has no owner and no waiter and keeps a response that its port had no room for
  Job: enum {LOOKUP, HIT_READ, MISS_WAIT, FILL_WRITE, FILL_VICTIM, WB_WRITE, WB_VICTIM,
             VICTIM_READ, PROBE_READ, HANDOVER, QUEUED, OWING};

  -- seq orders a request among the arrivals at its line on its port, index among the home agent's
  -- first sendings or the link layer's probes
  Request: record
    op: Op;
    line: Line;
    version: Version;
    seq: Seq;
    index: Index;
    early: boolean;
    disabled: boolean;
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
    command: boolean;
    done: boolean;
    expect: Version;
    victim: Entry;
    refusing: boolean;
    head: Slot;
    tail: Slot;
    count: 0..SLOTS;
    owed: array[Port] of Request;
    owed_status: Progress;
  end;

  -- a refused lookup goes on to P4, where its RETRY is queued. A new request refused at P0 has no entry.
  Lookup: record
    line: Line;
    entry: Entry;
    replay: boolean;
    refused: boolean;
    request: Request;
    hit: boolean;
    way: Way;
    found: boolean;
    dirty: boolean;
    victim_line: Line;
  end;

var
  -- Line is a scalarset, so states that differ only in the naming of lines are explored once. The
  -- set of each line is state too, which keeps the reduction sound when there are two sets.
  line_set: array[Line] of Set;
  tag_line: array[Frame] of Line;
  tag_state: array[Frame] of TagState;
  plru: array[Set] of Way;
  dram_line: array[Frame] of Line;
  dram_version: array[Frame] of Version;

  used: array[Entry] of boolean;
  pend: array[Entry] of Pending;

  -- deferred queue: payloads in SRAM, links and free list in flops
  payload: array[Slot] of Request;
  link: array[Slot] of Slot;
  free_head: Slot;
  free_count: 0..SLOTS;

  stage_valid: array[Stage] of boolean;
  stage: array[Stage] of Lookup;

  twq_valid: boolean;
  twq_frame: Frame;
  twq_line: Line;
  twq_state: TagState;

  ha_valid: boolean;
  ha_req: Request;
  ha_held: boolean;
  ll_valid: boolean;
  ll_req: Request;
  replay_valid: boolean;
  replay_entry: Entry;
  replay_held: boolean;

  requests_sent: 0..REQUESTS;
  probes_sent: 0..PROBES;
  last_version: Version;
  fill_owed: array[Line] of boolean;

  -- home agent: every READ and WRITEBACK until its answer, and the lines it holds back
  ha_log: array[Index] of Sent;
  held: array[Line] of boolean;

  current: array[Line] of Version;
  home: array[Line] of Version;
  next_seq: array[Port] of array[Line] of Seq;

  -- response queues, taken in any order. A FILL_DONE is known by its count alone.
  queued: array[Port] of Count;
  fill_done_queued: Count;
  probe_progress: array[Probe] of ProbeProgress;
  probe_line: array[Probe] of Line;

  -- a FILL sent with more requests unanswered than the credit rule allows for
  late_fill: array[Line] of boolean;

  -- a home agent that takes no response until a given probe is answered
  ha_hold: boolean;
  hold_probe: Probe;

  -- the core's copy of CTRL.enable, and how often software has changed it
  enabled: boolean;
  enable_changes: 0..ENABLE_CHANGES;

function port_of(op: Op): Port;
begin
  if op = INVALIDATE | op = SHARE then return LINK; endif;
  return HOME;
end;

function taken_disabled(r: Request): boolean;
begin
  if isundefined(r.disabled) then return false; endif;
  return r.disabled;
end;

function set_of(l: Line): Set;
begin
  return line_set[l];
end;

function frame_of(s: Set; w: Way): Frame;
begin
  return s * WAYS + w;
end;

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

function reserved(f: Frame; self: Entry): boolean;
begin
  for e: Entry do
    if e != self & used[e] & !isundefined(pend[e].frame) & pend[e].frame = f then
      return true;
    endif;
  endfor;
  return false;
end;

-- set hazard against P1 to P4 and the tag write queue
function set_busy(s: Set): boolean;
begin
  for i: Stage do
    if stage_valid[i] then
      if set_of(stage[i].line) = s then return true; endif;
    endif;
  endfor;
  if twq_valid then
    if twq_frame / WAYS = s then return true; endif;
  endif;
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
      pend[i].command := false;
      pend[i].done := false;
      pend[i].refusing := false;
      e := i;
      return;
    endif;
  endfor;
  error "allocation with a full pending table";
end;

procedure accept(var r: Request);
var p: Port;
begin
  p := port_of(r.op);
  r.seq := next_seq[p][r.line];
  next_seq[p][r.line] := next_seq[p][r.line] + 1;
  undefine r.early;
end;

procedure step_down(var r: Request; l: Line; p: Port);
begin
  if !isundefined(r.seq) then
    if r.line = l & port_of(r.op) = p & r.seq > 0 then r.seq := r.seq - 1; endif;
  endif;
end;

-- responses of one port leave in arrival order per line. The numbers of the line and port then move
-- down by one, which keeps them bounded while refused requests come back.
procedure answer(r: Request);
var
  l: Line;
  p: Port;
begin
  l := r.line;
  p := port_of(r.op);
  assert r.seq = 0 "response out of arrival order on its port";
  for e: Entry do
    if used[e] & pend[e].line = l then
      step_down(pend[e].owner, l, p);
      for q: Port do step_down(pend[e].owed[q], l, p); endfor;
    endif;
  endfor;
  for s: Slot do step_down(payload[s], l, p); endfor;
  next_seq[p][l] := next_seq[p][l] - 1;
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

function miss_untaken(l: Line): boolean;
begin
  for i: Index do
    if !isundefined(ha_log[i].progress) then
      if ha_log[i].line = l & ha_log[i].progress = MISSED then return true; endif;
    endif;
  endfor;
  return false;
end;

function answered(p: Progress): boolean;
begin
  return p = ANSWERED | p = MISSED;
end;

-- a READ or WRITEBACK takes effect, and is answered other than RETRY, after every one sent earlier to its line
procedure apply(r: Request);
begin
  for i: Index do
    if i < r.index & !isundefined(ha_log[i].progress) then
      assert ha_log[i].line != r.line | ha_log[i].progress = APPLIED | answered(ha_log[i].progress)
        "request takes effect before one sent earlier to its line";
    endif;
  endfor;
  ha_log[r.index].progress := APPLIED;
end;

procedure respond(r: Request; p: Progress);
begin
  for i: Index do
    if i < r.index & !isundefined(ha_log[i].progress) then
      assert ha_log[i].line != r.line | answered(ha_log[i].progress) "request answered before one sent earlier to its line";
    endif;
  endfor;
  ha_log[r.index].progress := p;
end;

-- response queues and their credit: room less a slot for every new READ, WRITEBACK or probe in P1
-- to P4. A FILL answers only after its completion, and a replay's answer can be owed.
function depth(p: Port): Count;
begin
  if p = HOME then return HA_RSP_DEPTH; endif;
  return LL_RSP_DEPTH;
end;

function claims(p: Port): 0..5;
var
  n: 0..5;
  op: Op;
begin
  n := 0;
  for i: Stage do
    if stage_valid[i] then
      if !stage[i].replay then
        if stage[i].refused then
          if p = HOME then n := n + 1; endif;
        else
          op := pend[stage[i].entry].owner.op;
          if port_of(op) = p & op != FILL then n := n + 1; endif;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function credit(p: Port): Count;
var n: -5..HA_RSP_DEPTH;
begin
  n := depth(p) - queued[p] - claims(p);
  assert n >= 0 "more responses claimed than the queue holds";
  return n;
end;

procedure push(p: Port);
begin
  assert queued[p] < depth(p) "response queue overflow";
  queued[p] := queued[p] + 1;
end;

-- the home agent and the link layer take a response
procedure take_home(i: Index);
var l: Line;
begin
  l := ha_log[i].line;
  queued[HOME] := queued[HOME] - 1;
  if ha_log[i].progress = MISSED then fill_owed[l] := true; endif;
  undefine ha_log[i];
  if in_flight(l) = 0 then held[l] := false; endif;
end;

procedure take_link(p: Probe);
begin
  queued[LINK] := queued[LINK] - 1;
  undefine probe_progress[p];
  undefine probe_line[p];
  if ha_hold & hold_probe = p then
    ha_hold := false;
    undefine hold_probe;
  endif;
end;

procedure refuse(r: Request);
begin
  assert ha_log[r.index].progress = IN_FLIGHT "RETRY for a request that took effect";
  ha_log[r.index].progress := RETRY_QUEUED;
  push(HOME);
end;

-- a response enters its queue. A port that is not held takes it at once, except a RETRY.
procedure send_response(r: Request);
begin
  answer(r);
  if port_of(r.op) = LINK then
    probe_progress[r.index] := PROBE_ANSWERED;
    push(LINK);
    take_link(r.index);
  elsif r.op = FILL then
    push(HOME);
    if ha_hold then
      fill_done_queued := fill_done_queued + 1;
    else
      queued[HOME] := queued[HOME] - 1;
    endif;
  else
    respond(r, ANSWERED);
    push(HOME);
    if !ha_hold then take_home(r.index); endif;
  endif;
end;

procedure check_probe(r: Request; with_data: boolean; data: Version);
begin
  if with_data then
    assert data = current[r.line] "probe answered with stale data";
    home[r.line] := data;
  else
    assert home[r.line] = current[r.line] "probe answered without data while the slice holds the newest copy";
  endif;
end;

procedure miss_response(r: Request);
begin
  assert !fill_owed[r.line] & !miss_untaken(r.line) "second miss response for one line";
  respond(r, MISSED);
  push(HOME);
  if !ha_hold then take_home(r.index); endif;
end;

procedure push_tag_write(f: Frame; l: Line; t: TagState);
begin
  assert !twq_valid "tag write queue overflow";
  twq_valid := true;
  twq_frame := f;
  twq_line := l;
  twq_state := t;
end;

procedure send_command(e: Entry);
begin
  pend[e].command := true;
  pend[e].done := false;
end;

function owes(e: Entry; p: Port): boolean;
begin
  return !isundefined(pend[e].owed[p].op);
end;

-- entry retire: hand it to the head waiter, keep it for an owed response, or free it
procedure retire(e: Entry);
var keep: boolean;
begin
  -- the next owner keeps the frame unless its line left it
  keep := true;
  if !isundefined(pend[e].job) then keep := pend[e].job != VICTIM_READ; endif;
  if keep & !isundefined(pend[e].owner.op) then
    keep := pend[e].owner.op != INVALIDATE;
  endif;
  if pend[e].count > 0 | owes(e, HOME) | owes(e, LINK) then
    if !keep then undefine pend[e].frame; endif;
    if pend[e].count > 0 then pend[e].job := HANDOVER; else pend[e].job := OWING; endif;
    undefine pend[e].owner;
    undefine pend[e].expect;
    undefine pend[e].victim;
    pend[e].command := false;
    pend[e].done := false;
  else
    used[e] := false;
    undefine pend[e];
  endif;
end;

procedure emit(r: Request; status: Progress);
begin
  switch status
  case MISSED:
    miss_response(r);
  case RETRY_QUEUED:
    answer(r);
    refuse(r);
  else
    send_response(r);
  endswitch;
end;

-- a new lookup's answer has its slot. A completion's or replay's answer is kept in the entry when its
-- port has no credit.
procedure reply(e: Entry; r: Request; status: Progress; claimed: boolean);
var p: Port;
begin
  p := port_of(r.op);
  if claimed | credit(p) > 0 then
    emit(r, status);
  else
    assert OWED_RESPONSES "response without room in its queue";
    pend[e].owed[p] := r;
    if p = HOME then pend[e].owed_status := status; endif;
  endif;
end;

-- tag lookup result, read in P1
procedure read_tags(var x: Lookup);
var
  e: Entry;
  s: Set;
  f: Frame;
begin
  e := x.entry;
  s := set_of(pend[e].line);
  x.hit := false;
  x.found := false;
  undefine x.way;
  for w: Way do
    f := frame_of(s, w);
    if tag_state[f] != INVALID & tag_line[f] = pend[e].line & !reserved(f, e) then
      x.hit := true;
      x.way := w;
    endif;
  endfor;
  if x.hit then return; endif;

  for w: Way do
    f := frame_of(s, w);
    if !x.found & !reserved(f, e) & tag_state[f] = INVALID then
      x.found := true;
      x.way := w;
    endif;
  endfor;
  if !x.found then
    f := frame_of(s, plru[s]);
    if !reserved(f, e) then
      x.found := true;
      x.way := plru[s];
    endif;
  endif;
  if !x.found then
    for w: Way do
      f := frame_of(s, w);
      if !x.found & !reserved(f, e) then
        x.found := true;
        x.way := w;
      endif;
    endfor;
  endif;

  x.dirty := false;
  if x.found then
    f := frame_of(s, x.way);
    if tag_state[f] = DIRTY then
      x.dirty := true;
      x.victim_line := tag_line[f];
    endif;
  endif;
end;

-- P3: a read hit's DRAM command goes out here
procedure decide(x: Lookup);
var e: Entry;
begin
  if x.refused then return; endif;
  e := x.entry;
  if pend[e].owner.op = READ & x.hit then
    apply(pend[e].owner);
    pend[e].job := HIT_READ;
    pend[e].frame := frame_of(set_of(pend[e].line), x.way);
    pend[e].expect := current[pend[e].line];
    send_command(e);
  endif;
end;

-- P4: the rest of the lookup's work
procedure finish(x: Lookup);
var
  e: Entry;
  v: Entry;
  r: Request;
  f: Frame;
  s: Set;
begin
  -- RETRY queued. An owner refused after its lookup began marks its entry.
  if x.refused then
    if isundefined(x.entry) then
      refuse(x.request);
    else
      e := x.entry;
      r := pend[e].owner;
      reply(e, r, RETRY_QUEUED, false);
      if LINE_REFUSAL then pend[e].refusing := true; endif;
      retire(e);
    endif;
    return;
  endif;

  e := x.entry;
  r := pend[e].owner;
  s := set_of(r.line);

  switch r.op
  case READ:
    if x.hit then
      plru[s] := (x.way + 1) % WAYS;
      return;
    endif;

  case WRITEBACK:
    if x.hit then
      apply(r);
      f := frame_of(s, x.way);
      current[r.line] := r.version;
      pend[e].job := WB_WRITE;
      pend[e].frame := f;
      plru[s] := (x.way + 1) % WAYS;
      send_command(e);
      return;
    endif;

  -- a FILL's write waits for the read of a DIRTY victim, because the DRAM controller may reorder them
  case FILL:
    if isundefined(pend[e].victim) then
      pend[e].job := FILL_WRITE;
      send_command(e);
    else
      pend[e].job := FILL_VICTIM;
    endif;
    return;

  case INVALIDATE, SHARE:
    if !x.hit then
      check_probe(r, false, 0);
      reply(e, r, ANSWERED, !x.replay);
      retire(e);
      return;
    endif;
    f := frame_of(s, x.way);
    if tag_state[f] = DIRTY then
      pend[e].job := PROBE_READ;
      pend[e].frame := f;
      pend[e].expect := current[r.line];
      send_command(e);
    else
      if r.op = INVALIDATE then push_tag_write(f, r.line, INVALID); endif;
      check_probe(r, false, 0);
      reply(e, r, ANSWERED, !x.replay);
      retire(e);
    endif;
    return;
  endswitch;

  -- miss of a READ or WRITEBACK, answered RETRY without an eligible victim
  if !x.found then
    reply(e, r, RETRY_QUEUED, !x.replay);
    if LINE_REFUSAL then pend[e].refusing := true; endif;
    retire(e);
    return;
  endif;
  assert !x.dirty | free_entries() > 0 "no entry for a dirty victim";

  apply(r);
  f := frame_of(s, x.way);
  pend[e].frame := f;
  plru[s] := (x.way + 1) % WAYS;
  if x.dirty then
    allocate(v, x.victim_line);
    pend[v].job := VICTIM_READ;
    pend[v].frame := f;
    pend[v].expect := current[x.victim_line];
    send_command(v);
    pend[e].victim := v;
  endif;

  if r.op = READ then
    pend[e].job := MISS_WAIT;
    reply(e, r, MISSED, !x.replay);
  else
    current[r.line] := r.version;
    if x.dirty then
      pend[e].job := WB_VICTIM;
    else
      pend[e].job := WB_WRITE;
      send_command(e);
    endif;
  endif;
end;

-- DRAM completion, one per cycle
procedure complete(e: Entry);
var
  f: Frame;
  r: Request;
  l: Line;
begin
  f := pend[e].frame;
  r := pend[e].owner;
  l := pend[e].line;
  pend[e].command := false;
  pend[e].done := false;

  switch pend[e].job
  case HIT_READ:
    assert dram_line[f] = l & dram_version[f] = pend[e].expect "READ hit returned stale data";
    reply(e, r, ANSWERED, false);
    retire(e);

  case VICTIM_READ:
    assert dram_line[f] = l & dram_version[f] = pend[e].expect "dirty victim overwritten before its read";
    home[l] := dram_version[f];
    for m: Entry do
      if used[m] & !isundefined(pend[m].victim) & pend[m].victim = e then
        undefine pend[m].victim;
        if pend[m].job = FILL_VICTIM then
          pend[m].job := FILL_WRITE;
          send_command(m);
        endif;
        if pend[m].job = WB_VICTIM then
          pend[m].job := WB_WRITE;
          send_command(m);
        endif;
      endif;
    endfor;
    retire(e);

  case PROBE_READ:
    if r.op = INVALIDATE then
      push_tag_write(f, l, INVALID);
    else
      push_tag_write(f, l, CLEAN);
    endif;
    check_probe(r, true, dram_version[f]);
    reply(e, r, ANSWERED, false);
    retire(e);

  case WB_WRITE:
    push_tag_write(f, l, DIRTY);
    reply(e, r, ANSWERED, false);
    retire(e);

  case FILL_WRITE:
    push_tag_write(f, l, CLEAN);
    reply(e, r, ANSWERED, false);
    retire(e);

  else
    error "completion for an entry without a command";
  endswitch;
end;

-- entries that READs and WRITEBACKs in P1 to P4 may still take for a dirty victim
function victim_claims(): 0..4;
var n: 0..4;
begin
  n := 0;
  for i: Stage do
    if stage_valid[i] then
      if !stage[i].refused then
        if pend[stage[i].entry].owner.op = READ | pend[stage[i].entry].owner.op = WRITEBACK then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function spare_entries(): 0..ENTRIES;
begin
  if free_entries() < victim_claims() then return 0; endif;
  return free_entries() - victim_claims();
end;

procedure refuse_at_p0(r: Request; var x: Lookup);
begin
  x.line := r.line;
  x.replay := false;
  x.refused := true;
  x.request := r;
end;

-- P0 for a new request; returns false when it stays in its queue
function enter(var r: Request; var x: Lookup; var port: boolean): boolean;
var
  e: 0..ENTRIES;
  n: Entry;
  s: Slot;
begin
  e := entry_of(r.line);

  if r.op = FILL then
    if e = ENTRIES then error "FILL without a pending miss"; endif;
    if pend[e].job != MISS_WAIT then error "FILL for an entry not waiting for it"; endif;
    if r.version != current[r.line] then error "FILL carries stale data"; endif;
    pend[e].owner.op := FILL;
    pend[e].owner.version := r.version;
    pend[e].job := LOOKUP;
    undefine late_fill[r.line];
    x.line := r.line;
    x.entry := e;
    x.replay := false;
    x.refused := false;
    return true;
  endif;

  -- line refusal
  if LINE_REFUSAL & (r.op = READ | r.op = WRITEBACK) & (r.early | retry_untaken(r.line)) then
    cover "READ or WRITEBACK refused after a RETRY to its line, with entries free"
      e = ENTRIES & spare_entries() >= 2;
    cover "READ or WRITEBACK refused after its line's RETRY was taken"
      !retry_untaken(r.line);
    refuse_at_p0(r, x);
    return true;
  endif;

  -- taken while disabled
  if DISABLED_RETRY & (r.op = READ | r.op = WRITEBACK) & r.disabled then
    refuse_at_p0(r, x);
    return true;
  endif;

  -- line hazard: defer behind the entry, the write has the SRAM port. A READ or WRITEBACK leaves a
  -- slot for each probe that may be in the slice.
  if e != ENTRIES then
    if (r.op = READ | r.op = WRITEBACK) & free_count <= PROBE_LIMIT then refuse_at_p0(r, x); return true; endif;
    if free_count = 0 then return false; endif;
    accept(r);
    s := free_head;
    free_count := free_count - 1;
    if free_count > 0 then free_head := link[s]; else undefine free_head; endif;
    payload[s] := r;
    undefine link[s];
    if pend[e].count = 0 then
      pend[e].head := s;
    else
      link[pend[e].tail] := s;
    endif;
    pend[e].tail := s;
    pend[e].count := pend[e].count + 1;
    if pend[e].job = OWING then pend[e].job := HANDOVER; endif;
    port := true;
    return true;
  endif;

  -- a probe also leaves an entry for each victim that P1 to P4 may still take
  if r.op = READ | r.op = WRITEBACK then
    if spare_entries() < 2 then refuse_at_p0(r, x); return true; endif;
  elsif spare_entries() < 1 then
    return false;
  endif;

  accept(r);
  allocate(n, r.line);
  pend[n].owner := r;
  pend[n].job := LOOKUP;
  x.line := r.line;
  x.entry := n;
  x.replay := false;
  x.refused := false;
  return true;
end;

function ready_to_replay(h: Entry): boolean;
begin
  return !owes(h, port_of(payload[pend[h].head].op));
end;

-- probes between their lookup and the queuing of their answer
function probes_inside(): 0..PROBES;
var n: 0..PROBES;
begin
  n := 0;
  for p: Probe do
    if !isundefined(probe_progress[p]) then
      if probe_progress[p] = PROBE_OPEN & !(ll_valid & ll_req.index = p) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_lookup(var x: Lookup);
begin
  undefine x;
end;

-- the enable starts at either value when software can change it, and set when it cannot
ruleset start_enabled: boolean do
startstate "reset"
var n: 0..LINES;
begin
  n := 0;
  for l: Line do
    line_set[l] := n % SETS;
    n := n + 1;
  endfor;
  for f: Frame do
    undefine tag_line[f];
    tag_state[f] := INVALID;
    undefine dram_line[f];
    undefine dram_version[f];
  endfor;
  for s: Set do plru[s] := 0; endfor;
  for e: Entry do
    used[e] := false;
    undefine pend[e];
  endfor;
  undefine payload;
  for s: Slot do
    if s < SLOTS - 1 then link[s] := s + 1; else undefine link[s]; endif;
  endfor;
  free_head := 0;
  free_count := SLOTS;
  for i: Stage do
    stage_valid[i] := false;
    undefine stage[i];
  endfor;
  twq_valid := false;
  undefine twq_frame;
  undefine twq_line;
  undefine twq_state;
  ha_valid := false;
  undefine ha_req;
  ha_held := false;
  ll_valid := false;
  undefine ll_req;
  replay_valid := false;
  undefine replay_entry;
  replay_held := false;
  requests_sent := 0;
  probes_sent := 0;
  last_version := 0;
  undefine ha_log;
  for l: Line do
    fill_owed[l] := false;
    held[l] := false;
    current[l] := 0;
    home[l] := 0;
    for p: Port do next_seq[p][l] := 0; endfor;
  endfor;
  for p: Port do queued[p] := 0; endfor;
  fill_done_queued := 0;
  undefine probe_progress;
  undefine probe_line;
  undefine late_fill;
  ha_hold := false;
  undefine hold_probe;
  enabled := start_enabled | ENABLE_CHANGES = 0;
  enable_changes := 0;
end;
end;

-- home agent and link layer, between clock edges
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
  ha_valid := true;
  undefine ha_req;
  ha_req.op := ha_log[i].op;
  ha_req.line := ha_log[i].line;
  if ha_log[i].op = WRITEBACK then ha_req.version := ha_log[i].version; endif;
  ha_req.index := i;
  ha_req.early := false;
  ha_req.disabled := !enabled;
  ha_log[i].progress := IN_FLIGHT;
end;

-- requests that the home agent has sent and whose response it has not taken
function reads_unanswered(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for i: Index do
    if !isundefined(ha_log[i].progress) then
      if ha_log[i].progress != TO_RESEND then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function fills_unanswered(): 0..LINES+HA_RSP_DEPTH+1;
var n: 0..LINES+HA_RSP_DEPTH+1;
begin
  n := fill_done_queued;
  if ha_valid then
    if ha_req.op = FILL then n := n + 1; endif;
  endif;
  for e: Entry do
    if used[e] then
      if !isundefined(pend[e].owner.op) then
        if pend[e].owner.op = FILL then n := n + 1; endif;
      endif;
      if owes(e, HOME) then
        if pend[e].owed[HOME].op = FILL then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

-- With exact credit a READ ahead of the FILL finds a slot while at most HA_RSP_DEPTH requests,
-- itself included, are unanswered. This is the model's form of the interface's seven of eight.
function fill_late(): boolean;
begin
  return reads_unanswered() > 0 & reads_unanswered() + fills_unanswered() > HA_RSP_DEPTH;
end;

function fill_queued(l: Line): boolean;
begin
  if ha_valid then
    return ha_req.op = FILL & ha_req.line = l;
  endif;
  return false;
end;

-- with FILL_COUNTS a FILL to the line counts as unanswered until its FILL_DONE is queued
function line_unanswered(l: Line): 0..REQUESTS+1;
var e: 0..ENTRIES;
begin
  e := entry_of(l);
  if FILL_COUNTS & e != ENTRIES then
    if !isundefined(pend[e].owner.op) then
      if pend[e].owner.op = FILL then return in_flight(l) + 1; endif;
    endif;
    if owes(e, HOME) then
      if pend[e].owed[HOME].op = FILL then return in_flight(l) + 1; endif;
    endif;
  endif;
  if FILL_COUNTS & fill_queued(l) then return in_flight(l) + 1; endif;
  return in_flight(l);
end;

-- the probe is offered or deferred behind an entry that waits for its FILL
function waits_for_fill(p: Probe): boolean;
var e: 0..ENTRIES;
begin
  e := entry_of(probe_line[p]);
  if e = ENTRIES then return false; endif;
  if pend[e].job != MISS_WAIT then return false; endif;
  if owes(e, LINK) then return pend[e].owed[LINK].index != p; endif;
  return true;
end;

-- the interface's conditions on a home agent that holds its responses until probe p is answered
function hold_kept(p: Probe): boolean;
var l: Line;
begin
  l := probe_line[p];
  if line_unanswered(l) > 1 then return false; endif;
  if !waits_for_fill(p) then return true; endif;
  if fill_owed[l] then return !fill_late(); endif;
  if fill_queued(l) then return !late_fill[l]; endif;
  return false;
end;

-- while holding, the FILL that the probe waits for goes first, and the probe's line gets a READ or
-- WRITEBACK only when it has none unanswered
function ha_may_send(l: Line; fill: boolean): boolean;
var h: Line;
begin
  if !ha_hold then return true; endif;
  h := probe_line[hold_probe];
  if waits_for_fill(hold_probe) & fill_owed[h] then return fill & l = h; endif;
  return fill | l != h | line_unanswered(l) = 0;
end;

-- ha_req_ready while the slice is disabled, open only for the FILLs that entries wait for
function port_open(): boolean;
begin
  if enabled then return true; endif;
  return FILL_OPENS_PORT & exists e: Entry do used[e] & pend[e].job = MISS_WAIT endexists;
end;

ruleset l: Line; op: Op do
  rule "home agent offers READ or WRITEBACK"
    (op = READ | op = WRITEBACK) & requests_sent < REQUESTS & !ha_valid & !ha_held & port_open() &
    !held[l] & to_resend(l) = REQUESTS & ha_may_send(l, false)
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

  rule "link layer offers a probe"
    (op = INVALIDATE | op = SHARE) & probes_sent < PROBES & !ll_valid
  ==>
  begin
    ll_valid := true;
    undefine ll_req;
    ll_req.op := op;
    ll_req.line := l;
    ll_req.index := probes_sent;
    probe_progress[probes_sent] := PROBE_OPEN;
    probe_line[probes_sent] := l;
    probes_sent := probes_sent + 1;
  end;
end;

-- refused requests go again in the order first sent, once every request to the line is answered
ruleset l: Line do
  rule "home agent offers a refused request again"
    !held[l] & to_resend(l) != REQUESTS & !ha_valid & !ha_held & port_open() & ha_may_send(l, false)
  ==>
  begin
    send(to_resend(l));
  end;

  rule "home agent offers FILL"
    fill_owed[l] & !ha_valid & !ha_held & port_open() & ha_may_send(l, true)
  ==>
  begin
    late_fill[l] := fill_late();
    fill_owed[l] := false;
    ha_valid := true;
    undefine ha_req;
    ha_req.op := FILL;
    ha_req.line := l;
    ha_req.version := home[l];
  end;
end;

ruleset i: Index do
  rule "home agent takes a RETRY"
    !ha_hold & !isundefined(ha_log[i].progress) & ha_log[i].progress = RETRY_QUEUED
  ==>
  var l: Line;
  begin
    l := ha_log[i].line;
    queued[HOME] := queued[HOME] - 1;
    ha_log[i].progress := TO_RESEND;
    held[l] := in_flight(l) > 0;
    if LINE_REFUSAL & ha_valid then
      if ha_req.line = l & ha_req.op != FILL then ha_req.early := true; endif;
    endif;
  end;

  rule "home agent takes a response"
    !ha_hold & !isundefined(ha_log[i].progress) & answered(ha_log[i].progress)
  ==>
  begin
    take_home(i);
  end;
end;

rule "home agent takes a FILL_DONE"
  !ha_hold & fill_done_queued > 0
==>
begin
  queued[HOME] := queued[HOME] - 1;
  fill_done_queued := fill_done_queued - 1;
end;

ruleset p: Probe do
  rule "home agent holds its response ready until a probe is answered"
    HOME_HOLDS & !ha_hold & !isundefined(probe_progress[p]) & probe_progress[p] = PROBE_OPEN &
    hold_kept(p)
  ==>
  begin
    ha_hold := true;
    hold_probe := p;
  end;
end;

-- a hold ends once a lookup or a late FILL breaks its conditions, which leave the slice free to
-- stall it from then on
rule "home agent ends a hold that no longer meets its conditions"
  ha_hold & !hold_kept(hold_probe)
==>
begin
  ha_hold := false;
  undefine hold_probe;
end;

-- software
rule "software sets the enable"
  !enabled & enable_changes < ENABLE_CHANGES
==>
begin
  enabled := true;
  enable_changes := enable_changes + 1;
end;

rule "software clears the enable"
  enabled & enable_changes < ENABLE_CHANGES
==>
begin
  enabled := false;
  enable_changes := enable_changes + 1;
end;

-- DRAM controller executes any outstanding command, in any order
ruleset e: Entry do
  rule "DRAM controller executes a command"
    used[e] & pend[e].command & !pend[e].done
  ==>
  var f: Frame;
  begin
    f := pend[e].frame;
    if pend[e].job = FILL_WRITE | pend[e].job = WB_WRITE then
      dram_line[f] := pend[e].line;
      dram_version[f] := pend[e].owner.version;
    endif;
    pend[e].done := true;
  end;
end;

rule "clock"
  true
==>
var
  x: Lookup;
  granted: boolean;
  port: boolean;
  moved: boolean;
  r: Request;
  e: Entry;
  s: Slot;
  ha_ok: boolean;
  ll_ok: boolean;
  rp_ok: boolean;
  status: Progress;
begin
  port := false;
  granted := false;
  clear_lookup(x);

  -- P4 and P3 use state from before this edge. P4's response now counts in its queue.
  if stage_valid[4] then
    finish(stage[4]);
    stage_valid[4] := false;
  endif;
  if stage_valid[3] then decide(stage[3]); endif;

  -- one completion per cycle, lowest entry first. Without owed responses a completion also waits
  -- for credit on both ports, since its port is known only after the table is read.
  moved := false;
  for c: Entry do
    if !moved & used[c] & pend[c].command & pend[c].done then
      if (pend[c].job = HIT_READ | pend[c].job = VICTIM_READ | !twq_valid) &
         (OWED_RESPONSES | (credit(HOME) > 0 & credit(LINK) > 0)) then
        complete(c);
        moved := true;
      endif;
    endif;
  endfor;

  -- in a cycle without a completion, one owed response is queued, lowest entry first
  for c: Entry do
    for q: Port do
      if !moved & used[c] then
        if owes(c, q) & credit(q) > 0 then
          r := pend[c].owed[q];
          status := ANSWERED;
          if q = HOME then status := pend[c].owed_status; endif;
          undefine pend[c].owed[q];
          if q = HOME then undefine pend[c].owed_status; endif;
          emit(r, status);
          if pend[c].job = OWING & !owes(c, HOME) & !owes(c, LINK) then
            used[c] := false;
            undefine pend[c];
          endif;
          moved := true;
        endif;
      endif;
    endfor;
  endfor;

  stage[4] := stage[3];
  stage_valid[4] := stage_valid[3];
  stage[3] := stage[2];
  stage_valid[3] := stage_valid[2];
  stage[2] := stage[1];
  stage_valid[2] := stage_valid[1];
  stage_valid[1] := false;
  undefine stage[1];
  if !stage_valid[4] then undefine stage[4]; endif;
  if !stage_valid[3] then undefine stage[3]; endif;
  if !stage_valid[2] then undefine stage[2]; endif;

  -- P0 arbitration: the home agent first, then the tag write queue, replays and probes. A request
  -- on a busy set is not a candidate, and with a one-entry tag write queue the room rule admits a
  -- lookup only while that queue is empty. The home agent's ready falls after an eligible replay or
  -- probe lost.
  ha_ok := ha_valid & !twq_valid;
  if ha_ok then
    ha_ok := !set_busy(set_of(ha_req.line)) & (credit(HOME) > 0 | ha_req.op = FILL);
  endif;
  ll_ok := ll_valid & !twq_valid;
  if ll_ok then
    ll_ok := !set_busy(set_of(ll_req.line)) & credit(LINK) > 0 & probes_inside() < PROBE_LIMIT;
  endif;
  if ll_ok then
    if entry_of(ll_req.line) = ENTRIES then ll_ok := spare_entries() >= 1; else ll_ok := free_count >= 1; endif;
  endif;
  rp_ok := replay_valid & !twq_valid;
  if rp_ok then rp_ok := !set_busy(set_of(pend[replay_entry].line)); endif;

  ha_held := false;
  if ha_ok then
    r := ha_req;
    granted := enter(r, x, port);
    if granted then
      ha_valid := false;
      undefine ha_req;
      ha_held := rp_ok | ll_ok;
    endif;
  endif;
  if !granted then
    if twq_valid then
      tag_line[twq_frame] := twq_line;
      tag_state[twq_frame] := twq_state;
      twq_valid := false;
      undefine twq_frame;
      undefine twq_line;
      undefine twq_state;
      granted := true;
    elsif rp_ok then
      e := replay_entry;
      pend[e].job := LOOKUP;
      x.line := pend[e].line;
      x.entry := e;
      x.replay := true;
      x.refused := false;
      -- a replayed READ or WRITEBACK needs a spare entry for a possible dirty victim, and is
      -- refused behind a refused owner
      if pend[e].owner.op = READ | pend[e].owner.op = WRITEBACK then
        if (LINE_REFUSAL & pend[e].refusing) | spare_entries() < 1 then
          cover "waiter refused behind a refused owner" pend[e].refusing;
          x.refused := true;
        endif;
      endif;
      replay_valid := false;
      undefine replay_entry;
      granted := true;
    elsif ll_ok then
      r := ll_req;
      granted := enter(r, x, port);
      assert granted "eligible probe without resources";
      ll_valid := false;
      undefine ll_req;
    endif;
  endif;

  if !isundefined(x.line) then
    stage_valid[1] := true;
    stage[1] := x;
    if !x.refused then read_tags(stage[1]); endif;
  endif;

  -- replay read for one handed-over entry, unless a deferral took the SRAM port. The head waiter
  -- takes the entry only with nothing owed on its port.
  replay_held := port & !replay_valid & exists h: Entry do used[h] & pend[h].job = HANDOVER endexists;
  if !port & !replay_valid then
    moved := false;
    for h: Entry do
      if !moved & used[h] & pend[h].job = HANDOVER & ready_to_replay(h) then
        s := pend[h].head;
        pend[h].owner := payload[s];
        undefine payload[s];
        pend[h].count := pend[h].count - 1;
        if pend[h].count > 0 then pend[h].head := link[s]; else undefine pend[h].head; undefine pend[h].tail; endif;
        if free_count > 0 then link[s] := free_head; else undefine link[s]; endif;
        free_head := s;
        free_count := free_count + 1;
        pend[h].job := QUEUED;
        replay_valid := true;
        replay_entry := h;
        moved := true;
      endif;
    endfor;
  endif;
end;

-- ownership
invariant "one pending entry per line"
  forall a: Entry do forall b: Entry do
    (a != b & used[a] & used[b]) -> pend[a].line != pend[b].line
  endforall endforall;

invariant "a frame held by at most one miss"
  forall a: Entry do forall b: Entry do
    (a != b & used[a] & used[b] & !isundefined(pend[a].frame) & !isundefined(pend[b].frame) &
     pend[a].job != VICTIM_READ & pend[b].job != VICTIM_READ)
      -> pend[a].frame != pend[b].frame
  endforall endforall;

-- a victim keeps its tag until the fill's tag write, hidden by the reservation and the set hazard
function hidden(f: Frame): boolean;
begin
  if twq_valid then
    if twq_frame = f then return true; endif;
  endif;
  for e: Entry do
    if used[e] & !isundefined(pend[e].frame) then
      if pend[e].frame = f & pend[e].line != tag_line[f] then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "a line hits in at most one frame"
  forall a: Frame do forall b: Frame do
    (a != b & tag_state[a] != INVALID & tag_state[b] != INVALID & !hidden(a) & !hidden(b))
      -> tag_line[a] != tag_line[b]
  endforall endforall;

function listed(): 0..ENTRIES*SLOTS;
var n: 0..ENTRIES*SLOTS;
begin
  n := 0;
  for e: Entry do
    if used[e] then n := n + pend[e].count; endif;
  endfor;
  return n;
end;

invariant "every deferred slot is free or on exactly one list"
  listed() + free_count = SLOTS;

-- the owner's request, or for a victim read that of the miss that chose the victim
function serves_disabled(e: Entry): boolean;
begin
  if taken_disabled(pend[e].owner) then return true; endif;
  for m: Entry do
    if used[m] & !isundefined(pend[m].victim) then
      if pend[m].victim = e & taken_disabled(pend[m].owner) then return true; endif;
    endif;
  endfor;
  return false;
end;

invariant "no DRAM command for a request taken while disabled"
  forall e: Entry do
    (used[e] & pend[e].command) -> !serves_disabled(e)
  endforall;

-- deadlock. While the slice is disabled the home agent keeps its refused requests.
function settled(i: Index): boolean;
begin
  if isundefined(ha_log[i].progress) then return true; endif;
  return !enabled & ha_log[i].progress = TO_RESEND;
end;

function drained(): boolean;
begin
  return !ha_valid & !ll_valid & !replay_valid & !twq_valid & free_count = SLOTS &
         queued[HOME] = 0 & queued[LINK] = 0 & !ha_hold &
         (forall i: Stage do !stage_valid[i] endforall) &
         (forall e: Entry do !used[e] endforall) &
         (forall l: Line do !fill_owed[l] endforall) &
         (forall i: Index do settled(i) endforall);
end;

liveness "every table drains"
  drained();

-- review cases reached
cover "FILL enters P0 with a READ deferred behind its miss"
  exists e: Entry do used[e] & pend[e].job = LOOKUP & pend[e].count > 0 & pend[e].owner.op = FILL endexists;

cover "SHARE deferred behind a dirty victim read"
  exists e: Entry do used[e] & pend[e].job = VICTIM_READ & pend[e].count > 0 & payload[pend[e].head].op = SHARE endexists;

cover "replay read waits for a deferral write"
  replay_held;
