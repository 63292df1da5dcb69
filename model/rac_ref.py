#!/usr/bin/env python3
"""Transaction-level reference model of rac_slice, and its lookup-slot budget."""

import argparse
import collections
import random
import sys

READ, WRITEBACK, FILL = 0, 1, 2
INVALIDATE, SHARE = 0, 1

INVALID, CLEAN, DIRTY = 0, 1, 2

HIT, MISS, WB_DONE, FILL_DONE, RETRY, ERROR = 0, 1, 2, 3, 4, 5
PRB_MISS, PRB_CLEAN, PRB_DIRTY = 0, 1, 2

DRAM_READ, DRAM_WRITE = 0, 1

HA, LL = "ha", "ll"

SET_BITS = 11
WAYS = 8

# probes between their lookup and their response, and deferred slots that READs
# and WRITEBACKs leave for them
PROBE_LIMIT = 8


class Entry:
    def __init__(self, line):
        self.line = line
        self.job = None
        self.owner = None
        self.frame = None
        self.victim = None
        self.waiters = collections.deque()
        self.refuse_waiters = False
        self.owed = {}


class Slice:
    """One lookup at a time, in the order the caller presents them.

    Every method returns the events it caused as tuples:
    ("response", port, fields), ("command", op, tag, address), ("tag_write", set, way).

    A port in held has no room in its response queue. Its requests wait, and a
    completion's response to it is owed by the entry until release().
    """

    def __init__(self, entries=48, deferred=128, sets=1 << SET_BITS, carve_base=0):
        self.entry_count = entries
        self.deferred_count = deferred
        self.sets = sets
        self.carve_base = carve_base
        self.tags = [[(0, INVALID) for _ in range(WAYS)] for _ in range(sets)]
        self.plru = [0] * sets
        self.pending = {}
        self.deferred_used = 0
        self.replays = collections.deque()
        self.untaken = []
        self.held = set()
        self.probes = 0
        self.fill_error = None
        self.replaying = False

    # A core reset clears the tables and takes the configuration again from
    # the APB registers, which keep what software wrote.
    def reset_core(self, apb_carve_base):
        self.__init__(self.entry_count, self.deferred_count, self.sets, apb_carve_base)

    # A RETRY stays untaken until the caller hands the answers to the home
    # agent; requests to its line sent before that are refused too.
    def refuse(self, request):
        self.untaken.append(request["line"])
        return [self.response(HA, request, RETRY)]

    def take_retries(self):
        self.untaken = []

    # addresses
    def split(self, line):
        return line & (self.sets - 1), line >> SET_BITS

    def frame_address(self, set_index, way):
        return (self.carve_base << 14) | (set_index << 3) | way

    # pending table
    def entry_of(self, line):
        for number, entry in self.pending.items():
            if entry.line == line:
                return number
        return None

    def free_entries(self):
        return self.entry_count - len(self.pending)

    def allocate(self, line):
        for number in range(self.entry_count):
            if number not in self.pending:
                self.pending[number] = Entry(line)
                return number
        raise RuntimeError("allocation with a full pending table")

    def reserved(self, set_index, way, self_entry):
        for number, entry in self.pending.items():
            if number != self_entry and entry.frame == (set_index, way):
                return True
        return False

    # tree pseudo-LRU
    def plru_way(self, set_index):
        bits = self.plru[set_index]
        half = bits & 1
        pair = (bits >> (1 + half)) & 1
        low = (bits >> (3 + half * 2 + pair)) & 1
        return half * 4 + pair * 2 + low

    def plru_touch(self, set_index, way):
        bits = self.plru[set_index]
        path = [(0, (way >> 2) & 1), (1 + ((way >> 2) & 1), (way >> 1) & 1), (3 + (way >> 1), way & 1)]
        for bit, value in path:
            bits = (bits & ~(1 << bit)) | ((value ^ 1) << bit)
        self.plru[set_index] = bits

    def choose_victim(self, set_index, self_entry):
        free = [w for w in range(WAYS) if not self.reserved(set_index, w, self_entry)]
        for way in free:
            if self.tags[set_index][way][1] == INVALID:
                return way
        way = self.plru_way(set_index)
        if way in free:
            return way
        return free[0] if free else None

    # responses and commands
    @staticmethod
    def response(port, request, status, **fields):
        body = {"status": status, "id": request["id"], "line": request["line"]}
        body.update(fields)
        return ("response", port, body)

    def command(self, op, number, frame):
        return ("command", op, number, self.frame_address(*frame))

    # An entry passes to its head waiter unless it owes that waiter's port a
    # response; it is freed once it has no waiters and owes nothing.
    def retire(self, number, refused=False):
        entry = self.pending[number]
        entry.refuse_waiters = entry.refuse_waiters or refused
        entry.last_job = entry.job
        entry.job = "retired"
        if not self.replaying:
            self.advance(number)

    def advance(self, number):
        entry = self.pending[number]
        if entry.job != "retired":
            return
        if entry.waiters:
            port = entry.waiters[0]["port"]
            if port in entry.owed:
                return
            entry.owner = entry.waiters.popleft()
            self.deferred_used -= 1
            if entry.frame is not None:
                set_index, way = entry.frame
                if entry.last_job == "victim_read" or self.tags[set_index][way][1] == INVALID:
                    entry.frame = None
            entry.job = "replay"
            entry.victim = None
            self.replays.append(number)
        elif not entry.owed:
            del self.pending[number]

    # responses to a held port that a completion produced stay in the entry
    def settle(self, number, events):
        kept = []
        for event in events:
            if event[0] == "response" and event[1] in self.held and number is not None:
                self.pending[number].owed[event[1]] = event
            else:
                kept.append(event)
        return kept

    # probes are counted from their lookup to their response
    def count(self, events):
        self.probes -= sum(1 for event in events if event[0] == "response" and event[1] == LL)
        return events

    def hold(self, port):
        self.held.add(port)

    def release(self, port):
        self.held.discard(port)
        events = []
        if port == HA and self.fill_error is not None:
            events.append(self.fill_error)
            self.fill_error = None
        for number in sorted(self.pending):
            entry = self.pending[number]
            if port in entry.owed:
                events.append(entry.owed.pop(port))
        for number in sorted(self.pending):
            self.advance(number)
        return self.count(events)

    # arrival at the lookup stage; returns None when a probe must wait in its queue
    # (sent_early: sent before the home agent took a RETRY that is now taken)
    # A FILL needs no response room, only a free error register, which holds
    # the ERROR of an unexpected FILL until the home agent takes responses.
    def request(self, op, line, ident=0, port=HA, sent_early=False):
        fill = port == HA and op == FILL
        if port in self.held and not fill:
            return None
        if fill and self.fill_error is not None:
            return None
        if port == LL and self.probes >= PROBE_LIMIT:
            return None
        events = self.lookup_request(op, line, ident, port, sent_early)
        if events is not None and port == LL:
            self.probes += 1
        return self.count(events) if events is not None else None

    def lookup_request(self, op, line, ident, port, sent_early):
        request = {"op": op, "line": line, "id": ident, "port": port}
        number = self.entry_of(line)

        if port == HA and op in (READ, WRITEBACK) and (line in self.untaken or sent_early):
            return self.refuse(request)

        if port == HA and op == FILL:
            if number is None or self.pending[number].job != "fill_wait":
                if HA in self.held:
                    self.fill_error = self.response(HA, request, ERROR, cause=2)
                    return []
                return [self.response(HA, request, ERROR, cause=2)]
            entry = self.pending[number]
            entry.owner = dict(entry.owner, fill=request)
            if entry.victim is not None:
                entry.job = "fill_after_victim"
                return []
            entry.job = "fill_write"
            return [self.command(DRAM_WRITE, number, entry.frame)]

        if port == HA and op not in (READ, WRITEBACK):
            return [self.response(HA, request, ERROR, cause=2)]
        if port == LL and op not in (INVALIDATE, SHARE):
            return [self.response(LL, request, ERROR, cause=2)]

        if number is not None:
            free_slots = self.deferred_count - self.deferred_used
            if port == HA and free_slots <= PROBE_LIMIT:
                return self.refuse(request)
            if free_slots == 0:
                return None
            self.pending[number].waiters.append(request)
            self.deferred_used += 1
            self.advance(number)
            return []

        if port == HA and self.free_entries() < 2:
            return self.refuse(request)
        if port == LL and self.free_entries() < 1:
            return None

        number = self.allocate(line)
        self.pending[number].owner = request
        return self.lookup(number)

    # A hand-over needs no response room: the replay's own answer to a held
    # port is owed by the entry, which owes nothing on that port yet.
    def replay(self):
        if not self.replays:
            return []
        number = self.replays.popleft()
        self.replaying = True
        events = self.replay_lookup(number)
        self.replaying = False
        events = self.settle(number, events)
        if number in self.pending:
            self.advance(number)
        return self.count(events)

    def replay_lookup(self, number):
        entry = self.pending[number]
        request = entry.owner
        # a waiting READ or WRITEBACK needs a free entry for a possible DIRTY
        # victim, and waiters behind a refused owner are refused in turn
        if request["port"] == HA and (entry.refuse_waiters or self.free_entries() == 0):
            events = self.refuse(request)
            entry.frame = None
            self.retire(number, refused=True)
            return events
        return self.lookup(number)

    def lookup(self, number):
        entry = self.pending[number]
        request = entry.owner
        set_index, tag = self.split(entry.line)
        row = self.tags[set_index]
        hit_way = None
        for way in range(WAYS):
            if row[way][1] != INVALID and row[way][0] == tag and not self.reserved(set_index, way, number):
                hit_way = way

        if request["port"] == LL:
            return self.probe(number, request, hit_way)

        if hit_way is not None:
            self.plru_touch(set_index, hit_way)
            entry.frame = (set_index, hit_way)
            if request["op"] == READ:
                entry.job = "hit_read"
                return [self.command(DRAM_READ, number, entry.frame)]
            entry.job = "wb_write"
            entry.hit = True
            return [self.command(DRAM_WRITE, number, entry.frame)]

        way = self.choose_victim(set_index, number)
        victim_tag, victim_state = row[way] if way is not None else (0, INVALID)
        if way is None or (victim_state == DIRTY and self.free_entries() == 0):
            events = self.refuse(request)
            entry.frame = None
            self.retire(number, refused=True)
            return events

        self.plru_touch(set_index, way)
        entry.frame = (set_index, way)
        events = []
        victim = {"victim_valid": int(victim_state != INVALID), "victim_dirty": int(victim_state == DIRTY),
                  "victim_tag": victim_tag if victim_state != INVALID else 0}
        if victim_state == DIRTY:
            victim_line = (victim_tag << SET_BITS) | set_index
            victim_number = self.allocate(victim_line)
            self.pending[victim_number].job = "victim_read"
            self.pending[victim_number].frame = entry.frame
            entry.victim = victim_number
            events.append(self.command(DRAM_READ, victim_number, entry.frame))

        if request["op"] == READ:
            entry.job = "fill_wait"
            events.append(self.response(HA, request, MISS, way=way, entry=number, **victim))
        else:
            entry.hit = False
            entry.miss_fields = victim
            if entry.victim is None:
                entry.job = "wb_write"
                events.append(self.command(DRAM_WRITE, number, entry.frame))
            else:
                entry.job = "wb_after_victim"
        return events

    def probe(self, number, request, hit_way):
        entry = self.pending[number]
        set_index, tag = self.split(entry.line)
        if hit_way is None:
            self.retire(number)
            return [self.response(LL, request, PRB_MISS)]
        state = self.tags[set_index][hit_way][1]
        if state == DIRTY:
            entry.job = "probe_read"
            entry.frame = (set_index, hit_way)
            return [self.command(DRAM_READ, number, entry.frame)]
        events = []
        after = CLEAN
        if request["op"] == INVALIDATE:
            self.tags[set_index][hit_way] = (tag, INVALID)
            events.append(("tag_write", set_index, hit_way))
            after = INVALID
        entry.frame = (set_index, hit_way)
        self.retire(number)
        events.append(self.response(LL, request, PRB_CLEAN, way=hit_way, state=after))
        return events

    # DRAM completion with the command's tag
    def complete(self, number, error=False):
        return self.count(self.completion(number, error))

    def completion(self, number, error):
        entry = self.pending[number]
        request = entry.owner
        set_index, tag = self.split(entry.line)
        events = []
        job = entry.job

        if error:
            port = request["port"] if job != "victim_read" else None
            if port:
                events.append(self.response(port, request, ERROR, cause=1))
            entry.frame = None if job != "victim_read" else entry.frame
            self.release_victim(number, events)
            events = self.settle(number, events)
            self.retire(number)
            return events

        if job == "hit_read":
            events.append(self.response(HA, request, HIT, way=entry.frame[1]))
        elif job == "victim_read":
            self.release_victim(number, events)
        elif job == "probe_read":
            after = INVALID if request["op"] == INVALIDATE else CLEAN
            self.tags[set_index][entry.frame[1]] = (tag, after)
            events.append(("tag_write", set_index, entry.frame[1]))
            events.append(self.response(LL, request, PRB_DIRTY, way=entry.frame[1], state=after))
        elif job == "wb_write":
            old_state = self.tags[set_index][entry.frame[1]][1] if entry.hit else INVALID
            if old_state != DIRTY:
                self.tags[set_index][entry.frame[1]] = (tag, DIRTY)
                events.append(("tag_write", set_index, entry.frame[1]))
            fields = {"hit": int(entry.hit), "way": entry.frame[1]}
            if not entry.hit:
                fields.update(entry.miss_fields)
            events.append(self.response(HA, request, WB_DONE, **fields))
        elif job == "fill_write":
            self.tags[set_index][entry.frame[1]] = (tag, CLEAN)
            events.append(("tag_write", set_index, entry.frame[1]))
            events.append(self.response(HA, request["fill"], FILL_DONE, way=entry.frame[1]))
        else:
            raise RuntimeError("completion for entry %d in state %s" % (number, job))
        events = self.settle(number, events)
        self.retire(number)
        return events

    def release_victim(self, victim_number, events):
        for number, entry in self.pending.items():
            if entry.victim == victim_number:
                entry.victim = None
                if entry.job == "fill_after_victim":
                    entry.job = "fill_write"
                    events.append(self.command(DRAM_WRITE, number, entry.frame))
                elif entry.job == "wb_after_victim":
                    entry.job = "wb_write"
                    events.append(self.command(DRAM_WRITE, number, entry.frame))


def responses(events):
    return [body for kind, *rest in events if kind == "response" for body in [rest[1]]]


def commands(events):
    return [tuple(rest) for kind, *rest in events if kind == "command"]


def selftest():
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    line_a = (0x1234 << SET_BITS) | 5

    # READ miss, FILL, READ hit
    model = Slice()
    events = model.request(READ, line_a, 1)
    check("miss response", [r["status"] for r in responses(events)] == [MISS])
    entry = responses(events)[0]["entry"]
    check("READ behind its miss waits", model.request(READ, line_a, 2) == [])
    events = model.request(FILL, line_a, 3)
    check("FILL writes the reserved frame", commands(events) == [(DRAM_WRITE, entry, model.frame_address(5, 0))])
    events = model.complete(entry)
    check("FILL_DONE", [r["status"] for r in responses(events)] == [FILL_DONE])
    events = model.replay()
    check("deferred READ hits", commands(events) == [(DRAM_READ, entry, model.frame_address(5, 0))])
    check("HIT after completion", [r["status"] for r in responses(model.complete(entry))] == [HIT])
    check("tables drain", not model.pending and model.deferred_used == 0)

    # FILL with nothing waiting
    check("unexpected FILL", responses(Slice().request(FILL, line_a, 9))[0]["status"] == ERROR)

    # dirty eviction racing a SHARE probe
    model = Slice(sets=8)
    line_a = (0x11 << SET_BITS) | 5
    line_b = (0x22 << SET_BITS) | 5
    model.tags[5] = [(0x11, DIRTY)] + [(0x30 + w, CLEAN) for w in range(1, WAYS)]
    model.plru[5] = 0
    events = model.request(READ, line_b, 1)
    miss = responses(events)[0]
    check("dirty victim named", miss["status"] == MISS and miss["victim_dirty"] == 1 and miss["victim_tag"] == 0x11)
    victim = [c for c in commands(events) if c[0] == DRAM_READ][0][1]
    check("SHARE waits for the victim read", model.request(SHARE, line_a, 2, LL) == [])
    check("FILL waits for the victim read", model.request(FILL, line_b, 3) == [])
    events = model.complete(victim)
    check("FILL write after the victim read", commands(events) == [(DRAM_WRITE, miss["entry"], model.frame_address(5, 0))])
    events = model.replay()
    check("SHARE then misses", [r["status"] for r in responses(events)] == [PRB_MISS])

    # nine misses to one set with fills withheld
    model = Slice(sets=8)
    statuses = [responses(model.request(READ, ((0x100 + n) << SET_BITS) | 3, n))[0]["status"] for n in range(9)]
    check("ninth miss RETRY", statuses == [MISS] * 8 + [RETRY])
    check("RETRY frees its entry", len(model.pending) == 8)

    # resources
    model = Slice(entries=2, deferred=1, sets=8)
    model.request(READ, (0x1 << SET_BITS) | 1, 1)
    check("one free entry gives RETRY", responses(model.request(READ, (0x2 << SET_BITS) | 2, 2))[0]["status"] == RETRY)
    check("probe takes the last entry", responses(model.request(SHARE, (0x3 << SET_BITS) | 2, 3, LL))[0]["status"] == PRB_MISS)
    check("READ refused with the probes' deferred slots alone free",
          responses(model.request(READ, (0x1 << SET_BITS) | 1, 5))[0]["status"] == RETRY)
    check("probe waits on a full deferred queue", model.request(SHARE, (0x1 << SET_BITS) | 1, 6, LL) == [])
    check("probe waits on a full deferred queue", model.request(SHARE, (0x1 << SET_BITS) | 1, 7, LL) is None)

    # probes are limited, READs keep the probes' deferred slots
    model = Slice(entries=48, deferred=PROBE_LIMIT + 1, sets=8)
    for n in range(PROBE_LIMIT):
        model.tags[n % 8][n // 8] = (0x500 + n, DIRTY)
        check("probe of a DIRTY line reads it",
              commands(model.request(SHARE, ((0x500 + n) << SET_BITS) | (n % 8), n, LL))[0][0] == DRAM_READ)
    check("probe beyond the limit waits", model.request(SHARE, (0x600 << SET_BITS) | 1, 9, LL) is None)
    model.request(READ, (0x700 << SET_BITS) | 2, 10)
    check("READ defers with more than the probes' slots free", model.request(READ, (0x700 << SET_BITS) | 2, 11) == [])
    check("READ refused with the probes' slots alone free",
          responses(model.request(READ, (0x700 << SET_BITS) | 2, 12))[0]["status"] == RETRY)

    # home agent holds its responses: the probe behind a fill is answered, the
    # FILL_DONE waits for the port
    model = Slice(sets=8)
    line_a = (0x51 << SET_BITS) | 3
    entry = responses(model.request(READ, line_a, 1))[0]["entry"]
    check("probe behind the fill waits", model.request(SHARE, line_a, 2, LL) == [])
    model.request(FILL, line_a, 3)
    model.hold(HA)
    check("FILL_DONE owed while the home agent holds", responses(model.complete(entry)) == [])
    events = model.replay()
    check("probe answered while the home agent holds", [r["status"] for r in responses(events)] == [PRB_CLEAN])
    check("entry kept while it owes", model.entry_of(line_a) is not None)
    check("home request waits while the home agent holds", model.request(READ, line_a, 4) is None)
    events = model.release(HA)
    check("FILL_DONE queued at the release", [r["status"] for r in responses(events)] == [FILL_DONE])
    check("tables drain after the release", not model.pending and model.deferred_used == 0)

    # link layer holds its responses: the READ behind a DIRTY probe read is answered
    model = Slice(sets=8)
    line_b = (0x52 << SET_BITS) | 4
    model.tags[4][1] = (0x52, DIRTY)
    probe = commands(model.request(SHARE, line_b, 1, LL))[0][1]
    check("READ behind the probe read waits", model.request(READ, line_b, 2) == [])
    model.hold(LL)
    check("PRB_DIRTY owed while the link layer holds", responses(model.complete(probe)) == [])
    check("READ hits while the link layer holds", commands(model.replay())[0][0] == DRAM_READ)
    check("HIT while the link layer holds", [r["status"] for r in responses(model.complete(probe))] == [HIT])
    check("probe waits while the link layer holds", model.request(SHARE, (0x53 << SET_BITS) | 4, 3, LL) is None)
    events = model.release(LL)
    check("PRB_DIRTY queued at the release", [r["status"] for r in responses(events)] == [PRB_DIRTY])
    check("entry freed after the release", not model.pending)

    # a waiter of the held port waits for the owed response, in order
    model = Slice(sets=8)
    line_c = (0x54 << SET_BITS) | 5
    model.tags[5][2] = (0x54, CLEAN)
    hit = commands(model.request(READ, line_c, 1))[0][1]
    check("WRITEBACK behind the hit waits", model.request(WRITEBACK, line_c, 2) == [])
    model.hold(HA)
    check("HIT owed", responses(model.complete(hit)) == [])
    check("same-port waiter not handed over", not model.replays)
    events = model.release(HA)
    check("HIT first", [r["status"] for r in responses(events)] == [HIT])
    check("WRITEBACK after the HIT", commands(model.replay())[0][0] == DRAM_WRITE)
    check("WB_DONE", [r["status"] for r in responses(model.complete(hit))] == [WB_DONE])

    # a FILL needs no response room: it reaches its entry while the home agent
    # holds its responses for the probe behind that fill
    model = Slice(sets=8)
    line_a = (0x55 << SET_BITS) | 6
    entry = responses(model.request(READ, line_a, 1))[0]["entry"]
    check("probe waits for the fill", model.request(SHARE, line_a, 2, LL) == [])
    model.hold(HA)
    check("FILL taken while the home agent holds", commands(model.request(FILL, line_a, 3))[0][0] == DRAM_WRITE)
    check("READ waits while the home agent holds", model.request(READ, (0x56 << SET_BITS) | 6, 4) is None)
    check("FILL_DONE owed", responses(model.complete(entry)) == [])
    check("probe answered behind the FILL", [r["status"] for r in responses(model.replay())] == [PRB_CLEAN])
    check("unexpected FILL kept while the home agent holds", model.request(FILL, (0x57 << SET_BITS) | 1, 5) == [])
    check("next FILL waits for the error register", model.request(FILL, (0x58 << SET_BITS) | 1, 6) is None)
    statuses = [r["status"] for r in responses(model.release(HA))]
    check("ERROR and FILL_DONE at the release", sorted(statuses) == [FILL_DONE, ERROR])

    # a hand-over needs no response room: the probe behind a hit is handed
    # over while the link layer holds, its answer is owed, and the READ behind
    # it is answered
    model = Slice(sets=8)
    line_d = (0x59 << SET_BITS) | 7
    model.tags[7][3] = (0x59, CLEAN)
    hit = commands(model.request(READ, line_d, 1))[0][1]
    check("probe behind the hit waits", model.request(SHARE, line_d, 2, LL) == [])
    check("READ behind the probe waits", model.request(READ, line_d, 3) == [])
    model.hold(LL)
    check("HIT queued", [r["status"] for r in responses(model.complete(hit))] == [HIT])
    check("probe replayed, its answer owed", responses(model.replay()) == [])
    check("READ hits while the link layer holds", commands(model.replay())[0][0] == DRAM_READ)
    check("HIT while the link layer holds", [r["status"] for r in responses(model.complete(hit))] == [HIT])
    check("owed PRB_CLEAN at the release", [r["status"] for r in responses(model.release(LL))] == [PRB_CLEAN])
    check("entry freed after the owed answer", not model.pending)

    # a RETRY keeps the order of its line: WRITEBACK A refused for want of
    # entries, READ A sent before the RETRY was taken is refused too, other
    # lines go on, and both are sent again in order
    model = Slice(entries=2, sets=8)
    line_a = (0x40 << SET_BITS) | 4
    line_x = (0x41 << SET_BITS) | 1
    line_y = (0x42 << SET_BITS) | 5
    model.tags[4][2] = (0x40, CLEAN)
    model.request(READ, line_x, 1)
    check("WRITEBACK refused with one free entry",
          responses(model.request(WRITEBACK, line_a, 2))[0]["status"] == RETRY)
    model.request(FILL, line_x, 3)
    model.complete(0)
    check("READ to the refused line refused", responses(model.request(READ, line_a, 4))[0]["status"] == RETRY)
    check("other lines go on", responses(model.request(READ, line_y, 5))[0]["status"] == MISS)
    model.request(FILL, line_y, 6)
    model.complete(0)
    model.take_retries()
    check("resent WRITEBACK writes the frame", commands(model.request(WRITEBACK, line_a, 2))[0][0] == DRAM_WRITE)
    check("READ after the resend waits", model.request(READ, line_a, 4) == [])
    check("WB_DONE first", [r["status"] for r in responses(model.complete(0))] == [WB_DONE])
    check("READ then hits the written line", commands(model.replay())[0][0] == DRAM_READ)

    # a replayed owner refused at the victim choice, and the waiter behind it
    model = Slice(sets=8)
    line_z = (0x300 << SET_BITS) | 6
    model.tags[6][0] = (0x300, DIRTY)
    for n in range(WAYS):
        events = model.request(READ, ((0x200 + n) << SET_BITS) | 6, n)
    victim = [c for c in commands(events) if c[0] == DRAM_READ][0][1]
    check("READ Z waits for the victim read", model.request(READ, line_z, 20) == [])
    check("second READ Z waits too", model.request(READ, line_z, 21) == [])
    model.complete(victim)
    check("replayed READ Z refused with every way reserved", responses(model.replay())[0]["status"] == RETRY)
    check("the READ behind it is refused in turn", responses(model.replay())[0]["status"] == RETRY)
    check("line Z freed", model.entry_of(line_z) is None)

    # a core reset keeps the carve-out base that software wrote
    model = Slice(sets=8, carve_base=0x155)
    model.reset_core(apb_carve_base=0x155)
    events = model.request(WRITEBACK, (0x7 << SET_BITS) | 2, 1)
    check("carve-out base after a core reset", commands(events) == [(DRAM_WRITE, 0, (0x155 << 14) | (2 << 3))])

    # tree pseudo-LRU
    model = Slice(sets=8)
    order = []
    for n in range(WAYS):
        way = model.plru_way(0)
        order.append(way)
        model.plru_touch(0, way)
    check("tree visits every way", sorted(order) == list(range(WAYS)))

    # age turn: a probe that loses to home-agent requests and tag writes in
    # every cycle goes ahead of both after eight cycles
    run = Workload(FILL_DELAY, entries=48, offered=0.0, seed=1)
    run.ll_queue.append((SHARE, run.resident[WAYS * 100]))
    waited = 0
    while run.ll_queue and waited < 20:
        run.ha_queue.extend((READ, run.resident[WAYS * (200 + waited * 4 + n)]) for n in range(4 - len(run.ha_queue)))
        run.tag_writes.append(300 + waited)
        run.home_held = False
        run.step()
        waited += 1
    check("probe looked up in its ninth cycle of waiting", not run.ll_queue and waited == 9)

    for name in failures:
        print("FAIL %s" % name)
    print("selftest %s: %d checks failed" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


# lookup-slot budget on the workload mix
HIT_SHARE = 0.7
PROBE_SHARE = 0.05
FILL_DELAY = 40
DRAM_LATENCY = 60
CROSSING = 3
HIT_COMMAND_STAGE = 3
COMMAND_STAGE = 4
TARGET_PER_CYCLE = 0.6

# entry hold times of the pipeline, handshake to release, including responses and crossings
HIT_HOLD = 73
MISS_HOLD = 81


class Workload:
    def __init__(self, fill_delay, entries, offered, seed):
        self.random = random.Random(seed)
        self.model = Slice(entries=entries, deferred=128)
        self.fill_delay = fill_delay
        self.offered = offered
        self.cycle = 0
        self.ha_queue = collections.deque()
        self.arriving = []
        self.others_age = 0
        self.ll_queue = collections.deque()
        self.tag_writes = collections.deque()
        self.timed = collections.defaultdict(list)
        self.busy_sets = collections.deque([None] * 4)
        self.home_held = False
        self.resident = []
        self.next_tag = 1
        self.lookups = 0
        self.writes = 0
        self.retired = 0
        self.retries = 0
        self.occupancy = []
        self.statuses = collections.Counter()
        self.warm()

    def warm(self):
        for set_index in range(self.model.sets):
            for way in range(WAYS):
                tag = self.next_tag
                self.next_tag += 1
                self.model.tags[set_index][way] = (tag, CLEAN)
                self.resident.append((tag << SET_BITS) | set_index)

    def fresh_line(self):
        tag = self.next_tag
        self.next_tag += 1
        return (tag << SET_BITS) | self.random.randrange(self.model.sets)

    # a request taken at the port reaches the queue head in the next cycle
    def offer(self):
        if len(self.ha_queue) + len(self.arriving) >= 4 or self.home_held:
            return
        if self.offered is not None and self.random.random() >= self.offered:
            return
        if self.random.random() < PROBE_SHARE:
            if len(self.ll_queue) < 4:
                op = self.random.choice((SHARE, INVALIDATE))
                self.ll_queue.append((op, self.random.choice(self.resident)))
            return
        if self.random.random() < HIT_SHARE:
            self.arriving.append((READ, self.random.choice(self.resident)))
        else:
            self.arriving.append((READ, self.fresh_line()))

    def handle(self, events, read_stage):
        for kind, *rest in events:
            if kind == "response":
                port, body = rest
                if body["status"] == RETRY:
                    self.retries += 1
                    continue
                self.retired += 1
                self.statuses[(port, body["status"])] += 1
                if port == HA and body["status"] == MISS:
                    due = self.cycle + COMMAND_STAGE + self.fill_delay
                    self.timed[due].append(("fill", body["line"]))
            elif kind == "command":
                op, number, address = rest
                stage = read_stage if op == DRAM_READ else COMMAND_STAGE
                done = self.cycle + stage + CROSSING + DRAM_LATENCY + CROSSING
                self.timed[done].append(("completion", number))
            elif kind == "tag_write":
                self.tag_writes.append(rest[0])

    def step(self):
        for kind, value in self.timed.pop(self.cycle, []):
            if kind == "fill":
                self.ha_queue.appendleft((FILL, value))
            else:
                self.handle(self.model.complete(value), COMMAND_STAGE)
        self.ha_queue.extend(self.arriving)
        self.arriving = []
        self.offer()

        busy = set(s for s in self.busy_sets if s is not None) | set(self.tag_writes)
        granted = None
        others_waiting = False
        home_eligible = bool(self.ha_queue) and self.model.split(self.ha_queue[0][1])[0] not in busy

        # an eligible home-agent head goes first, and the others take a cycle
        # without one; a replay or probe that lost eight cycles in a row goes
        # ahead of the home-agent requests and the tag writes
        others = bool(self.ll_queue) or bool(self.model.replays)
        aged = others and self.others_age >= 8
        others_won = False
        if home_eligible and not aged:
            op, line = self.ha_queue.popleft()
            set_index = self.model.split(line)[0]
            granted = set_index
            self.lookups += 1
            events = self.model.request(op, line, 0, HA)
            if op == READ:
                for body in responses(events):
                    if body["status"] == MISS and body.get("victim_valid"):
                        victim = (body["victim_tag"] << SET_BITS) | (line & (self.model.sets - 1))
                        self.evict(victim, line)
            self.handle(events, HIT_COMMAND_STAGE)
            others_waiting = bool(self.tag_writes) or bool(self.ll_queue) or bool(self.model.replays)
        elif self.tag_writes and not aged:
            granted = self.tag_writes.popleft()
            self.writes += 1
        else:
            if self.model.replays:
                number = self.model.replays[0]
                set_index = self.model.split(self.model.pending[number].line)[0]
                if set_index not in busy:
                    self.lookups += 1
                    granted = set_index
                    others_won = True
                    self.handle(self.model.replay(), HIT_COMMAND_STAGE)
            if granted is None and self.ll_queue:
                op, line = self.ll_queue[0]
                set_index = self.model.split(line)[0]
                if set_index not in busy:
                    events = self.model.request(op, line, 0, LL)
                    granted = set_index
                    others_won = True
                    self.lookups += 1
                    if events is not None:
                        self.ll_queue.popleft()
                        self.handle(events, HIT_COMMAND_STAGE)

        # ready is low in the next cycle when another source lost to the home agent
        self.home_held = others_waiting
        self.others_age = self.others_age + 1 if others and not others_won else 0

        self.busy_sets.append(granted)
        self.busy_sets.popleft()
        self.occupancy.append(len(self.model.pending))
        self.cycle += 1

    def evict(self, victim, line):
        try:
            index = self.resident.index(victim)
        except ValueError:
            return
        self.resident[index] = line

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        return self


def workload(args):
    cycles = args.cycles
    saturated = Workload(FILL_DELAY, entries=args.entries, offered=None, seed=args.seed).run(cycles)
    slots = saturated.lookups + saturated.writes
    print("workload: %.0f%% READ hits, %.0f%% probes, fill delay T = %d, DRAM %d cycles, %d cycles, seed %d"
          % (HIT_SHARE * 100, PROBE_SHARE * 100, FILL_DELAY, DRAM_LATENCY, cycles, args.seed))

    reads = 10
    hits = round(reads * HIT_SHARE)
    misses = reads - hits
    # each tag write leaves one more slot empty while ha_req_ready recovers
    budget_slots = hits + misses + misses + misses + misses
    budget_retired = reads + misses
    print("budget without probes: %d slots for %d retired requests, ceiling %.2f per cycle"
          % (budget_slots, budget_retired, budget_retired / budget_slots))
    print("saturated: %d lookups, %d tag writes, %d retired, %d RETRY" % (saturated.lookups, saturated.writes,
                                                                       saturated.retired, saturated.retries))
    hits = saturated.statuses[(HA, HIT)]
    reads_seen = hits + saturated.statuses[(HA, MISS)]
    print("READ hit share %.3f, probes %d" % (hits / max(reads_seen, 1),
                                             sum(n for (port, _), n in saturated.statuses.items() if port == LL)))
    print("slots per retired request %.3f" % (slots / max(saturated.retired, 1)))
    print("retired_per_kcycle ceiling %.0f" % (1000.0 * saturated.retired / cycles))
    print("mean pending entries at saturation %.1f of %d" % (sum(saturated.occupancy) / cycles, args.entries))

    read_rate = TARGET_PER_CYCLE * reads / budget_retired
    print("entry hold: hit %d cycles, miss %d + T cycles" % (HIT_HOLD, MISS_HOLD))
    constant = read_rate * (HIT_SHARE * HIT_HOLD + (1 - HIT_SHARE) * MISS_HOLD)
    slope = read_rate * (1 - HIT_SHARE)
    print("entries needed at %.2f retired per cycle: %.1f + %.3f T" % (TARGET_PER_CYCLE, constant, slope))
    print("%6s %10s %10s %10s" % ("T", "formula", "mean", "p99.9"))
    offered = TARGET_PER_CYCLE * reads / budget_retired / (1 - PROBE_SHARE)
    for delay in (20, 40, 80, 160):
        run = Workload(delay, entries=4096, offered=offered, seed=args.seed).run(cycles)
        ordered = sorted(run.occupancy[cycles // 10:])
        print("%6d %10.1f %10.1f %10d" % (delay, constant + slope * delay, sum(ordered) / len(ordered),
                                          ordered[int(len(ordered) * 0.999)]))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--workload", action="store_true")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--entries", type=int, default=48)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not (args.selftest or args.workload):
        parser.error("give --selftest or --workload")
    status = 0
    if args.selftest:
        status |= selftest()
    if args.workload:
        status |= workload(args)
    return status


if __name__ == "__main__":
    sys.exit(main())
