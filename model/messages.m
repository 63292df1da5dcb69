-- two lines that share one frame, so every miss evicts the other line
const
  LINES: 2;
  FRAMES: 1;
  ENTRIES: 2;
  SLOTS: 2;
  HA_DEPTH: 2;
  HA_RSP_DEPTH: 2;
  LL_RSP_DEPTH: 1;
  PROBE_LIMIT: 1;
  REQUESTS: 4;
  PROBES: 2;
  SEQS: 4;
  LINE_REFUSAL: true;
  OWED_RESPONSES: true;
  HOME_HOLDS: true;
  EARLIER_PROBES: true;
  FILL_COUNTS: true;
  LINK_HOLDS: false;
  ENABLE_CHANGES: 0;
  DISABLED_RETRY: true;
  FILL_OPENS_PORT: true;
  FILL_BEHIND_RETRY: false;

type
  Line: 0..LINES-1;
  Frame: 0..FRAMES-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Version: 0..REQUESTS;
  Seq: 0..SEQS;
  Index: 0..REQUESTS-1;
  Probe: 0..PROBES-1;
  Count: 0..HA_RSP_DEPTH;
  Op: enum {READ, WRITEBACK, FILL, INVALIDATE, SHARE};
  Port: enum {HOME, LINK};
  TagState: enum {INVALID, CLEAN, DIRTY};

  -- OWING: the owner is done, and the entry keeps a response that its port had no room for
  Job: enum {HIT_READ, MISS_WAIT, FILL_WRITE, WB_WRITE, VICTIM_READ, PROBE_READ, REPLAY, OWING};
  Command: enum {NO_CMD, DRAM_RD, DRAM_WR};
  Progress: enum {IN_FLIGHT, APPLIED, RETRY_QUEUED, TO_RESEND, ANSWERED, MISSED};
  ProbeProgress: enum {PROBE_OPEN, PROBE_ANSWERED};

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
    command: Command;
    expect: Version;
    victim: Entry;
    missed: boolean;
    refusing: boolean;
    count: 0..SLOTS;
    waiters: array[Slot] of Request;
    owed: array[Port] of Request;
    owed_status: Progress;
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

  -- accepted requests of each line and port not yet answered
  next_seq: array[Port] of array[Line] of Seq;

  -- response queues, taken in any order. A FILL_DONE is known by its count alone.
  queued: array[Port] of Count;
  fill_done_queued: Count;
  probe_progress: array[Probe] of ProbeProgress;
  probe_line: array[Probe] of Line;

  -- a FILL sent with more requests unanswered than the credit rule allows for
  late_fill: array[Line] of boolean;

  -- a home agent that takes no response until a given probe is answered, or the mirror
  ha_hold: boolean;
  hold_probe: Probe;
  ll_hold: boolean;
  hold_request: Index;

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
var p: Port;
begin
  p := port_of(r.op);
  r.seq := next_seq[p][r.line];
  next_seq[p][r.line] := next_seq[p][r.line] + 1;
  undefine r.early;
end;

function credit(p: Port): Count;
begin
  if p = HOME then return HA_RSP_DEPTH - queued[HOME]; endif;
  return LL_RSP_DEPTH - queued[LINK];
end;

procedure push(p: Port);
begin
  assert credit(p) > 0 "response queue overflow";
  queued[p] := queued[p] + 1;
end;

procedure step_down(var r: Request; p: Port);
begin
  if !isundefined(r.seq) then
    if port_of(r.op) = p & r.seq > 0 then r.seq := r.seq - 1; endif;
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
      step_down(pend[e].owner, p);
      for s: Slot do
        if s < pend[e].count then step_down(pend[e].waiters[s], p); endif;
      endfor;
      for q: Port do step_down(pend[e].owed[q], p); endfor;
    endif;
  endfor;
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

-- probes between their lookup and the queuing of their answer
function probes_inside(): 0..PROBES;
var n: 0..PROBES;
begin
  n := 0;
  for p: Probe do
    if !isundefined(probe_progress[p]) then
      if probe_progress[p] = PROBE_OPEN & !(ll_full & ll_queue.index = p) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function open_probes(l: Line): 0..PROBES;
var n: 0..PROBES;
begin
  n := 0;
  for p: Probe do
    if !isundefined(probe_line[p]) then
      if probe_line[p] = l then n := n + 1; endif;
    endif;
  endfor;
  return n;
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

procedure refuse(r: Request);
begin
  assert ha_log[r.index].progress = IN_FLIGHT "RETRY for a request that took effect";
  ha_log[r.index].progress := RETRY_QUEUED;
  push(HOME);
end;

-- the home agent and the link layer take a response
procedure take_home(i: Index);
var l: Line;
begin
  l := ha_log[i].line;
  queued[HOME] := queued[HOME] - 1;
  if ll_hold & hold_request = i then
    ll_hold := false;
    undefine hold_request;
  endif;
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

-- a response enters its queue. A port that is not held takes it at once, except a RETRY.
procedure send_response(r: Request);
begin
  answer(r);
  if port_of(r.op) = LINK then
    probe_progress[r.index] := PROBE_ANSWERED;
    push(LINK);
    if !ll_hold then take_link(r.index); endif;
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

function owes(e: Entry; p: Port): boolean;
begin
  return !isundefined(pend[e].owed[p].op);
end;

-- the head waiter takes the entry unless the entry still owes a response on the waiter's port
procedure release(e: Entry);
begin
  if pend[e].count > 0 then
    if !owes(e, port_of(pend[e].waiters[0].op)) then
      pend[e].owner := pend[e].waiters[0];
      for s: Slot do
        if s < SLOTS - 1 then
          pend[e].waiters[s] := pend[e].waiters[s + 1];
        endif;
      endfor;
      undefine pend[e].waiters[SLOTS - 1];
      pend[e].count := pend[e].count - 1;
      slots_used := slots_used - 1;
      pend[e].job := REPLAY;
      return;
    endif;
  elsif !owes(e, HOME) & !owes(e, LINK) then
    used[e] := false;
    undefine pend[e];
    return;
  endif;
  pend[e].job := OWING;
  undefine pend[e].owner;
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
  if !keep then undefine pend[e].frame; endif;
  undefine pend[e].command;
  undefine pend[e].expect;
  undefine pend[e].victim;
  pend[e].missed := false;
  release(e);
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

-- a completion's or replay's response, kept in the entry when its port has no room
procedure reply(e: Entry; r: Request; status: Progress);
var p: Port;
begin
  p := port_of(r.op);
  if credit(p) > 0 then
    emit(r, status);
  else
    assert OWED_RESPONSES "response without room in its queue";
    pend[e].owed[p] := r;
    if p = HOME then pend[e].owed_status := status; endif;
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
      check_probe(r, false, 0);
      reply(e, r, ANSWERED);
      retire(e);
    elsif tag_state[f] = DIRTY then
      pend[e].job := PROBE_READ;
      pend[e].frame := f;
      pend[e].command := DRAM_RD;
      pend[e].expect := current[r.line];
    else
      if r.op = INVALIDATE then tag_state[f] := INVALID; endif;
      check_probe(r, false, 0);
      reply(e, r, ANSWERED);
      retire(e);
    endif;
    return;

  else
    error "unexpected request at lookup";
  endswitch;

  -- miss of a READ or WRITEBACK, answered RETRY without an eligible victim
  f := victim_frame(e);
  if f = FRAMES then
    reply(e, r, RETRY_QUEUED);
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
    reply(e, r, MISSED);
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
    pend[e].owner.op := FILL;
    pend[e].owner.version := r.version;
    undefine late_fill[r.line];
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

  -- taken while disabled
  if DISABLED_RETRY & (r.op = READ | r.op = WRITEBACK) & r.disabled then
    refuse(r);
    return true;
  endif;

  -- a READ or WRITEBACK leaves a deferred slot for each probe that may be in the slice
  if e != ENTRIES then
    if (r.op = READ | r.op = WRITEBACK) & SLOTS - slots_used <= PROBE_LIMIT then refuse(r); return true; endif;
    if slots_used = SLOTS then return false; endif;
    accept(r);
    pend[e].waiters[pend[e].count] := r;
    pend[e].count := pend[e].count + 1;
    slots_used := slots_used + 1;
    if pend[e].job = OWING then release(e); endif;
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
    reply(e, r, ANSWERED);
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
    check_probe(r, true, dram_version[f]);
    reply(e, r, ANSWERED);
    retire(e);

  case WB_WRITE:
    dram_line[f] := l;
    dram_version[f] := r.version;
    tag_line[f] := l;
    tag_state[f] := DIRTY;
    reply(e, r, ANSWERED);
    retire(e);

  case FILL_WRITE:
    dram_line[f] := l;
    dram_version[f] := r.version;
    tag_line[f] := l;
    tag_state[f] := CLEAN;
    reply(e, r, ANSWERED);
    retire(e);

  else
    error "completion without a command";
  endswitch;
end;

-- the enable starts at either value when software can change it, and set when it cannot
ruleset start_enabled: boolean do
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
    for p: Port do next_seq[p][l] := 0; endfor;
  endfor;
  for p: Port do queued[p] := 0; endfor;
  fill_done_queued := 0;
  undefine probe_progress;
  undefine probe_line;
  undefine late_fill;
  ha_hold := false;
  undefine hold_probe;
  ll_hold := false;
  undefine hold_request;
  enabled := start_enabled | ENABLE_CHANGES = 0;
  enable_changes := 0;
end;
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
  ha_queue[ha_count].disabled := !enabled;
  ha_count := ha_count + 1;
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

function fills_unanswered(): 0..LINES+HA_RSP_DEPTH;
var n: 0..LINES+HA_RSP_DEPTH;
begin
  n := fill_done_queued;
  for q: 0..HA_DEPTH-1 do
    if q < ha_count then
      if ha_queue[q].op = FILL then n := n + 1; endif;
    endif;
  endfor;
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
  for q: 0..HA_DEPTH-1 do
    if q < ha_count then
      if ha_queue[q].op = FILL & ha_queue[q].line = l then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the probe is queued or deferred behind an entry that waits for its FILL
function waits_for_fill(p: Probe): boolean;
var e: 0..ENTRIES;
begin
  e := entry_of(probe_line[p]);
  if e = ENTRIES then return false; endif;
  if pend[e].job != MISS_WAIT then return false; endif;
  if owes(e, LINK) then return pend[e].owed[LINK].index != p; endif;
  return true;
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

-- the interface's conditions on a home agent that holds its responses until probe p is answered
function probe_kept(p: Probe): boolean;
var l: Line;
begin
  l := probe_line[p];
  if line_unanswered(l) > 1 then return false; endif;
  if !waits_for_fill(p) then return true; endif;
  if fill_owed[l] then return !fill_late(); endif;
  if fill_queued(l) then return !late_fill[l]; endif;
  return false;
end;

-- with EARLIER_PROBES they also hold for every probe sent before it and not yet answered, since
-- probes are looked up in order and count against the probe limit
function counts_for(q: Probe; p: Probe): boolean;
begin
  if isundefined(probe_progress[q]) then return false; endif;
  return q = p | (EARLIER_PROBES & q < p & probe_progress[q] = PROBE_OPEN);
end;

function hold_kept(p: Probe): boolean;
begin
  return forall q: Probe do counts_for(q, p) -> probe_kept(q) endforall;
end;

-- while holding, the FILL that the probe waits for goes first, and the probe's line gets a READ or
-- WRITEBACK only when it has none unanswered
function ha_may_send(l: Line; fill: boolean): boolean;
var h: Line;
begin
  if !ha_hold then return true; endif;
  for q: Probe do
    if counts_for(q, hold_probe) then
      h := probe_line[q];
      if waits_for_fill(q) & fill_owed[h] then return fill & l = h; endif;
      if !fill & l = h & line_unanswered(l) > 0 then return false; endif;
    endif;
  endfor;
  return true;
end;

-- ha_req_ready while the slice is disabled, open only for the FILLs that entries wait for
function port_open(): boolean;
begin
  if enabled then return true; endif;
  return FILL_OPENS_PORT & exists e: Entry do used[e] & pend[e].job = MISS_WAIT endexists;
end;

function ll_may_send(l: Line): boolean;
begin
  if !ll_hold then return true; endif;
  return ha_log[hold_request].line != l | open_probes(l) = 0;
end;

ruleset l: Line; op: Op do
  rule "home agent sends READ or WRITEBACK"
    (op = READ | op = WRITEBACK) & requests_sent < REQUESTS & ha_count < HA_DEPTH & port_open() &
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
end;

-- refused requests go again in the order first sent, once every request to the line is answered
ruleset l: Line do
  rule "home agent sends a refused request again"
    !held[l] & to_resend(l) != REQUESTS & ha_count < HA_DEPTH & port_open() & ha_may_send(l, false)
  ==>
  begin
    send(to_resend(l));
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
    if ll_hold & hold_request = i then
      ll_hold := false;
      undefine hold_request;
    endif;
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

  rule "home agent takes a response"
    !ha_hold & !isundefined(ha_log[i].progress) & answered(ha_log[i].progress)
  ==>
  begin
    take_home(i);
  end;

  rule "link layer holds its response ready until a request is answered"
    LINK_HOLDS & !ha_hold & !ll_hold & !isundefined(ha_log[i].progress) &
    (ha_log[i].progress = IN_FLIGHT | ha_log[i].progress = APPLIED) &
    open_probes(ha_log[i].line) <= 1
  ==>
  begin
    ll_hold := true;
    hold_request := i;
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
    HOME_HOLDS & !ha_hold & !ll_hold & !isundefined(probe_progress[p]) & probe_progress[p] = PROBE_OPEN &
    hold_kept(p)
  ==>
  begin
    ha_hold := true;
    hold_probe := p;
  end;

  rule "link layer takes a probe answer"
    !ll_hold & !isundefined(probe_progress[p]) & probe_progress[p] = PROBE_ANSWERED
  ==>
  begin
    take_link(p);
  end;
end;

ruleset l: Line do
  -- with FILL_BEHIND_RETRY the home agent keeps one order per line, FILLs included
  rule "home agent sends FILL"
    fill_owed[l] & ha_count < HA_DEPTH & port_open() & ha_may_send(l, true) &
    (!FILL_BEHIND_RETRY | to_resend(l) = REQUESTS)
  ==>
  begin
    late_fill[l] := fill_late();
    fill_owed[l] := false;
    undefine ha_queue[ha_count];
    ha_queue[ha_count].op := FILL;
    ha_queue[ha_count].line := l;
    ha_queue[ha_count].version := home[l];
    ha_count := ha_count + 1;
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

-- link layer
ruleset l: Line; op: Op do
  rule "link layer sends a probe"
    (op = INVALIDATE | op = SHARE) & probes_sent < PROBES & !ll_full & ll_may_send(l)
  ==>
  begin
    undefine ll_queue;
    ll_queue.op := op;
    ll_queue.line := l;
    ll_queue.index := probes_sent;
    ll_full := true;
    probe_progress[probes_sent] := PROBE_OPEN;
    probe_line[probes_sent] := l;
    probes_sent := probes_sent + 1;
  end;
end;

-- slice
-- a FILL needs no room, because its FILL_DONE can be owed like any completion's. The home agent
-- sends no unexpected FILL, so the error register stays empty.
rule "home-agent request enters the pipeline"
  ha_count > 0 & (credit(HOME) > 0 | ha_queue[0].op = FILL)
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
  ll_full & credit(LINK) > 0 & probes_inside() < PROBE_LIMIT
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
  -- behind a refused owner. Without owed responses a replay waits for room like a completion.
  rule "owner replays"
    used[e] & pend[e].job = REPLAY & (OWED_RESPONSES | credit(port_of(pend[e].owner.op)) > 0)
  ==>
  var r: Request;
  begin
    r := pend[e].owner;
    if (r.op = READ | r.op = WRITEBACK) & ((LINE_REFUSAL & pend[e].refusing) | free_entries() = 0) then
      cover "waiter refused behind a refused owner" pend[e].refusing;
      reply(e, r, RETRY_QUEUED);
      if LINE_REFUSAL then pend[e].refusing := true; endif;
      retire(e);
    else
      lookup(e);
    endif;
  end;

  -- without owed responses a completion waits for room in both queues, since its port is known
  -- only after the table is read
  rule "DRAM controller completes a command"
    used[e] & !isundefined(pend[e].command) & pend[e].command != NO_CMD &
    (OWED_RESPONSES | (credit(HOME) > 0 & credit(LINK) > 0))
  ==>
  begin
    complete(e);
  end;
end;

ruleset e: Entry; p: Port do
  rule "slice queues an owed response"
    used[e] & owes(e, p) & credit(p) > 0
  ==>
  var
    r: Request;
    status: Progress;
  begin
    r := pend[e].owed[p];
    status := ANSWERED;
    if p = HOME then status := pend[e].owed_status; endif;
    undefine pend[e].owed[p];
    if p = HOME then undefine pend[e].owed_status; endif;
    emit(r, status);
    if pend[e].job = OWING then release(e); endif;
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
    (used[e] & !isundefined(pend[e].command)) -> (pend[e].command = NO_CMD | !serves_disabled(e))
  endforall;

-- deadlock. While the slice is disabled the home agent keeps its refused requests.
function settled(i: Index): boolean;
begin
  if isundefined(ha_log[i].progress) then return true; endif;
  return !enabled & ha_log[i].progress = TO_RESEND;
end;

function drained(): boolean;
begin
  return ha_count = 0 & !ll_full & slots_used = 0 & (forall e: Entry do !used[e] endforall) &
         (forall i: Index do settled(i) endforall) &
         queued[HOME] = 0 & queued[LINK] = 0 & !ha_hold & !ll_hold;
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
