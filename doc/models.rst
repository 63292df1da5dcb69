Protocol models
===============

The ordering and replay rules of the slice were model-checked with Rumur before
the protocol RTL was written. Two Murphi models are kept in ``model/``. The
messages model treats each lookup as one atomic step and checks the exchange
between the home agent, the link layer, the slice and the DRAM controller. The
pipeline model steps the lookup stages P0 to P4 one clock at a time, with the
tables that they read and write. ``make model`` generates, compiles (``-O2
-mcx16``) and runs both on four threads, and fails when a run reports an error,
leaves a cover point unreached or passes the five-minute limit. Rumur itself is
installed by the top level. ``model/rac_ref.py`` is the transaction-level
reference model that the testbench scores against.

Both models use the same environment. The home agent sends a bounded number of
READs and WRITEBACKs and one FILL after each MISS. The link layer sends a bounded
number of INVALIDATE and SHARE probes. The DRAM controller completes the
outstanding commands in any order, and a command takes effect on the frame when
it completes. Each WRITEBACK carries a new data version, so every copy of a line
can be compared with the newest one. Fields that no state uses are undefined, so
idle tables add no states.

Properties
----------

Each model checks the same four groups. Invariants and assertions are checked in
every state, and the liveness property in every state reached.

.. list-table::
   :header-rows: 1

   * - Group
     - Property
   * - Ownership
     - At most one pending entry per line. A frame is held by at most one miss.
       The deferred slots on the lists and the free list add up to the queue size
       (pipeline). A line hits
       in at most one frame (pipeline).
   * - Data
     - A READ hit returns the newest version of its line. A probe that is
       answered with data carries the newest version, and one answered without
       data leaves the home node holding it. A DIRTY victim's read returns the
       victim's newest version, so no write reached the frame first. A FILL
       carries the newest version.
   * - Order
     - Responses to one line leave in the order in which the requests reached
       the lookup stage. A FILL arrives only for an entry waiting for it, and a
       second MISS for a line with a FILL owed is an error.
   * - Deadlock
     - From every state a state can be reached in which all queues, entries and
       deferred slots are empty (Rumur ``liveness``). A state with no enabled
       rule is an error.

Cover points confirm that the review cases are reached: a FILL that finds a READ
deferred behind its miss (R1), a SHARE deferred behind a DIRTY victim read (R4)
and, in the pipeline model, a replay read held by a deferral write (R8).

Messages model
--------------

``model/messages.m`` has two lines that share one frame, so every miss evicts the
other line. The slice takes one request, probe, replay or completion per step.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Lines, frames
     - 2, 1
   * - Pending entries, deferred slots
     - 3, 2
   * - Home-agent queue
     - 2
   * - READs and WRITEBACKs, probes
     - 4, 2

It holds the tag array, the DRAM contents, the pending entries with their
deferred lists, the owner hand-over, the victim entry of a DIRTY eviction (R4),
the FILL that proceeds as owner of its miss (R1), and the RETRY cases.

Pipeline model
--------------

``model/pipeline.m`` has one clock rule. In each cycle P4 finishes the lookup
that reached it, P3 sends a read hit's DRAM command, one DRAM completion is taken,
the stages shift, P0 grants one source, P1 reads the tags and the reserved frames,
and a handed-over entry reads its head waiter from the deferred queue if the
port is free. Requests, probes and DRAM completions arrive between clock edges.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Sets, ways, lines
     - 1, 2, 3 (all lines in one set, R3)
   * - Pending entries, deferred slots
     - 2, 2 (R2)
   * - Input queues, replay queue, tag write queue
     - 1 entry each
   * - READs and WRITEBACKs, probes
     - 4, 1
   * - Replacement
     - one tree bit per set, pointing away from the last way touched

The tables are the pending table (line, job, frame, victim link, list head and
tail), the deferred queue with payloads in one single-port SRAM and links and
free list in flops, the tag write queue and the tag array. The stalls and
bypasses are those of the specification and no others:

#. Line hazard at P0 against every valid entry, including one allocated in the
   cycle before. A FILL that finds its miss waiting proceeds as owner.
#. Set hazard against P1 to P4 and the tag write queue.
#. Tag writes take the lookup slot and win it, except that a home-agent request
   that lost P0 once wins the next cycle.
#. Owner hand-over through a replay read and the replay queue, ahead of probes
   and new requests.
#. The deferral write has the deferred-queue port, and a replay read waits.
#. RETRY for a READ or WRITEBACK without two free entries, without a deferred
   slot when it must wait, or without an eligible victim. A probe in the same
   position waits in its queue.

``make model`` also runs two further sizes of the same file, generated by
``sed``: three pending entries with three requests, and two sets of one way each,
in which two lookups to different sets are in flight at once.

Runs
----

Figures from ``make model`` on four threads. The time is Rumur's exploration
time. The liveness proof that follows adds about as much again, and the four
runs take 146 s in all.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages
     - 559,046
     - 1,654,400
     - 11 s
     - pass
   * - pipeline
     - 1,975,261
     - 3,533,248
     - 33 s
     - pass
   * - pipeline, three entries
     - 983,791
     - 1,839,544
     - 20 s
     - pass
   * - pipeline, two sets
     - 2,082,935
     - 3,752,450
     - 38 s
     - pass

The pipeline model with three entries and four requests explored 16 million
states and did not finish its liveness proof within five minutes, so it was cut
to three requests. The messages model with three lines in two frames passed once
in 54 s (2.9 million states) and is not part of ``make model``.

``make model-bad-case`` runs ``tests/cases/model/pipeline_fill_deferred.m``, a
copy of the pipeline model in which a FILL is deferred behind its own miss. The
runner must reject it, and it does, with the liveness property violated.

What the models leave out
-------------------------

- Tag check bits, correctable and uncorrectable errors, and DRAM completions with
  an error.
- Resets, the reset sweep, the DFI crossings and their latency, and APB.
- Response back-pressure and response credits. Responses leave at once.
- Queue depths of the RTL. Input queues hold one request, the tag write queue
  one write.
- Eight-way tree pseudo-LRU. The pipeline model has one tree bit per set.
- Fairness. The liveness property asks that the tables can drain, not that every
  request is served, so a request that is answered RETRY again and again is not
  found. The eight-cycle hit latency is not checked.
- Order between the home-agent and link-layer responses as seen outside the
  slice. Only the order of answers per line inside the slice is checked.

Rules found
-----------

Each rule below was needed to pass a model and must be stated in the
specification. Traces of the failing runs are kept under ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - The DRAM write of a WRITEBACK miss with a DIRTY victim is sent only after
       the victim read completes.
     - Counterexample 1.
   * - The DRAM write of a FILL is sent only after the read of a DIRTY victim of
       its frame completes. The MISS is still sent at once.
     - Counterexample 2.
   * - A replayed READ or WRITEBACK that misses, has a DIRTY victim and finds no
       free entry for it is answered RETRY and passes its entry on.
     - Counterexample 3. Replays take no entry of their own, so the two-entry
       rule at P0 does not cover them.
   * - Every frame held by a pending entry is reserved, whatever the entry's DRAM
       access (read or write). The next owner of a handed-over entry keeps its
       frame unless the line left it (a victim read or an INVALIDATE).
     - Counterexamples 4 and 5.
   * - A P0 candidate held by the set hazard is skipped by the arbiter, also when
       it is a home-agent request that lost P0 once.
     - Counterexample 7.
   * - A DRAM completion that needs a tag write waits while the tag write queue
       is full. A tag write from P4 has priority.
     - Both push into one queue, and the queue must never overflow.
   * - A FILL is ordered with the miss it completes, not at its own arrival, so
       FILL_DONE may precede the answers of requests deferred behind the miss.
     - The FILL overtakes the requests deferred behind its miss (R1), so an
       order taken at its own arrival cannot hold.
   * - A RETRY response has no place in the line order.
     - A RETRY can leave before the answer to an older request to its line.
   * - The home agent sends exactly one FILL for each MISS.
     - An entry waiting for a FILL that never comes is never freed.

Counterexamples
---------------

#. WRITEBACK B fills the frame DIRTY. WRITEBACK A misses, takes that frame with
   B as a DIRTY victim, and sends the victim read and its own write together. The
   DRAM controller completes the write first, and B's victim read returns A.
#. READ A misses with DIRTY victim B and is answered MISS at once. The FILL of A
   arrives while B's read is outstanding, and its write completes first.
#. WRITEBACK B evicts DIRTY A. A READ of A waits behind A's victim entry and an
   INVALIDATE of B behind B's WRITEBACK. Both entries are handed over, and the
   READ of A replays, misses, and finds B DIRTY with no entry free for B's victim
   read.
#. With three entries: an INVALIDATE waits behind WRITEBACK A. When the write
   completes, the entry passes to the probe without its frame, a READ of another
   line takes A's frame as a DIRTY victim, and A gets a second entry.
#. With only reads reserving frames: WRITEBACK A hits a CLEAN frame and its write
   is in flight. WRITEBACK B misses and takes the same frame as a CLEAN victim,
   with no victim read. A's newest data is lost, and an INVALIDATE of A finds the
   frame reserved for B and is answered without data.
#. The pipeline model's first ownership invariant (a line valid in at most one
   frame) failed. A DIRTY victim keeps its tag until the FILL's tag write, and a
   replayed WRITEBACK of the victim line wrote the line into the other way
   meanwhile. No lookup can hit the old copy, because its frame is reserved and
   then covered by the set hazard on the tag write queue. The invariant is now
   stated over frames that are neither reserved nor waiting in the tag write
   queue, and the RTL assertion must be stated the same way.
#. With a home-agent request that lost P0 once taking the slot even while held
   by the set hazard, the tag write queue stayed full, and a probe's tag write
   from P4 overflowed it.

The design review cases were also checked by breaking the rule that each one
added and seeing the model fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Rule removed
     - Failure
   * - R1
     - a FILL defers behind its own miss
     - liveness violated (both models)
   * - R2
     - READ and WRITEBACK wait instead of RETRY
     - liveness violated
   * - R3
     - no reserved frames
     - a frame held by two misses
   * - R4
     - no entry for a DIRTY victim
     - SHARE answered without data while the slice holds the newest copy
   * - R7
     - no set hazard
     - a FILL with stale data (two misses chose one frame)

R8 is held by construction: the deferred-queue port is one resource per cycle,
and the cover point shows a replay read waiting for a deferral write.

Three faults of the models themselves were found on the way and fixed: the home
agent sent a second FILL, a WRITEBACK that was then answered RETRY had already
set the newest version, and the first form of the hand-over rule read the tag
array instead of the entry's job, which missed a tag write still in its queue.

Reference model
---------------

``model/rac_ref.py`` (standard library only) holds the tag array with its states
and tree pseudo-LRU, the pending entries, deferral and owner hand-over, the
responses and the DRAM commands, with the rules above. ``python3
model/rac_ref.py --selftest`` runs its own cases (R1, R3, R4, the resource
RETRYs, an unexpected FILL, the tree). ``python3 model/rac_ref.py --workload``
counts lookup slots on the workload of the interface (70% READ hits, FILLs 40
cycles after each MISS, 5% probes, DRAM 60 cycles), with one lookup per cycle,
the set hazard, and tag writes in the lookup slot.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Budget without probes
     - 16 slots for 13 retired requests, 0.81 per cycle
   * - Slots per retired request, saturated, 48 entries
     - 1.37 (includes probes and RETRYs)
   * - Retired per 1,000 cycles, saturated, 48 entries
     - 728
   * - Entries needed at 0.6 retired per cycle
     - 34.8 + 0.138 T

Mean and 99.9th-percentile occupancy of the pending table at 0.6 retired per
cycle, with the table unbounded:

.. list-table::
   :header-rows: 1

   * - T (cycles)
     - Formula
     - Mean
     - 99.9th percentile
   * - 20
     - 37.6
     - 35.5
     - 47
   * - 40
     - 40.3
     - 38.3
     - 51
   * - 80
     - 45.9
     - 44.0
     - 58
   * - 160
     - 57.0
     - 55.0
     - 71

At T = 40 the mean need is well inside 48 entries, but the 99.9th percentile is
51, so some READs are answered RETRY at the target rate. These figures use fixed
entry hold times (73 cycles for a hit, 81 + T for a miss) and are estimates.
