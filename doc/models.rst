Protocol models
===============

The ordering and replay rules of the slice were model-checked with Rumur before
the protocol RTL was written. Two Murphi models are kept in ``model/``. The
messages model treats each lookup as one atomic step and checks the exchange
between the home agent, the link layer, the slice and the DRAM controller. The
pipeline model steps the lookup stages P0 to P4 one clock at a time, with the
tables that they read and write. ``make model`` generates, compiles (``-O2
-mcx16``) and runs both on four threads, and fails when a run reports an error,
leaves a cover point unreached or passes the five-minute limit. The base runs
hold the agents to the conditions of the interface, the two that
counterexamples 16 and 17 called for included (``EARLIER_PROBES`` and
``FILL_COUNTS``), and a second run of each without those two must stop on its
deadlock. It also runs
both models with the line refusal switched off (``LINE_REFUSAL`` false), and
fails unless each of them stops on the order of first sending, and the messages
model with completions that wait for room in both response queues
(``OWED_RESPONSES`` false), which must stop on a deadlock. Both models also run
with the enable of release 1.1 that software can change, and three runs of the
messages model with one rule of the enable left out must stop on their errors
(see Enable). Rumur itself is installed by the top level. ``model/rac_ref.py``
is the transaction-level reference model that the testbench scores against.

Both models use the same environment. The home agent sends a bounded number of
READs and WRITEBACKs and one FILL after each MISS. It takes each RETRY in a step
of its own, so more requests can reach the line between a refusal and its take.
From the take on it sends no READ or WRITEBACK to that line until every one it
has sent there is answered. It then sends the refused ones again, unchanged and
in the order in which it first sent them, ahead of any new request to the line.
FILLs go on meanwhile. The link layer sends a bounded
number of INVALIDATE and SHARE probes. The DRAM controller completes the
outstanding commands in any order, and a command takes effect on the frame when
it completes. Each WRITEBACK carries a new data version, so every copy of a line
can be compared with the newest one. Fields that no state uses are undefined, so
idle tables add no states.

Every response takes a slot in the response queue of its port, which holds two
home-agent responses and one link-layer response. A port that is not held takes
each response at once, except that the home agent takes each RETRY in a step of
its own, in any order. The home agent sends a FILL only after it has taken the
MISS. The slice side of the response path follows the specification:

- A new READ, WRITEBACK or probe is granted P0 (in the messages model, enters)
  only with credit in its response queue, which is the free space less a slot
  for every new READ, WRITEBACK or probe in P1 to P4. FILLs and replays need no
  credit and hold none. The home agent sends no unexpected FILL (one would be an
  error of the model), so the FILL error register stays empty and is left out.
- DRAM completions are taken whatever the response queues hold. A completion
  whose port has no credit leaves its response in the entry, which then owes it.
  An entry owes at most one response per port. An entry that owes a response is
  not freed.
- An entry passes to its head waiter when it owes nothing on the waiter's port,
  whatever the credit. The replay's own answer (RETRY, MISS, PRB_MISS or
  PRB_CLEAN) is queued when its port has credit and is owed by the entry
  otherwise.
- An owed response is queued when its port has credit. The pipeline model does
  this in a cycle without a completion, lowest entry first, and the home-agent
  port first within an entry.
- At most ``PROBE_LIMIT`` probes are between their lookup and the queuing of
  their answer, and a READ or WRITEBACK defers only while more than
  ``PROBE_LIMIT`` deferred slots are free. ``PROBE_LIMIT`` is 1 in both models,
  and 2 in the link-layer run.

The agents may hold their response ready low. In the messages model the home
agent may hold ``ha_rsp_ready`` until the link layer has taken the answer to a
given probe, and in a second run the link layer may hold ``ll_rsp_ready`` until
the home agent has taken the response to a given READ or WRITEBACK. The
pipeline model has the home-agent hold only. One hold is in force at a time.
While it lasts the holding agent takes nothing from its queue. The home agent
holds only while the conditions of the interface are met, in this form:

- The probe's line has at most one READ or WRITEBACK unanswered, counting one
  whose response waits in the queue. While the hold lasts the home agent sends
  that line a READ or WRITEBACK only when it has none unanswered.
- If the probe is queued or deferred behind an entry that waits for its FILL,
  the home agent has taken that MISS, and sends the FILL before any other
  request.
- A FILL sent while a READ or WRITEBACK is unanswered is late if more than
  ``HA_RSP_DEPTH`` of the home agent's requests other than the FILL are then
  unanswered, FILLs whose FILL_DONE it has not taken included. The probe may not
  wait for a late FILL. The interface allows seven of eight, because the slice
  grants a slot only while two are free, and the models count credit exactly,
  so their equivalent is the full depth (2).

A lookup can break the first two conditions after the hold began, for example a
READ of the probe's line that misses ahead of the probe. The hold then ends at
once, because the interface promises nothing beyond that point and an agent
that kept holding could stall the slice for a reason of its own. The link layer
holds only while the request's line has at most one probe unanswered, and sends
that line a probe meanwhile only when it has none unanswered.

With ``EARLIER_PROBES`` the home agent meets the conditions also for every
probe sent before the held one and not yet answered, and with ``FILL_COUNTS``
a FILL to the probe's line counts as one of its unanswered requests until its
FILL_DONE is queued. The interface asks for both (counterexamples 16 and 17),
and both constants are true in the committed models.

Enable
------

Both models hold the core's copy of ``CTRL.enable``, which software can change
``ENABLE_CHANGES`` times. While the copy is 0 the home agent can send a request
only while some pending entry waits for its FILL, which is ``ha_req_ready`` as
the interface gives it. A READ or WRITEBACK sent while the copy is 0 is marked
in the home-agent queue, as the RTL marks it, and is answered RETRY at its
lookup without changing anything. That RETRY is taken and the request sent again
like any other, so the line refusal and the home agent's duties hold for its
line. FILLs and probes are handled as usual, and requests sent while the copy
was 1 go on to their commands and answers after it falls.

The writer had to decide these points:

- The copy starts at 0 or at 1 and changes at most twice. From 0 it can rise
  and fall again, so a slice disabled for good after traffic is among the
  cases. From 1 it can fall and rise, so the requests refused meanwhile are
  sent again and take effect. A bound that always allowed one more rise would
  hide every deadlock of a disabled slice, because the liveness property asks
  only that the tables can drain. The base runs have ``ENABLE_CHANGES`` 0, and
  the copy then stays 1.
- While the copy is 0 the tables count as drained with READs and WRITEBACKs
  still refused and kept by the home agent, which has no way to send them.
  Every entry, queue and deferred slot must still empty and every probe be
  answered.
- A request is marked when it is sent, which is the edge at which the RTL
  takes it into its queue. ``ha_req_ready`` follows the copy and the waiting
  entries at once in the models, one cycle late in the RTL. The request that
  the RTL can take in that cycle is marked and refused like any other taken
  while the copy is 0.
- The home agent may hold ``ha_rsp_ready`` while the slice is disabled, under
  the same conditions as before. The link layer holds only for a request that
  the slice has taken, and that request is answered whatever the copy holds,
  with RETRY if need be. A hold for a request that waits at the closed port
  (R29) is left out, since the interface gives the hold conditions for an
  enabled slice only.

Three constants switch a rule off for the runs that must fail.
``FILL_OPENS_PORT`` false closes the port while the copy is 0 even when an
entry waits for its FILL. ``FILL_BEHIND_RETRY`` true lets the home agent send
a FILL only while no refused request of its line waits to be sent again, which
is a home agent that keeps one order per line, FILLs included.
``DISABLED_RETRY`` false looks up a request taken while the copy is 0 as if it
had been taken while it was 1.

Properties
----------

Each model checks the same five groups. Invariants and assertions are checked in
every state, and the liveness property in every state reached.

.. list-table::
   :header-rows: 1

   * - Group
     - Property
   * - Ownership
     - At most one pending entry per line. A frame is held by at most one miss.
       A DIRTY victim always finds a free entry. The deferred slots on the lists
       and the free list add up to the queue size (pipeline). A line hits in at
       most one frame (pipeline).
   * - Data
     - A READ hit returns the newest version of its line. A probe that is
       answered with data carries the newest version, and one answered without
       data leaves the home node holding it. A DIRTY victim's read returns the
       victim's newest version, so no write reached the frame first. A FILL
       carries the newest version.
   * - Order
     - READs and WRITEBACKs to one line take effect, and are answered other
       than RETRY, in the order in which the home agent first sent them.
       Responses to one line are queued on each port in the order in which the
       requests reached the lookup stage. The order between the two ports is
       free. A FILL arrives only for an entry waiting for it, and a second MISS
       for a line with a FILL owed is an error.
   * - Deadlock
     - From every state, a held port included, a state can be reached in which
       all queues, entries, deferred slots and response queues are empty, no
       hold is in force and every READ and WRITEBACK, refused ones included, has
       been answered other than RETRY (Rumur ``liveness``). While the copy of
       the enable is 0, a request that the home agent keeps to send again
       counts as answered. A state with no enabled rule is an error.
   * - Enable
     - No pending entry has a DRAM command outstanding for a READ or WRITEBACK
       that was taken while the copy of the enable was 0, nor for the victim
       read or FILL of its miss.

Cover points confirm that the review cases are reached: a FILL that finds a READ
deferred behind its miss (R1), a SHARE deferred behind a DIRTY victim read (R4)
and, in the pipeline model, a replay read held by a deferral write (R8). Three
more cover the line refusal (R13):

- A READ or WRITEBACK refused after an earlier RETRY to its line, while its
  line has no entry and a new request would find enough free entries (WRITEBACK
  A refused for want of entries, READ A sent next, an entry freed in between).
- A READ or WRITEBACK refused because it was in the intake queue when the home
  agent took the RETRY of its line.
- A waiter refused behind a refused owner.

These three are cover statements inside the rules, so they add no states.

Messages model
--------------

``model/messages.m`` has two lines that share one frame, so every miss evicts the
other line. The slice takes one request, probe, replay or completion per step.
With two lines at most two entries are in use, one per line, so the model has
two entries. A READ or WRITEBACK then finds too few free entries whenever the
other line has one, and a replay can find none.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - Lines, frames
     - 2, 1
   * - Pending entries, deferred slots
     - 2, 2
   * - Home-agent queue
     - 2
   * - Response queues (home agent, link layer)
     - 2, 1
   * - READs and WRITEBACKs, probes
     - 4, 2

It holds the tag array, the DRAM contents, the pending entries with their
deferred lists, the owner hand-over, the victim entry of a DIRTY eviction (R4),
the FILL that proceeds as owner of its miss (R1), the RETRY cases and the line
refusal.

Pipeline model
--------------

``model/pipeline.m`` has one clock rule. In each cycle P4 finishes the lookup
that reached it, P3 sends a read hit's DRAM command, one DRAM completion is taken,
the stages shift, P0 grants one source, P1 reads the tags and the reserved frames,
and a handed-over entry reads its head waiter from the deferred queue if the
port is free. Requests, probes, DRAM completions and the home agent's take of a
RETRY happen between clock edges. Lines are a Rumur scalarset, so states that
differ only in the naming of lines are explored once. This divides the states
of the base size by about six.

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
   * - Response queues (home agent, link layer)
     - 2, 1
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
#. Set hazard against P1 to P4 and the tag write queue. A lookup refused at P0
   goes on to P4, where its RETRY is queued, and holds its set until then.
#. Tag writes take the lookup slot. A home-agent request wins it, then the tag
   write queue, then replays, then probes. With a tag write queue of one entry,
   the room rule grants a lookup only while that queue is empty. After an
   eligible replay or probe has lost the slot to the home agent, the home agent
   offers nothing until the next cycle. A probe is eligible only with credit,
   room under the probe limit, and a spare entry or, if it must wait, a free
   deferred slot.
#. Owner hand-over through a replay read and the replay queue, ahead of
   probes. The replay read waits only for the entry to owe nothing on the
   waiter's port.
#. The deferral write has the deferred-queue port, and a replay read waits.
#. Response credit. A new READ, WRITEBACK or probe is granted P0 only with
   credit in its response queue. A FILL needs none, and a replay's answer at P4
   is owed when its port has no credit.
#. RETRY for a READ or WRITEBACK without two spare entries, without more than
   ``PROBE_LIMIT`` free deferred slots when it must wait, or without an
   eligible victim. A spare entry is a free one that no READ or WRITEBACK in P1
   to P4 may still take for a DIRTY victim. A replayed READ or WRITEBACK needs
   one spare entry. A probe needs one too, a free deferred slot if it must wait,
   and room under the probe limit, else it waits in its queue.
#. Line refusal. P0 refuses a new READ or WRITEBACK whose line has a RETRY that
   the home agent has not taken, or that was in the intake queue when the home
   agent took a RETRY for its line. An owner refused at P3 or at its replay
   marks its entry, and the READs and WRITEBACKs behind it are refused as they
   replay, until the entry is freed.

The RTL of release 1.3.1 ends that refusal earlier, when a READ or WRITEBACK
that reached P0 after the refused owner's RETRY was queued joins the entry's
list (specification, Line refusal). Both models keep the rule above, and
neither was run with the RTL's.

The age turn is not modelled. With a one-entry tag write queue a replay or
probe is not eligible while a tag write waits, so it never loses P0 to the tag
write queue, and it loses to the home agent for at most one cycle.

``make model`` also runs two further sizes of the same file, generated by
``sed``: three pending entries without the hold, and two sets of one way each
with three requests, in which two lookups to different sets are in flight at
once.

Runs
----

Figures from ``make model`` on four threads at commit ``0eb7b5e``, with the
reviewed rules and the interface's hold conditions, counterexamples 16 and 17
included. Each time is the whole run of the verifier, of which the liveness
proof takes most. The whole target took 28 minutes, compilation included,
while other jobs kept the machine's load average between 5 and 13. An earlier
attempt at the same commit stopped at its first run, the messages base run,
when it passed the five-minute limit under a load average of about 13. The base
runs of both models and the pipeline run without the condition of
counterexample 17 take 259 s to 279 s, so a slower or busier machine can take
them past the limit, and such a run fails.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - messages (home agent holds)
     - 6,264,891
     - 20,840,389
     - 268 s
     - pass
   * - messages, link layer holds, two probes, four slots, three requests
     - 427,941
     - 1,411,967
     - 14 s
     - pass
   * - pipeline (home agent holds)
     - 6,418,336
     - 15,669,302
     - 259 s
     - pass
   * - pipeline, three entries, no hold
     - 5,132,700
     - 11,585,417
     - 210 s
     - pass
   * - pipeline, two sets
     - 1,166,198
     - 2,599,586
     - 46 s
     - pass
   * - messages, enable, three requests
     - 2,394,216
     - 8,436,436
     - 80 s
     - pass
   * - messages, link layer holds, enable
     - 2,768,314
     - 10,444,714
     - 83 s
     - pass
   * - pipeline, enable, three requests
     - 1,689,803
     - 4,633,244
     - 48 s
     - pass
   * - messages, no line refusal
     - 729
     - 1,253
     - 0 s
     - order error, as required
   * - pipeline, no line refusal
     - 33,022
     - 66,239
     - 0 s
     - order error, as required
   * - messages, completions wait for both queues
     - 157,489
     - 383,996
     - 0 s
     - deadlock, as required
   * - messages, without the conditions of counterexamples 16 and 17
     - 110,163
     - 265,761
     - 0 s
     - deadlock, as required
   * - pipeline, without the condition of counterexample 17
     - 6,502,586
     - 15,896,780
     - 279 s
     - liveness violated, as required
   * - messages, enable, port closed with a FILL owed
     - 1,097
     - 2,094
     - 0 s
     - deadlock, as required
   * - messages, enable, FILL kept behind a refused request
     - 262,693
     - 680,395
     - 1 s
     - deadlock, as required
   * - messages, enable, no RETRY for requests taken while disabled
     - 49,261
     - 114,301
     - 0 s
     - DRAM invariant failed, as required

The summary that ``make model`` printed:

.. code-block:: text

   model messages: PASS, 6264891 states, 20840389 rules fired in 268s.
   model messages_link_holds: PASS, 427941 states, 1411967 rules fired in 14s.
   model pipeline: PASS, 6418336 states, 15669302 rules fired in 259s.
   model pipeline_three_entries: PASS, 5132700 states, 11585417 rules fired in 210s.
   model pipeline_two_sets: PASS, 1166198 states, 2599586 rules fired in 46s.
   model messages_enable: PASS, 2394216 states, 8436436 rules fired in 80s.
   model messages_link_holds_enable: PASS, 2768314 states, 10444714 rules fired in 83s.
   model pipeline_enable: PASS, 1689803 states, 4633244 rules fired in 48s.
   model messages_no_refusal: expected error found, 729 states, 1253 rules fired in 0s.
   model pipeline_no_refusal: expected error found, 33022 states, 66239 rules fired in 0s.
   model messages_completions_wait: expected error found, 157489 states, 383996 rules fired in 0s.
   model messages_hold_as_before: expected error found, 110163 states, 265761 rules fired in 0s.
   model pipeline_hold_as_before: expected error found, 6502586 states, 15896780 rules fired in 279s.
   model messages_enable_port_closed: expected error found, 1097 states, 2094 rules fired in 0s.
   model messages_enable_fill_behind_retry: expected error found, 262693 states, 680395 rules fired in 1s.
   model messages_enable_no_retry: expected error found, 49261 states, 114301 rules fired in 0s.

The runs that must fail stop at the first error, and the number of states
explored before it varies with the threads from one run to the next.

In ``messages_completions_wait`` WRITEBACK B misses an empty frame and its
write is sent. The link layer sends INVALIDATE B, and the home agent holds
``ha_rsp_ready`` until it is answered, with the WRITEBACK as the one request to
B unanswered, as the interface allows. Two READs of A are answered RETRY, the
first for want of two free entries and the second by the line refusal, and the
two RETRYs fill the home-agent queue. INVALIDATE B waits behind B's entry. The
write completes in DRAM, but the completion waits for room in the home-agent
queue, which the hold keeps full, so the probe is never answered.

The pipeline model with ``OWED_RESPONSES`` false, in a version in which a FILL
needed no credit, violated the liveness property when run by hand on four
threads (4,108,914 states, 200 s). It is left out of ``make model`` because its
clock rule always fires, so the fault shows only in the liveness proof at the
end of the run.

The messages model runs each hold alone. With one probe the link-layer hold
cannot build the case in which a READ waits behind a waiting probe, because the
READ then finds no deferred slot beyond the probe's reserve, so that run has two
probes and four slots. It also has three requests, which still build
counterexample 15. With four requests and the interface's condition, the
exploration reached 8.7 million states in 68 s and the liveness proof was not
finished at the five-minute limit (run by hand on four threads).

With three entries, three requests never reach the line refusal, because a READ
or WRITEBACK refused for want of entries needs two other entries in use. That
size therefore runs with four requests, and without the hold, which the base
size covers. With the hold it explored about ten million states in 95 s, and
its liveness proof was not finished at the five-minute limit (run by hand on
four threads, in a version in which a FILL needed no credit). The two-set size is cut to three
requests. Before the response ports were modelled, four requests explored 11.5
million states in 88 s before the liveness proof, which takes four to five
times the exploration at the other sizes. The cut leaves out the two-set cases
that need four READs and WRITEBACKs, such as a refused request with two more to
its line behind it while a lookup of the other set is in flight. Every cover
point is still reached at every size without the enable.

The enable runs have three requests, and the link-layer one the size of
``messages_link_holds``. With software changing the enable once, the messages
model at three requests explored 1,349,286 states in 42 s, and with two changes
2,394,216, against 420,091 without the enable (run by hand on four threads).
The pipeline model at three requests does not reach the cover point of a
waiter refused behind a refused owner, so ``pipeline_enable`` is generated
without it and reaches every other one. The messages model reaches all of its
cover points with the enable.

What the models leave out
-------------------------

- Tag check bits, correctable and uncorrectable errors, and DRAM completions with
  an error.
- Resets, the reset sweep, the DFI crossings and their latency, and APB.
- The order in which an agent takes its responses. Both queues are taken in
  any order, of which the order of the queue is one. An agent that holds no
  ready takes every response at once except a RETRY, so a ready held low at
  random is covered only by the RETRYs that wait in the queue and by the holds
  above.
- The spare slot of the credit rule, the two completion stages through which an
  owed response is queued, and the ports in turn. Credit is counted exactly, an
  owed response is queued in one step, and the pipeline model serves the
  home-agent port first within an entry.
- Eight probes and eight reserved deferred slots. The models allow one of each,
  and the link-layer run of the messages model two.
- The FILL error register and unexpected FILLs, which the home agent never
  sends. The age turn, which a one-entry tag write queue never needs.
- The interface's conditions on a held port in their exact form. A condition
  that a lookup breaks ends the hold at that step, and the bound on late FILLs
  is scaled to the model's exact credit, as described above.
- A held link-layer port in the pipeline model, where the single probe cannot
  fill the link-layer queue, and any hold at the three-entry size.
- A request written into the intake queue in the cycle in which the home agent
  takes a RETRY of its line. Steps are atomic, so a request is either queued
  before the take or sent after it.
- A READ or WRITEBACK that must wait behind a pending entry needs no free entry
  in the models, where the slice asks for two. With two entries the models would
  otherwise never defer one.
- Queue depths of the RTL. Input queues hold one request, the tag write queue
  one write.
- The DRAM command queue's turn at the crossing, a cycle in which P0 grants no
  lookup. In the models a DRAM command is outstanding as soon as it is sent.
- Eight-way tree pseudo-LRU. The pipeline model has one tree bit per set.
- Fairness. The liveness property asks that the tables can drain, not that every
  request is served, so a request that is answered RETRY again and again is not
  found. The eight-cycle hit latency is not checked.
- Order between the home-agent and link-layer responses. It is free, and only
  the order of one line's responses on each port is checked, when they are
  queued.
- The APB side of the enable: ``CARVE_BASE`` and the flag that its write sets,
  the lock on the core's base, the copy's way from the APB registers, and a
  request taken while a write of ``CTRL`` is in flight (R28, R32 and R33). The
  models change the core's copy directly.
- The one-cycle lag of ``ha_req_ready`` behind the copy of the enable and
  behind the last entry that waits for a FILL.
- A link-layer hold for a request that waits at the closed port (R29), which
  lasts until the enable is set.
- More than two changes of the enable, and the enable at four requests, at
  three entries and with two sets. With the enable the messages model at three
  requests has 5.7 times the states that it has without it (2,394,216 against
  420,091, run by hand). By the same ratio four requests would need about 36
  million states, far past the five-minute limit, so they were not run. The pipeline enable run at three requests
  cannot reach the cover of a waiter refused behind a refused owner, and the
  generated file leaves it out.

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
   * - A replayed READ or WRITEBACK is looked up only with a spare entry for a
       possible DIRTY victim, else it is answered RETRY and passes its entry on.
     - Counterexample 3. Replays take no entry of their own, so the two-entry
       rule at P0 does not cover them. With the check at P0 no lookup in either
       model finds a DIRTY victim without a free entry.
   * - A probe needs one free entry beyond the victims that READs and WRITEBACKs
       in P1 to P4 may still take.
     - Counterexample 8. The specification asks for one free entry only.
   * - Every frame held by a pending entry is reserved, whatever the entry's DRAM
       access (read or write). The next owner of a handed-over entry keeps its
       frame unless the line left it (a victim read or an INVALIDATE).
     - Counterexamples 4 and 5.
   * - A P0 candidate held by the set hazard is skipped by the arbiter, also when
       it is the home-agent request, which otherwise wins P0.
     - Counterexample 7.
   * - A DRAM completion that needs a tag write waits while the tag write queue
       is full. A tag write from P4 has priority.
     - Both push into one queue, and the queue must never overflow.
   * - A FILL is ordered with the miss it completes, not at its own arrival, so
       FILL_DONE may precede the answers of requests deferred behind the miss.
     - The FILL overtakes the requests deferred behind its miss (R1), so an
       order taken at its own arrival cannot hold.
   * - A RETRY of a request that was never accepted has no place in the arrival
       order of its line. The order of first sending is kept by the line
       refusal and the home agent.
     - A RETRY can leave before the answer to an older request to its line.
   * - Line refusal, in all three parts: a RETRY not yet taken, the mark on
       requests in the intake queue at the take, and the mark on a refused
       owner's entry.
     - Counterexample 9, and the R13 rows of the table below.
   * - A lookup refused at P0 holds its set until its RETRY is in the response
       queue.
     - Without the hold, a second READ A wins P0 while the first one's refused
       lookup is in P3, is admitted once an entry is freed, and takes effect
       first.
   * - The home agent sends the refused requests of a line again before any new
       request to that line.
     - Otherwise a new request is admitted ahead of an older refused one (both
       models).
   * - The home agent sends exactly one FILL for each MISS.
     - An entry waiting for a FILL that never comes is never freed.
   * - DRAM completions are taken whatever the response queues hold, and a
       completion without credit leaves its response in its entry.
     - The run ``messages_completions_wait`` (see Runs). With completions that
       wait for room in both queues, a held ``ha_rsp_ready`` stops the
       completion that a probe waits for.
   * - A FILL needs no response credit, an entry passes to its head waiter
       without credit, and a replay's answer is owed when its port has none.
     - Counterexamples 11, 13, 14 and 15.
   * - A probe may not wait for a FILL sent while more requests are unanswered
       than the credit rule leaves a slot for.
     - Counterexample 10.
   * - A home agent that holds its response ready for a probe meets its
       conditions for every earlier probe still unanswered, and counts a FILL
       to the probe's line as an unanswered request. Neither is yet in the
       interface.
     - Counterexamples 16 and 17.
   * - An entry that owes a response and has no waiter is kept until the
       response is queued. A request that finds it waits behind it, and takes it
       over by the hand-over rule.
     - An entry that owes a response is not freed, and the line must keep one
       entry.
   * - A response is checked for order when it is queued, and a probe's data when
       its completion or lookup reads it.
     - The order is that of the queue, and the data is that of the tag and DRAM
       state at the read.
   * - While the copy of the enable is 0, ``ha_req_ready`` follows its usual
       rules as long as an entry waits for its FILL.
     - Counterexample 18.
   * - The home agent sends the FILL of each MISS without waiting for the
       refused requests of its line to be sent again or answered.
     - Counterexample 19, with the enable set or clear.
   * - Every READ and WRITEBACK taken while the copy of the enable is 0 is
       answered RETRY at its lookup, also when a waiting FILL holds the port
       open.
     - Counterexample 20.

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
#. Two sets, with a probe counted against free entries alone: WRITEBACK C
   leaves C DIRTY in set 0. READ A misses in set 0 with C as its DIRTY victim,
   and while it is in P2 a probe of a line in set 1 takes the last free entry.
   At P4 READ A has no entry for the victim read of C.
#. Without the line refusal, in both models: WRITEBACK B misses and holds one of
   the two entries while its write is in flight. READ A is answered RETRY for
   want of two free entries, and the home agent sends another READ A before it
   takes that RETRY. The write completes and frees the entry, and the second
   READ A is admitted and takes effect while the first waits to be sent again.

The next six come from the held ports. Each is a deadlock that a variant of
the messages model found, before the review of the plan, when an agent held its
ready under the conditions of the interface with one of the stronger
conditions then in the models left out. They were run again against the
reviewed rules, with the agents held to the interface's conditions as they now
stand (runs ``messages``, ``messages_link_holds`` and ``pipeline``).

10. A FILL behind a request without credit. READ B misses, and the home agent
    takes the MISS. READ A is answered RETRY for want of two free entries, and
    a second READ A by the line refusal. The home agent leaves both RETRYs in
    its queue, which is then full, and sends a third READ A and then FILL B.
    INVALIDATE B is looked up and waits behind B's entry. The home agent holds
    ``ha_rsp_ready`` until INVALIDATE B is answered. READ A heads the intake
    queue and needs a home-agent slot, FILL B waits behind it, and the probe
    waits for FILL B. Gone: FILL B is late, since it was sent with three READs
    unanswered, and the interface no longer lets the probe wait for a late
    FILL.
11. A FILL without credit. READ A misses, and the home agent takes the MISS
    and sends FILL A. A FILL_DONE of an earlier FILL and a RETRY of WRITEBACK B
    wait in the home-agent queue, which is then full. INVALIDATE A is looked up
    and waits behind A's entry. The home agent holds ``ha_rsp_ready`` until
    INVALIDATE A is answered. FILL A heads the intake queue, but needs a
    home-agent slot. Gone: a FILL needs no credit.
12. The probe limit. READ A misses and its MISS waits in the home-agent queue.
    INVALIDATE A is looked up and waits behind A's entry for the FILL. The link
    layer sends INVALIDATE B, and the home agent holds ``ha_rsp_ready`` until it
    is answered, with nothing to B unanswered. INVALIDATE B waits for the probe
    limit, which INVALIDATE A holds until FILL A, which the home agent sends
    only once it has taken the MISS. Still there, because the interface's
    conditions cover the held probe alone. See counterexample 16.
13. One WRITEBACK waiting ahead of the probe. READ A misses, the home agent
    takes the MISS, and FILL A is looked up. WRITEBACK A is looked up and waits
    behind A's entry, and INVALIDATE A waits behind the WRITEBACK. A RETRY of a
    READ B waits in the home-agent queue. The home agent holds ``ha_rsp_ready``
    until INVALIDATE A is answered. The FILL completes and its FILL_DONE takes
    the last slot. The entry passes to the WRITEBACK, whose replay needed a
    home-agent slot. Gone as it stands: the hand-over needs no credit, and the
    WB_DONE is owed while INVALIDATE A takes the entry. When the queue is
    already full at the completion, the FILL_DONE is owed instead and the same
    case remains (counterexample 17). With ``FILL_COUNTS`` this hold is not
    allowed, so no passing run shows the first form gone, which rests on the
    hand-over rule alone.
14. A probe ahead of the held one. READ A misses, the home agent takes the
    MISS, and FILL A is looked up. A second READ A is looked up and waits behind
    A's entry, and INVALIDATE A waits behind that READ. A third READ A is
    answered RETRY, which stays in the home-agent queue. The link layer sends
    INVALIDATE B, and the home agent holds ``ha_rsp_ready`` until it is
    answered. The FILL completes and its FILL_DONE takes the last slot. The
    waiting READ A needed a slot for its replay, while INVALIDATE A held the
    probe limit. Gone: READ A replays without credit, its HIT is owed, and
    INVALIDATE A takes the entry. With the FILL_DONE owed it combines 16 and 17.
    As for 13, the base run does not allow this hold, so the first
    form was not run on its own.
15. The mirror of 13 (messages model, two probes, four slots, the link layer
    holding with one probe to the line unanswered). WRITEBACK B is looked up and
    writes. INVALIDATE B waits behind B's entry, and READ B waits behind the
    probe. The link layer holds ``ll_rsp_ready`` until READ B is answered.
    INVALIDATE A is answered PRB_MISS, which fills the link-layer queue. The
    write completes and WB_DONE is queued, and the entry passes to INVALIDATE
    B, whose replay needed a link-layer slot. Gone: the probe's answer is owed
    by the entry and READ B takes it over. The run ``messages_link_holds``
    passes with the interface's condition alone.

Two deadlocks remained under the interface's conditions as they stood after
the review. The interface now asks for the condition that removes each, the
base runs carry both, and the runs ``messages_hold_as_before`` and
``pipeline_hold_as_before`` leave them out and must stop on these deadlocks. The models hold at most two home-agent responses and one probe in the
slice, so in the RTL the same cases need eight held responses and eight probes.

16. Probes sent before the held one (messages model). READ A misses and the
    home agent takes the MISS. SHARE A is looked up and waits behind A's entry
    for FILL A, and holds the probe limit. The home agent sends WRITEBACK B and
    a second READ A, and the link layer sends INVALIDATE B. The home agent
    holds ``ha_rsp_ready`` until INVALIDATE B is answered, with one request to B
    unanswered and B without an entry, as the interface allows. WRITEBACK B is
    answered RETRY for want of two free entries and the second READ A because
    it would take the last deferred slot. The home agent sends a third READ A
    and then FILL A. The two RETRYs fill the home-agent queue. INVALIDATE B
    waits for the probe limit, SHARE A for FILL A, FILL A behind the third
    READ A, and that READ for a home-agent slot. With the MISS of READ A left
    in the queue the same stall is counterexample 12. The interface must ask
    the home agent to meet its four conditions for the held probe and for every
    probe that the link layer sent before it and that is still unanswered,
    because probes are looked up in order and count against the probe limit
    until their answer is queued. ``EARLIER_PROBES`` adds this condition.
17. A FILL_DONE owed ahead of the probe (both models). The home agent sends
    READ B and WRITEBACK A. READ B misses and the home agent takes the MISS.
    The link layer sends INVALIDATE B and the home agent a second READ B. The home agent holds ``ha_rsp_ready`` until INVALIDATE B is
    answered, with one READ B unanswered, and sends FILL B next, within the
    bound. WRITEBACK A is answered RETRY for want of two free entries, the
    second READ B waits behind B's entry, and a READ A is answered RETRY by the
    line refusal, so the home-agent queue is full. FILL B is looked up and INVALIDATE B waits
    behind the second READ B. The FILL's write completes and its FILL_DONE is
    owed. The entry owes the home-agent port, so it cannot pass to READ B, and
    INVALIDATE B waits behind READ B. The pipeline model finds the same case
    with a WRITEBACK to B in place of the second READ B. The interface counts
    only READs and WRITEBACKs to the probe's line, but a FILL also owes a
    home-agent response. It must ask for at most one READ, WRITEBACK or FILL
    to the probe's line unanswered, a FILL counting until its FILL_DONE is
    taken. ``FILL_COUNTS`` models a weaker form of this condition, in which the
    FILL counts only until its FILL_DONE is queued, so the rule as stated
    passes as well.

No change of the slice removes either case short of dropping the order of one
line's answers on the home-agent port or the bound on probe answer records, so
both changes are to the conditions of the interface, which now states them.

The last three come from the enable. Each is the first error of a run that
must fail, which is ``messages_enable`` with one rule of the enable left out,
and the interface states each rule. The traces are those of the ``make model``
run under Runs; on other threads a run can stop on another trace of the same
error.

18. The port closed with a FILL owed (``messages_enable_port_closed``). READ A
    and WRITEBACK A are sent, and software clears the enable. READ A misses,
    and the home agent takes the MISS. WRITEBACK A waits behind A's entry for
    FILL A, which the home agent cannot send because ``ha_req_ready`` is low.
    Two INVALIDATEs of B are answered PRB_MISS, and no rule can fire. The
    WRITEBACK was taken while the slice was enabled and never completes, and a
    probe of A would wait for FILL A in the same way. The pipeline model, run
    by hand at the size of ``pipeline_enable`` with the same rule left out,
    violated the liveness property after 1,502,777 states (53 s on four
    threads). The interface keeps ``ha_req_ready`` to its usual rules while an
    entry waits for its FILL.
19. A FILL kept behind a refused READ of its line
    (``messages_enable_fill_behind_retry``). READ A and a second READ A are
    sent, and software clears the enable. The link layer sends INVALIDATE A.
    The first READ A misses and the home agent takes the MISS. INVALIDATE A is
    looked up and waits behind A's entry for FILL A, and a second INVALIDATE A
    waits in its queue for the probe limit. The second READ A is answered
    RETRY because it would take the last deferred slot. The home agent takes
    the RETRY and holds ``ha_rsp_ready`` until the first INVALIDATE A is
    answered, as its conditions allow. It must then send FILL A before any
    other request, but keeps it behind the refused READ, so nothing moves.
    While the slice is disabled the same READ is answered RETRY however often
    it is sent again (R30). The case does not need the enable, though. The
    messages model at three requests with the enable fixed at 1 and
    ``FILL_BEHIND_RETRY`` also stops on a deadlock (7,294 states), and so it
    does without the hold (14,691 states, both run by hand): READ A misses, a
    second READ A waits behind A's entry, and a third is answered RETRY for the
    deferred-slot reserve. The home agent then holds the line until the second
    READ is answered, which waits for FILL A, which the home agent keeps behind
    the third. The rule that R30 added is therefore needed for an enabled
    slice as well. The interface states it for every FILL under RETRY and
    order, so nothing in it changes. The bench case
    ``fill_ahead_of_refused_read`` of ``test=tables_full`` covers the enabled
    form, and ``fill_after_refusal_while_disabled`` the disabled one.
20. A request taken while disabled and looked up (``messages_enable_no_retry``).
    READ B and WRITEBACK B are sent, and software clears the enable. READ B
    misses, the home agent takes the MISS and sends FILL B, and WRITEBACK B
    waits behind B's entry. The port stays open because B's entry waits for
    its FILL, and the home agent sends READ A. The FILL completes, and the
    WRITEBACK replays, hits and leaves B DIRTY. READ A then misses and chooses
    B's frame, whose victim read the invariant stops. A port that is open for
    FILLs takes any request, so the RETRY must cover every READ and WRITEBACK
    taken while the copy is 0, as the interface asks.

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
     - no set hazard for lookups that are not refused
     - none with two entries, where the admission count keeps two lookups that
       can miss apart. With three entries a WRITEBACK one cycle behind a SHARE
       of DIRTY line C takes C's frame as its victim before the probe reserves
       it, and C gets a second entry.
   * - R13
     - no line refusal
     - counterexample 9 (both models)
   * - R13
     - a RETRY not yet taken refuses nothing
     - a request sent before the take is admitted once an entry is freed (both
       models)
   * - R13
     - no mark in the intake queue at the take
     - a request that was in the intake queue when the home agent took the
       RETRY of the one before it is admitted ahead of that one's resend (both
       models)
   * - R13
     - no mark on a refused owner
     - a request behind a replay refused for want of a free entry replays once
       an entry is freed and takes effect first (both models)
   * - R13
     - a refused lookup does not hold its set
     - a second READ A wins P0 before the first one's RETRY is queued, and
       takes effect first (pipeline)
   * - R30
     - the home agent sends a FILL whatever the refused requests of its line
     - deadlock, counterexample 19, also with the enable set (messages)

R8 is held by construction: the deferred-queue port is one resource per cycle,
and the cover point shows a replay read waiting for a deferral write.

The home agent's hold of a line from the take until every request to the line
is answered is not needed for order in either model. With the refused requests
sent again as soon as each RETRY is taken, though still ahead of new requests
to the line, both models pass. The slice alone then keeps the order, because a
resent request either finds a RETRY of its line not yet taken, or waits behind
the entry of an older request and is refused if that request is.

Three faults of the models themselves were found on the way and fixed: the home
agent sent a second FILL, a WRITEBACK that was then answered RETRY had already
set the newest version, and the first form of the hand-over rule read the tag
array instead of the entry's job, which missed a tag write still in its queue.

Reference model
---------------

``model/rac_ref.py`` (standard library only) holds the tag array with its states
and tree pseudo-LRU, the pending entries, deferral and owner hand-over, the
responses and the DRAM commands, with the rules above. A response port can be
held, so that the completions' responses to it are owed by their entries until
it is released. ``python3 model/rac_ref.py --selftest`` runs its own cases (R1,
R3, R4, the resource RETRYs, the probe limit, an unexpected FILL, the tree, and
each port held while the other port's answers go on, a FILL and a hand-over
among them, and a probe that takes its age turn after eight lost cycles).
``python3 model/rac_ref.py --workload`` counts lookup slots on the
workload of the interface (70% READ hits, FILLs 40 cycles after each MISS, 5%
probes, DRAM 60 cycles), with one lookup per cycle, the set hazard, tag writes
in the lookup slot, the age turn, and ``ha_req_ready`` that recovers a cycle
after a tag write.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Budget without probes
     - 19 slots for 13 retired requests, 0.68 per cycle
   * - Slots per retired request, saturated, 48 entries
     - 1.33 (includes probes and RETRYs)
   * - Retired per 1,000 cycles, saturated, 48 entries
     - 720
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
     - 31.3
     - 42
   * - 40
     - 40.3
     - 33.7
     - 44
   * - 80
     - 45.9
     - 38.6
     - 51
   * - 160
     - 57.0
     - 48.4
     - 63

At T = 40 both the mean need and the 99.9th percentile (44) are inside 48
entries. From T = 80 on, some READs are answered RETRY at the target rate. These figures use fixed
entry hold times (73 cycles for a hit, 81 + T for a miss) and are estimates.
