Verification
============

The design is verified by a self-checking testbench written from
:doc:`interface`, by two Murphi models of the protocol (:doc:`models`), by
equivalence proofs of the synthesized and placed netlists, and by the
sign-off command's gate-level, coverage and mutant runs. The project's own
scripts cover the scan chains, unknown control outputs after reset, the
insertion delay, the clock layers and the Vt mix.

Testbench
---------

``tb/rac_slice_tb.sv`` drives the home agent, the link layer and the APB port,
models the DRAM controller with a settable ``dfi_clk`` phase and any completion
order, and checks every response and command against its own model of tags,
tree PLRU and reserved frames. Its home agent follows the RETRY rule of
:doc:`interface`: after taking a RETRY it holds that line back until every
request to it is answered, then sends the refused ones again in first-sent
order. The scoreboard requires RETRY for each request offered no later than
the edge at which an earlier RETRY of its line was taken, and checks that the
requests to each line take effect in first-sent order. Port assertions hold the access order: a DIRTY
victim's READ comes before any WRITE to its frame, a HIT only after its READ's
completion, and each request gets one response. Each port group is judged only
after its domain's reset has been low for eight edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - sustained workload of the performance section; prints
       ``retired_per_kcycle``
   * - ``test=random``, two seeds
     - random mixes with back-pressure on every output, the second at a
       ``dfi_clk`` phase of 600 ps with ``+offer_across_retry``, under which
       the home agent sends a request to a line whose RETRY waits on the
       response port, takes that RETRY one cycle before, at, or up to two
       cycles after the request is first offered, and stops its answers for
       40 of every 300 cycles, so requests are offered across the take of
       their line's RETRY (counted, and none is a failure)
   * - ``test=collisions``
     - same line and same set, READ miss, FILL, READ hit, nine misses to one
       set with fills released in reverse order, request and probe together,
       full intake and response queues; then the held-ready, FILL and
       hand-over cases (see below); in release 1.1 also the held link layer
       and the FILL after a refusal with the slice disabled (see Release 1.1
       cases)
   * - ``test=tables_full``
     - 60 READs back to back, fills 200 cycles after each miss, probe floods;
       replays behind an INVALIDATE and behind a DIRTY victim with every entry
       in use; WRITEBACK A refused and READ A one cycle later, with the freed
       entry swept over ten cycles; a waiter behind an owner refused at the
       victim choice; a READ offered on the port across the take of its
       line's RETRY; then the two pipeline-model counterexamples and
       counterexample 19 of the messages model (see below); then the READ sent
       again behind a probe after its RETRY (see Release 1.3.1 cases)
   * - ``test=dirty_victim``
     - probes 2 to 60 cycles after a DIRTY eviction, victim entries; a DIRTY
       line kept while its READ hit is in flight and the tree points back at
       it; then a READ of a line filled into a DIRTY victim's frame while a
       request waits on the victim's entry (see Release 1.3.1 cases)
   * - ``test=defer_replay``
     - a deferral and a replay in one cycle at several offsets
   * - ``test=errors``
     - single and double check-bit errors by ``INJECT`` in every way, DRAM
       completion errors; a fill's tag write released -3 to 8 cycles around a
       lookup of its set while the reserved frame's old tag has a single-bit
       error, and the same without the error; a failed completion of a FILL's
       WRITE (with a READ waiting behind it), of a WRITEBACK's WRITE on a hit
       and on a miss, of the READ of a SHARE and of an INVALIDATE to a DIRTY
       line, and of a DIRTY victim's READ under a READ miss and under a
       WRITEBACK miss
   * - ``test=reset_core``, ``test=reset_dram``, ``test=reset_apb``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends, and each reset in test mode; the carve-out base kept
       across a core reset, and the request ports closed while ``pclk`` is
       stopped or ``presetn`` is held after it; in ``test=reset_dram``, a
       one-edge core reset 12 and 24 cycles after ``dfi_rst_n`` falls, while
       the 32 entries lost with the DRAM side still retire; in release 1.1
       also the enable at power-up, cleared in traffic and raced by requests,
       each reset alone with the enable clear, and the APB reset followed by
       a write of ``CTRL`` alone or by a core reset (see Release 1.1 cases)
   * - ``test=latency``
     - READ hit command latency of every kind listed below, at ``dfi_clk``
       phases from 0 to 1,250 ps in 50 ps steps and then in 5 ps steps within
       50 ps of the worst; prints ``hit_command_cycles`` and fails above 8.0;
       then hits behind a command that waits for ``dc_cmd_ready``, the
       age-turn case, and a probe and replays held by READs of their own set
       (see Release 1.3.1 cases)

Held ports, hit latency and model cases
---------------------------------------

These cases follow the response and hit-latency rules of :doc:`interface` in
their revised form. An answer on one port never waits for the other port's
ready, a DRAM completion is taken whatever the response queues hold, and the
order of answers is kept per line and port but is free across the two ports.
Every READ hit that meets no hazard raises ``dc_cmd_valid`` at most 8.0 cycles
after its handshake, whatever it meets on the way to the crossing.

The held-ready cases derive their bounds as follows. A probe that waits for a
completion (the FILL WRITE of its line, or the READ of its line as a DIRTY
victim) is answered at most 40 cycles after that completion. The path is about
33 cycles: 3 through the completion crossing, 1 to update the entry, up to 8
tag writes ahead in the lookup slot, 3 for the replay read and queue, up to 4
of set hold, 5 through P0 to P4, up to 8 answers ahead in the response queue,
and 1 to the port. A READ or WRITEBACK behind a probe is answered at most
2 x 40 + 8 + L cycles after the probe's READ completes, where L (20 cycles in
these cases) is the DRAM latency, because it needs the hand-over and its own
lookup, its command and its own completion. A READ hit sent during a hold is
answered at most 40 + 8 + L cycles after its handshake. ``dc_cpl_ready`` may
fall only while the tag write queue is full. A full queue empties within 16
cycles (8 writes, up to 4 home-agent lookups ahead of them and 4 cycles of set
hold), and the completion crossing adds 3 synchronizer cycles each way, so the
bench fails a hold in which ``dc_cpl_ready`` is low for more than 32
``dfi_clk`` cycles in a row.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - ``held_ha_rsp_ready``
     - Four probes behind pending fills and four behind DIRTY victim reads are
       answered within 40 cycles of the completion that frees their line, and
       eight probes sent through the hold within 40 cycles of their
       handshake. The home agent sends a READ hit every 16 cycles, a READ,
       WRITEBACK and READ chain on one line every fifth time and a miss every
       seventh. Once ready rises every held answer arrives, in line order.
   * - ``held_ll_rsp_ready``
     - Six probes read DIRTY lines, one probe per line, READs and WRITEBACKs
       wait behind them, and probes that miss keep arriving. The waiting
       requests and the home agent's READ hits are answered within the bounds
       above, and the held probe answers arrive in line order once ready
       rises.
   * - ``held_ll_rsp_ready_second_probe``
     - Two probes to one DIRTY line and a READ behind them during a hold of
       600 cycles. That is one probe more than a link layer that waits for
       the READ may have, so the READ is not required during the hold. The
       home agent's READ hits to other lines must be answered within the
       bound above, and after the hold the line must answer PRB_DIRTY,
       PRB_CLEAN and MISS, the probes in order.
   * - ``fill_under_held_ha_rsp_ready``
     - READ A and READ B miss and their MISSes are taken, and a SHARE of A
       waits for A's fill. ``ha_rsp_ready`` is then held while nine READ hits
       complete, which fills the eight-slot queue and leaves one HIT in its
       entry. FILL A must send its WRITE within 40 cycles and the SHARE must
       be answered PRB_CLEAN within 40 cycles of that WRITE's completion, with
       no FILL_DONE leaving during the hold. This exceeds the seven
       unanswered requests of the home agent's conditions, but no request
       waits ahead of the FILL, and a FILL needs no response room.
   * - ``fill_error_register``
     - In the same hold, two FILLs that find no waiting entry and then FILL B.
       The first ERROR cannot be queued, so the second FILL and FILL B must
       wait. FILL B's WRITE must not be offered during the hold. Afterwards
       both are answered ERROR with cause 2, in order, and FILL B FILL_DONE.
   * - ``handover_without_home_room``
     - With ``ha_rsp_ready`` held, R1 (READ A hit, its completion held), R2
       (READ A) and a SHARE of A wait, and seven READ hits to other lines fill
       seven of the eight slots. R1's completion is then released, so its HIT
       takes the last slot and R1 retires. R2 must be looked up and send its
       READ during the hold, and the SHARE must be answered within 40 cycles
       of R2's completion, because R2's HIT is then owed by the entry. R3
       (READ A), sent behind the SHARE, must send no READ during the hold and
       is answered HIT after R2.
   * - ``handover_without_link_room``
     - The mirror: with ``ll_rsp_ready`` held, P1 (SHARE of DIRTY A, its READ
       held), P2 (SHARE A) and READ A wait, and seven probes that miss fill
       seven link-layer slots. After P1's completion P2 is answered PRB_CLEAN
       at its lookup, which is owed, and READ A must be answered HIT within
       2 x 40 + 8 + L cycles of P1's completion.
   * - ``owed_answer_in_high_entry``
     - Forty READ misses hold entries 0 to 39, two SHAREs of DIRTY lines take
       entries 40 and 41 with their READs held, and seven probes that miss
       fill seven link-layer slots while ``ll_rsp_ready`` is held. The second
       SHARE's PRB_DIRTY is then owed by entry 41 and must arrive within 160
       cycles of ready rising.
   * - ``r6_hit_behind_waiting_command``
     - At ``dfi_clk`` phases of 0 and 600 ps and at the worst phase, a READ
       hit's command waits with ``dc_cmd_ready`` low and a second READ hit
       follows. With ready high from 1 to 3 cycles before the second hit's
       handshake, the hit is covered and must meet 8.0 cycles. With ready
       rising 1 to 6 cycles after the handshake it is not covered. It must
       still be answered HIT, its latency is printed, and it stays out of
       ``hit_command_cycles``.
   * - ``age_turn_probe_bound``
     - ``INJECT`` inverts one check bit of every tag written, and WRITEBACK
       misses stream to 128 sets with at most 24 requests open, so that tag
       writes and their corrections keep coming. 119 probes to other sets go
       one at a time, and each has its response room, a free entry and a
       deferred slot from its first cycle at the head of the probe queue.
       Its answer time less that of an idle probe measured just before
       (6 cycles) is then the time from its first lost cycle to its lookup,
       which must be at most 11 cycles, and at least one probe must be
       delayed at all. The stream writes at most eight lines into each of its
       128 sets, so no miss takes an entry for a victim.
   * - ``test=latency``
     - At each phase, hits with nothing ahead of them, three hits behind a
       stream of probes, 16 hits offered 2 to 9 cycles after the release of a
       held FILL or WRITEBACK completion whose tag write needs the lookup
       slot, 11 hits offered 2 to 12 cycles after the release of a READ hit
       with a waiter that then replays, three hits back to back 1 to 4 cycles
       behind two WRITEBACK misses with DIRTY victims, and two hits that
       correct a single-bit error written by ``INJECT``, in the hit way and in
       another way of the set (``CORRECTED`` must count each). Every hit must
       raise ``dc_cmd_valid`` within 8.0 cycles of its handshake, and the
       longest over all kinds and phases is ``hit_command_cycles``.
   * - ``probe_behind_dirty_victim_miss``
     - With 46 entries in use, a READ that evicts a DIRTY line is admitted
       and a probe of another set follows it 1 cycle earlier to 4 cycles
       later. When the READ misses, the held victim read holds the 48th
       entry and the probe waits until that read completes.
   * - ``refused_at_victim_choice``
     - READ A is refused at its victim choice with every way reserved, and a
       second READ A, or a READ B of the set, follows 2 to 5 cycles later
       while the fill that frees a way completes -2 to 4 cycles around the
       first. A second READ A sent before the first RETRY was taken is
       refused, and both go again in first-sent order.
   * - ``fill_ahead_of_refused_read``
     - Counterexample 19 of :doc:`models` with the slice enabled. READ A
       misses, 119 READs wait behind fifteen other misses whose FILLs are
       held, and a second READ A takes the 120th deferred slot. A third READ A
       must be answered RETRY. Before it ``STATUS`` shows 120 deferred slots
       and 16 entries in use, seven ways of its set are free, and after its
       answer ``DEFERRALS`` has risen by 120 and ``RETRIES`` by 1 since the
       setup began, so the reserve of eight slots is the only cause. The home agent sends FILL A
       as soon as it takes that RETRY, while it still holds line A. FILL A
       must be answered FILL_DONE and the second READ A HIT, and the third,
       sent again after that HIT, HIT. The held FILLs then go, every waiter
       is answered HIT, and ``STATUS`` shows no entry or deferred slot in use.

``fill_ahead_of_refused_read`` was added after the results below. The
testbench of commit ``0feffc6`` passes all twelve runs on the RTL of release
1.0 (17.4 s together, ``test=tables_full`` 2.75 s against 2.48 s without the
case), and so does its patched testbench on the patched RTL (18.0 s,
``test=tables_full`` 2.59 s, with the slice enabled). These are Verilator
5.046 runs, three at a time, as in Release 1.1 cases. In both the third READ
met 120 slots in use, FILL A was taken 2 cycles after the RETRY, and the third
READ was taken again 30 cycles after the second one's HIT. On a copy of the
RTL of release 1.0 with the reserve cut to seven slots, the run stops at the
second READ A's lookup on the RTL assertion ``room_flags_exact``, so the
bench's own check of the reserve was not seen to fail alone. The four-state
simulator was not run on the case.

The bench no longer checks that a probe behind a pending fill is answered
after that FILL_DONE, because the order across the ports is free. The
full-queues case of ``test=collisions`` used to fail when either port took
every request while no response could leave. It now fails only when all 64
requests and probes are taken, which the 48 entries cannot hold, because a
response may wait in its pending entry. The latency test no longer accepts a
hit that loses the lookup stage once, and judges every hit against the 8.0
cycle bound instead.

The held-ready cases run at the end of ``test=collisions`` and the model cases
at the end of ``test=tables_full``, because the sign-off takes twelve bench
runs at most. The table gives each case on the RTL of commit ``81b8565``, the
last RTL change, which predates the revised rules. The bench of commit
``e648d6a`` was built by Verilator for these runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``held_ha_rsp_ready``
     - fails: no completion is taken while the home-agent queue is full, so
       all eight waiting probes are answered only after ready rises, and
       ``dc_cpl_ready`` stays low for 1,771 cycles
   * - ``held_ll_rsp_ready``
     - fails: the six requests behind probes and 79 READ hits are answered
       only after ready rises, and ``dc_cpl_ready`` stays low for 1,823 cycles
   * - ``test=latency``
     - fails: ``hit_command_cycles`` 10.00, from 132 hits behind WRITEBACK
       misses whose victim reads and writes win the crossing (9.0 to 10.0
       cycles); hits behind probes, tag writes and replays take 8.00 at worst
       and the other kinds 7.00
   * - ``probe_behind_dirty_victim_miss``
     - passes; the probe followed the admitted READ into the pipeline at 3
       of 6 offsets, the READ was refused at the 2 offsets where the probe
       came first, and at the sixth the probe came after the READ's victim
       choice
   * - ``refused_at_victim_choice``
     - passes; 54 of 56 second requests were taken after the fill completed
       and before the first RETRY was taken
   * - ``test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry``
     - passes; 37 requests offered across their line's RETRY, 10 of them
       taken after it

So ``test=collisions`` and ``test=latency`` fail and the other ten runs pass.
The sign-off's bench check (``--only lock,design,bench`` on ``e648d6a``) gives
the same, 15 of 17 items, with 6.6 s of simulation for the twelve runs. In the
four-state simulator (``make bench-four-state``, 8.2 s for the twelve runs) the
same ten pass and the same two fail, with ``hit_command_cycles`` 10.00. There
the second random run counts 21 requests offered across their line's RETRY, 6
of them taken after it, because the two simulators order some events of one
edge differently.

Every run also checks that no bit of ``dc_cmd_data`` is unknown at a
``dfi_clk`` edge at which ``dc_cmd_valid`` is high. Only the four-state
simulator can see such a bit. The case ``tests/cases/bench/command_word_x.sv``
forces one bit unknown under an offered command, and the run must fail on that
check alone (``make bench-four-state-cases``).

Checks brought back to the interface
------------------------------------

Two checks asked for more than :doc:`interface` promises, and now follow its
text.

``held_ll_rsp_ready`` sent a second probe to one DIRTY line during the hold and
required the READ behind both to be answered before ready rose. A link layer
that holds ``ll_rsp_ready`` low until a home-agent request is answered must have
at most one probe to that request's line unanswered, so the case now sends one
probe per line. The two-probe stimulus moved to
``held_ll_rsp_ready_second_probe``, which checks only the other lines' answers
during the hold and the line's own answers after it. In the run below its READ
was not answered during the hold, which the interface allows.

``test=reset_core`` failed any DRAM command taken from four ``clk`` cycles after
``rst_n`` fell. The interface lets the DRAM side offer and send commands up to
seven ``dfi_clk`` cycles after ``rst_n`` falls and then requires
``dc_cmd_valid`` to fall. The bench now takes that window from one constant,
``CORE_RESET_COMMAND_CYCLES`` (7), measured in ``dfi_clk`` periods from the fall
of ``rst_n``. A command sent in the window counts as sent and is kept apart from
the scoreboard, which the reset has cleared. A ``dc_cmd_valid`` seen after the
window, while the core is in reset or before the first new request, fails the
run. This replaces the earlier limit of twelve ``clk`` cycles for a held
``dc_cmd_valid``, which was looser than the interface. In the runs below no
command fell in the window.

Results of the revised bench
----------------------------

The bench of commit ``5d10a16`` was built by Verilator on the RTL of
``38d3cf1`` and run with the twelve plusargs of ``design.json``. The bench of
``67116c9``, with the two corrected checks but without the new cases, passes
all twelve runs (``retired_per_kcycle`` 626, ``hit_command_cycles`` 7.26).

.. list-table::
   :header-rows: 1

   * - Case
     - Result at ``5d10a16``
   * - ``held_ha_rsp_ready``, ``held_ll_rsp_ready``
     - pass; ``dc_cpl_ready`` was never low during either hold
   * - ``held_ll_rsp_ready_second_probe``
     - pass; the READ behind the two probes was answered after the hold
   * - ``fill_under_held_ha_rsp_ready``, ``fill_error_register``
     - pass
   * - ``handover_without_home_room``
     - fails: ``the second READ was not looked up while the home-agent
       response queue was full``, then the SHARE is not answered during the
       hold. Seven HITs were queued and R1's completion arrived with one slot
       free, but its HIT stayed in the entry, so R2 waited for the port
   * - ``handover_without_link_room``
     - fails in the same way: ``READ ... [behind two probes] not answered
       while the other port's ready was held``
   * - ``r6_hit_behind_waiting_command``
     - pass; 9 covered hits, worst 7.26 cycles. The 18 uncovered hits took
       6.48 to 8.48 cycles and are not in ``hit_command_cycles`` (7.26)
   * - ``age_turn_probe_bound``
     - fails: ``no response in 400 cycles to INVALIDATE ... (set 1901 ...)``.
       The first probe behind the stream was answered only after the stream
       stopped
   * - ``test=reset_core``
     - pass; no command was sent within the seven-cycle window

So ``test=collisions`` and ``test=latency`` fail at ``5d10a16`` and the other
ten runs pass.

Both were faults of the RTL. A completion's answer now takes the last free
response slot that nothing holds, and a probe or replay counts as waiting
without tag-write room and gets an age turn in which home-agent requests wait
(commits ``a38ad6c`` and ``3162d87``). With that RTL all twelve runs pass in
Verilator (``retired_per_kcycle`` 632, ``hit_command_cycles`` 7.26), and
``age_turn_probe_bound`` reports an idle probe of 6.0 cycles and a worst of
16.0 over 119 probes, all of them delayed. With the interface's bound of 11
cycles (``163ddd2``) the case passes with the same figures, so the longest wait
from the first lost cycle to the lookup is 10 cycles. A scratch build with a
monitor on the arbiter confirmed that for every probe the delay over the idle
probe equals the cycles from its first lost cycle to its grant (8 to 10), that
every probe counted as waiting from its first cycle at the head, and that at
least 25 entries stayed free. All twelve runs also pass in the
four-state simulator (``make bench-four-state`` with four threads), the run of
``test=random +seed=2`` below included (``retired_per_kcycle`` 628 there).

In the four-state simulator (``make bench-four-state`` with four threads, bench
of ``594f72b``) the same two runs fail with the same first failures, and
``test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry`` fails as well:
``DRAM WRITE tag=10 set=533 way=3 taken at 5613.726 ns matches no request of
set 533``, and later the traffic does not drain. The bench of ``38d3cf1`` fails
that run in the same way on the same RTL. The fault was in the bench's model
(``f38bb86``): its random home agent kept other lines out of a set only until
the first of two requests to one line was answered, while the second could
still wait to be looked up again. Under the home-agent-first arbitration a
request to another line was then looked up ahead of that replay and moved the
set's tree, which the model, stepping requests in the order it took them, did
not follow. The generator now keeps the set to one line until the waiting
request is answered. The
other nine runs pass, and in ``test=reset_core`` one command was sent within the
seven-cycle window. ``make bench-force`` passes both of its runs at
``594f72b``.

The whole sign-off of ``8238902`` (run ``signoff-3``) failed its gate-level
runs of ``test=reset_core`` from every start, and the mutant runs' reference
simulation of the same test, on the watchdog. In
``r5_core_reset_with_three_commands_waiting`` the random traffic before the
case had left a line held after its RETRY, and the bench waited for its whole
home-agent queue to drain while the case kept the DRAM port blocked, so the
held line was never released. The case now waits only for its three READs to
leave the queue. A first fix that bounded the wait for the whole queue let the
earlier commands complete before the reset in one simulator, and then failed
the case's check that a completion arrives during the reset, so it was
replaced.

Runs with a bench-side force
----------------------------

A PLRU byte cannot be corrupted and a counter cannot be preloaded from the ports
or registers, since ``INJECT`` acts on tag check bits alone and the counters are
read-only. ``tb/rac_slice_force_tb.sv`` therefore instantiates the testbench and
serves its requests for a force, and ``make bench-force`` runs these two tests
with it. They stay out of ``design.json``, whose bench may not reach inside the
design.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=plru_parity``
     - one bit of the tree byte (tree bits 0, 2 and 6, and the parity bit)
       inverted in the register file's read data for one lookup, in sets of
       both banks whose tree points away from way 0; the miss must take way 0,
       a set in the same row keeps its own tree, the next miss follows the tree
       written after the first, and ``ERR_STATUS``, ``ERR_LOG``, ``CORRECTED``,
       ``UNCORRECTABLE`` and ``apb_irq`` stay clear
   * - ``test=counter_wrap``
     - every counter held at 2^32 - 1 for one cycle, then a directed sequence
       with at least one event of each kind; each counter must read the number
       of its events minus one, and ``STATUS`` and ``ERR_STATUS`` show nothing
       but the two tag errors of the sequence

The interface gives no status for a counter that wraps, and nothing is counted
or logged for a PLRU parity error, so the runs check that nothing is. The PLRU
bit is written into the read data of the register file's model after its read
edge, a deposit that the next read replaces, because a force on that port would
also hold the model's own output.

Results
-------

The figures below come from the whole sign-off run ``release-1.0`` on commit
``333a24f`` (``runs/release.rst``), which reproduced the recorded figures of
run ``signoff-3``, and from the four-state, force and model runs of the same
RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench, RTL, twelve runs
     - pass, 17 of 17 items
   * - bench in the four-state simulator
     - 12 of 12 pass (``make bench-four-state``)
   * - bench runs with a force (``make bench-force``)
     - 2 of 2 pass
   * - gate-level runs, synthesized and final netlists
     - 24 of 24 pass, from three random starts and from all ones
   * - ``retired_per_kcycle``
     - 624 (goal at least 600)
   * - ``hit_command_cycles``
     - 7.26 (goal at most 8), every covered hit with the pointer's flight and
       the first stage's setup in the simulation
   * - coverage
     - pass, 99.2% of lines and 96.8% of branches
   * - mutants
     - 27 of 30 caught, 16 of 20 in control logic
   * - equivalence, synthesized and placed netlists against the RTL
     - proved by the equivalence checker (registers free, scan_en held at 0)
   * - reference model self-test
     - pass (``model/rac_ref.py --selftest``)
   * - protocol models
     - pass, and the runs without the line refusal, without owed responses and
       without the hold conditions of counterexamples 16 and 17 stop on their
       errors (:doc:`models`)

Error, force and reset cases
----------------------------

Each new case was seen to fail on a copy of the RTL with the fault below made by
hand, in the four-state simulator, and to pass on the RTL as it stands.

.. list-table::
   :header-rows: 1

   * - Fault made by hand
     - Run
     - First failure
   * - parity check of the tree byte removed in ``rac_plru``
     - ``test=plru_parity``
     - the miss chose way 6
   * - counters stop at 2^32 - 1
     - ``test=counter_wrap``
     - ``READ_HITS`` reads 0xFFFFFFFF, expected 1
   * - failed FILL WRITE writes the tag CLEAN
     - ``test=errors``
     - the READ waiting behind the FILL is answered HIT
   * - failed WRITEBACK WRITE writes the tag DIRTY
     - ``test=errors``
     - READ of the frame answered HIT
   * - failed probe READ writes the probe's state
     - ``test=errors``
     - SHARE after the failed READ answered PRB_CLEAN
   * - failed victim READ sets no ``data_loss``
     - ``test=errors``
     - ``ERR_STATUS`` reads 0x8, expected 0xC
   * - ``c0_valid`` not cleared by the reset
     - ``test=reset_dram``
     - ``ha_rsp_valid`` during the core reset
   * - one bit of ``dc_cmd_data`` forced unknown
       (``tests/cases/bench/command_word_x.sv``)
     - ``test=collisions``
     - ``dc_cmd_data`` has unknown bits while ``dc_cmd_valid`` is high

Release 1.1 cases
-----------------

Release 1.1 adds ``CTRL.enable`` (see :doc:`interface`, Enable), and ``tb/``
holds the testbench with its cases. The run list of ``design.json`` is
unchanged, so the new cases are folded into the twelve runs.

The patched testbench enables the slice in the power-up order of
:doc:`integration`. It releases the three resets, waits for
``STATUS.sweep_done`` and ``STATUS.dram_ready``, checks that ``CTRL`` and
``STATUS.enabled`` read 0, writes ``CARVE_BASE`` and then ``CTRL`` with
``enable`` set, and checks that ``STATUS.enabled`` reads 1. ``test=reset_core``
stops before the ``CTRL`` write, because its first case needs the slice
disabled. Every later write of ``CTRL`` keeps ``enable`` set unless the case
clears it, and after an APB reset a case writes ``CARVE_BASE`` (the base in
use) and ``CTRL`` again.

The model follows the core's copy of the configuration. A write of ``CTRL``,
``CARVE_BASE`` or ``INJECT`` sends all three to the core, and the copy's
enable is ``CTRL.enable`` with ``CARVE_BASE`` written since the last APB reset.
The copy's base follows ``CARVE_BASE`` only until the first enable after a
core reset. A READ or WRITEBACK taken while the copy is 0 must be answered
RETRY and gets no DRAM command, and it refuses later requests to its line like
any other RETRY. A request taken between the ``pclk`` edge that samples the
setup phase of a write that changes the enable and the edge that completes it
may see either value. A write of a configuration register must complete within
16 wait states while the core is out of reset.

``ha_req_ready`` is checked low in every cycle in which the copy is 0, no MISS
waits for its FILL, no FILL is unanswered and no READ that could still miss is
unanswered. The check starts four ``clk`` cycles into each such stretch,
because the ready register follows the copy a cycle late and the model learns
of an answer at the edge at which it is taken. A run prints the number of
cycles checked. The closed-port check below covers the first cycles of each
stretch.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What is checked
   * - ``probe_before_enable``
     - ``test=reset_core``
     - After power-up with ``CARVE_BASE`` written and the enable clear, eight
       probes are answered PRB_MISS, a READ offered throughout is not taken
       and ``ha_req_ready`` stays low for 400 cycles across a write of
       ``INJECT``, ``STATUS`` shows ``sweep_done`` and ``dram_ready`` without
       ``enabled``, and no DRAM command appears. The READ must then be taken
       by the second cycle after the ``CTRL`` write completes, and is
       answered MISS.
   * - ``enable_cleared_in_traffic``
     - ``test=reset_core``
     - Six READ misses wait for their FILLs, seven READs and WRITEBACKs wait
       behind five of them in the deferred queue and a SHARE waits for the
       sixth, when the enable is cleared. For 200 cycles probes, READs and
       WRITEBACKs to new lines and a FILL every 45 cycles follow. Every FILL
       completes, the waiting requests are answered HIT and WB_DONE in their
       order, every request taken meanwhile is answered RETRY, and once no
       FILL is owed a new READ is not taken until the enable is set again.
   * - ``enable_write_race``
     - ``test=reset_core``
     - 64 READs and WRITEBACKs to resident lines are offered back to back while
       a write of ``CTRL`` clears the enable, and 64 more while another sets
       it, with a FILL owed so that the port stays open. A request taken
       before the write starts must see the old value, one taken after it
       completes the new value, and once one request has seen the new value
       every later one must. The case fails unless requests are taken both
       during and after the write.
   * - ``core_reset_while_disabled``
     - ``test=reset_core``
     - ``rst_n`` alone after 150 cycles of the traffic above, with four
       misses owing FILLs. A READ and an INVALIDATE are offered from the first
       cycle after ``rst_n`` rises. The probe is answered PRB_MISS, the READ
       is not taken for 300 cycles and no DRAM command appears, and the READ
       is taken by the second cycle after the enable's write completes.
   * - ``dram_reset_while_disabled``
     - ``test=reset_dram``
     - ``dfi_rst_n`` alone after 100 cycles of the same traffic. A READ offered
       in the first cycle after the reset is taken, because entries still
       wait for their FILLs, and answered RETRY. The FILLs sent after the
       reset complete, and the port then stays closed until the enable is
       set. ``dc_cmd_ready`` is held low for the four ``dfi_clk`` cycles
       before the reset, so that no command is transferred at its edge.
   * - ``apb_reset_while_disabled``
     - ``test=reset_apb``
     - ``presetn`` alone after 100 cycles of the same traffic. An ``ID`` read
       in the first ``pclk`` cycle after the reset is answered, ``CTRL`` reads
       0 and ``STATUS.enabled`` stays 0. The traffic goes on and its FILLs
       complete, and a READ then waits on the closed port across a write of
       ``CARVE_BASE`` and is taken once ``CTRL.enable`` is written.
   * - ``apb_reset_then_ctrl_first``
     - ``test=reset_apb``
     - ``presetn`` alone in random traffic with four misses owing FILLs, after
       which ``STATUS.enabled`` still reads 1. ``CTRL`` is then written with
       the enable before ``CARVE_BASE``. ``STATUS.enabled`` must read 0, four
       READs are answered RETRY, and the four FILLs complete with their WRITEs
       inside the carve-out in use. Once ``CARVE_BASE`` is written,
       ``STATUS.enabled`` reads 1, and a READ miss and its FILL use the same
       base.
   * - ``apb_reset_then_core_reset``
     - ``test=reset_apb``
     - ``presetn`` alone, then ``rst_n`` alone 70 ``pclk`` cycles later, with
       no configuration write between them. A READ and an INVALIDATE are
       offered from the first cycle after ``rst_n`` rises. The probe is
       answered PRB_MISS, and the READ is not taken and no DRAM command
       appears, for 300 cycles and for 100 more after ``CARVE_BASE`` is written
       with a new base. After the ``CTRL`` write the READ is taken by its
       second cycle, and its FILL writes under the new base.
   * - ``link_hold_while_disabled``
     - ``test=collisions``
     - R29. With the enable clear and no FILL owed, the link layer holds
       ``ll_rsp_ready`` low with a SHARE answer waiting, and a READ of a
       resident line waits on the closed port for 300 cycles. Once the enable
       is set the READ must be taken by the second cycle after the write
       completes and answered HIT within 40 + 8 + L cycles of its handshake
       (L is 60 ``dfi_clk`` cycles in this run) while the hold goes on. The
       SHARE answer leaves when the hold ends.
   * - ``fill_after_refusal_while_disabled``
     - ``test=collisions``
     - R30. READ A misses and a SHARE of A waits for its FILL when the enable
       is cleared. A second READ A is taken, since a FILL is owed, and
       answered RETRY. FILL A, sent after that RETRY, is answered FILL_DONE
       and the SHARE PRB_CLEAN. READ A sent again is not taken until the
       enable is set, and is then answered HIT.

Four cases of release 1.0 changed with the patch. ``apb_register_map``
expects ``CTRL`` to read 0x2 after power-up and 0x3 after a write of
0xFFFF_FFFF. ``apb_reset_test_mode`` and ``apb_reset_during_traffic`` also
check that ``STATUS.enabled`` stays 1 over the APB reset, and the second
writes ``CARVE_BASE`` and ``CTRL`` again before its traffic.
``core_reset_ports_wait_for_presetn`` holds ``presetn`` low across a core
reset, so the core reloads an enable of 0. The case now checks that the probe
port opens while ``ha_req_ready`` stays low, then writes ``CARVE_BASE`` and
``CTRL``, after which the WRITEBACK is taken and writes under the new base.
In the core reset cases of release 1.0, a ``CARVE_BASE`` written while the
slice is enabled now changes only the APB register, and the model expects
the locked base until the next core reset.

One fault of the model showed up in ``dram_reset_while_disabled``. A FILL
whose WRITE was lost with the DRAM side is answered ERROR with cause 1 and
leaves its frame INVALID, so the SHARE behind it was answered PRB_MISS, while
the model expected PRB_CLEAN and kept the FILL's entry as waiting. The model
now takes a FILL answered ERROR with cause 1 as a failed WRITE.

Each check of the new cases was seen to fail on a copy of the patched RTL
with one of the faults below, kept as patches in ``tests/cases/enable/`` that
apply to ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Fault made by hand
     - Case patch
     - First failure
   * - core base follows ``CARVE_BASE`` after the first enable
     - ``base_not_locked.patch``
     - ``test=reset_apb``, ``apb_reset_then_ctrl_first``: ``DRAM command
       address 0000002581 outside the carve-out 1cbc3f2``, a command under
       base 0 between the writes of ``CTRL`` and ``CARVE_BASE``
   * - copy's enable without the ``CARVE_BASE`` flag
     - ``enable_without_carve_base.patch``
     - ``test=reset_apb``, ``apb_reset_then_ctrl_first``: ``STATUS.enabled``
       reads 1 after ``CTRL`` alone, and a READ is answered MISS, not RETRY
   * - request taken while disabled not marked for RETRY
     - ``disabled_request_not_refused.patch``
     - ``test=collisions``, ``fill_after_refusal_while_disabled``: the READ
       taken while disabled is not refused and waits for the FILL
   * - ``ha_req_ready`` ignores an owed FILL
     - ``port_ignores_owed_fill.patch``
     - ``test=collisions``, ``fill_after_refusal_while_disabled``: the READ
       and then FILL A are never taken
   * - ``ha_req_ready`` gated on entries in use (R31)
     - ``port_gated_on_entries_in_use.patch``
     - ``test=reset_core``, ``probe_before_enable``: a probe opens the port
       and the READ is taken before the enable

These runs used the four-state simulator, one test at a time, and the same
four runs (``test=reset_core``, ``test=reset_apb``, ``test=collisions`` and
``test=reset_dram``) were made for each fault. Every fault failed three or
four of them, except ``enable_without_carve_base.patch``, which only
``test=reset_apb`` reaches, because only an APB reset followed by a write of
``CTRL`` alone tells the flag apart.

The table gives the twelve runs of the patched testbench on the patched RTL,
built by Verilator 5.046 from commit ``55ff84a`` with both patches applied
(``verilator --binary --timing --assert``, three runs at a time, wall time of
each run on a shared machine). All twelve pass, in 17.8 s together, with
``retired_per_kcycle`` 624 and ``hit_command_cycles`` 7.26. The testbench of
release 1.0 on the RTL of release 1.0 from the same commit also passes all
twelve (16.3 s), so ``tb/`` holds no change of release 1.1.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state simulator
   * - ``test=workload``
     - pass, 0.95 s
     - pass, 0.62 s
   * - ``test=random +seed=1``
     - pass, 1.73 s
     - pass, 0.72 s
   * - ``test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry``
     - pass, 1.57 s
     - pass, 0.65 s
   * - ``test=collisions``
     - pass, 0.81 s
     - pass, 0.44 s
   * - ``test=tables_full``
     - pass, 2.46 s
     - pass, 1.24 s
   * - ``test=dirty_victim``
     - pass, 0.34 s
     - pass, 0.40 s
   * - ``test=defer_replay``
     - pass, 0.18 s
     - pass, 0.25 s
   * - ``test=errors``
     - pass, 1.28 s
     - pass, 0.73 s
   * - ``test=reset_core``
     - pass, 1.62 s
     - pass, 0.70 s
   * - ``test=reset_dram``
     - pass, 0.54 s
     - pass, 0.24 s
   * - ``test=reset_apb``
     - pass, 0.72 s
     - pass, 0.33 s
   * - ``test=latency``
     - pass, 5.57 s
     - pass, 1.85 s

The four-state runs were made as ``make bench-four-state`` makes them, one
thread each, on the same copy. The runs with a force (``test=plru_parity`` and
``test=counter_wrap``) pass there as well. In ``enable_write_race`` the write
that clears the enable saw 21 requests taken before it, 22 during it (19 of
them refused) and 21 after it, and the write that sets it 20, 28 (25 of them
taken normally) and 16. Every READ that waited on the closed port was taken
27.8 cycles before its ``CTRL`` write completed. The sign-off's bench check was
not run on the patched copy.

The case of R33 (``presetn`` during a configuration write or the reload after
a core reset) stays untested, as the review recorded.

Closed-port check
~~~~~~~~~~~~~~~~~

``tb/rac_closed_port_check.sv`` checks that ``ha_req_ready`` is low from the
first cycle at which :doc:`interface` (Enable) requires it, as far as the
bench can tell that cycle from the ports. ``rac_slice_bench``
(``tb/rac_slice_bench.sv``) holds ``rac_slice_tb`` as ``tb`` and the check
beside it, and ``rac_slice_force_tb`` holds the check in the same way. The
sign-off bench top is ``rac_slice_top``, which holds ``rac_slice_bench`` and
adds the link bursts of the Mutants section. The check reads the scoreboard by hierarchical names and
counts its misses in the scoreboard's errors, so a miss ends the run with
BENCH FAIL. A ``bind`` into ``rac_slice_tb`` was tried first and was refused
by the sign-off's design check (``bench/inside``), which counts every bind as
reaching into the design. ``make bench-four-state`` runs the sign-off bench
top.

The first checked cycle follows from three rules of the interface. A READ or
WRITEBACK taken at an edge sees the copy that stood before that edge, and
after the write's completion every request sees the new value. The ready
register follows the copy one cycle late. An entry stops waiting for its FILL
at the FILL's lookup at the latest, and every answer leaves after its lookup.
For a ``clk`` edge e, the check therefore requires ``ha_req_ready`` low after
e when both of these hold:

- ``enable_state()`` reads 0 at e, so the copy before e was 0. It is sampled
  at the rising edge, where no ``pclk`` edge falls.
- ``fill_may_be_owed()`` is false once the answers taken at e are counted, so
  no entry waited for a FILL after e - 1. It is sampled at the falling edge
  after e, together with ``ha_req_ready``.

The home agent samples that value at e + 1. This is the second ``clk`` edge
after the completion of the write that clears the enable, and the first edge
after the handshake of the last answer that could owe a FILL. The bench's own
monitor starts three or four edges later. Because the bench learns of the copy
only at the write's completion, a port that closes late by less than the time
from the copy to the completion cannot be seen. The first case below holds
the port open 31 cycles after the copy falls and is seen high in two checked
cycles, so in ``link_hold_while_disabled`` of ``test=collisions`` the
unchanged ready register falls 29 cycles before the first checked cycle.

A line is printed when a checked stretch ends, with its length, the cycles in
which ``ha_req_ready`` was high and the count of the run so far. The count is
not printed at the end of the run, because the sign-off's bench check needs
BENCH PASS as the last line, so the cycles of a stretch still open at the end
are checked but not printed. The check fails the run if it has counted no
cycle once the scoreboard or the bench's own monitor has seen the port closed.

Run ``bench-closed-port`` (``signoff run signoff/rac_slice.toml --only
lock,design,bench -j 2``, on the working tree of this change with the RTL
unchanged) passed all twelve runs (17 of 17 items). The check found
``ha_req_ready`` low in every cycle it checked. The counts below are those of
the last line that each run printed.

.. list-table::
   :header-rows: 1

   * - Run
     - Closed stretches printed
     - Cycles checked
     - Of them in the first four cycles of a stretch
     - Cycles checked by the bench's own monitor
   * - ``test=collisions``
     - 3
     - 2835
     - 12
     - 2823
   * - ``test=reset_core``
     - 4
     - 8347
     - 16
     - 8331
   * - ``test=reset_apb``
     - 5
     - 5183
     - 20
     - 5163
   * - ``test=reset_dram``
     - 2
     - 2510
     - 8
     - 2502
   * - the other eight runs
     - 1
     - 2296
     - 4
     - 2292

``make bench-closed-port-cases`` (in ``make check-cases``) builds two bad
inputs and passes only if each fails as below. The faulty RTL is a copy of
``rtl/`` and ``tb/`` under ``build/`` with the patch applied.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Failure
   * - ``tests/cases/enable/port_closes_late.patch``, which holds
       ``ha_req_ready`` open for 31 cycles after the copy falls
     - ``test=collisions``
     - In ``link_hold_while_disabled``, ``ha_req_ready`` is high in the first
       two checked cycles. The case requires this check's message and the
       absence of the bench's own monitor's message, which stays silent.
   * - ``tests/cases/bench/closed_port_check_stuck.sv``, a bench top that ties
       the check's scope input low
     - ``test=defer_replay``
     - ``closed_port_check_stuck.closed_port_check checked no cycle`` at
       51.251 ns, with BENCH FAIL 1 errors

Mutants
-------

Release 1.2's run (``release-1.2``, the whole sign-off of ``d21c7ce`` with
the default seed) drew 30 mutants over all modules and 20 in control logic.
Its bench caught 27 of the 30 and 16 of the 20, five of them by a hang, and
one mutant of ``rac_tag_pipe`` (number 4) was replaced as proved equivalent.
The seven survivors are given below by their numbers in that run's
``mutants.csv``. The RTL of ``d21c7ce`` is unchanged since, and the run
``verif_mutants`` (``--only lock,design,bench,mutants``, default seed, three
jobs, commit ``12f0df3``) drew the same mutants and left the same seven
survivors, in 1042 s.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 1 (all)
     - ``rac_intake``: bit 0 of ``count[HOME] + push[HOME]`` stuck at 0 in
       ``home_ready``
     - Proved harmless. The ready logic compares the sum with a full queue
       only, and an odd sum of 5 needs a push into a full queue, which the
       ready flag never allows. ``make mutant-proofs`` proves the module and
       the mutant equal at every output in every cycle from a start of zeros,
       and ``make mutant-proofs-cases`` tells apart the mutant with bit 2 stuck
       (``tests/cases/formal/intake_sum_bit2.edit``).
   * - 3 (all)
     - ``rac_merge``: bit 0 of ``response_count[q]`` stuck at 1 in
       ``response_count[q] == 4'(i)`` of ``slot_popped`` in the link-layer
       queue (``g_response[1]``), at the comparator of slot 3
     - Proved to change no answer that the link layer takes. The cycle that
       the mutant needs is reached by ``test=random +seed=1 +link_bursts``,
       and the same fault at an even slot is caught there. See below.
   * - 21 (all), 102 (control)
     - ``rac_pending``: ``victim_vector[14]`` stuck at 0 for
       ``victim_tag_field``, and ``victim_vector[26]`` for ``was_clean_field``
     - Open, with an argument from the RTL only. The mutant also writes the
       field when the entry is taken for a DIRTY victim. Both fields are read
       only in the completion stage of a WRITEBACK, and an entry becomes a
       WRITEBACK only by a new allocation in P1, whose P4 update writes both
       fields before the entry's command can complete. A miss's WRITE is issued
       from the table after P4, and a hit's WRITE leaves from P3 one cycle
       before P4, while its completion needs four synchronizer stages. The
       miter of ``rac_pending`` alone at ``ENTRIES = 8`` was run with
       ``was_clean_field`` of entry 5 written at a victim allocation. It
       fails in five cycles, because a replay's P1 write and a completion at
       the ports name the victim entry with no P4 update between them. A
       proof needs the tag pipeline's rules between P1, P3 and P4 and the DRAM
       side's rule of one completion per command as assumptions. These are
       checked only by assertions in simulation, so no proof was made.
   * - 101 (control)
     - ``rac_apb_regs``: ``access_start`` stuck at 1 for ``core_select``,
       which is then loaded in every idle cycle
     - Open, with an argument from the RTL only. The core reads
       ``core_select`` only when it takes a read request for a snapshot, and
       the APB side leaves IDLE in the cycle in which both designs load it, so
       the two differ only after an APB reset drops a request still in the
       synchronizer. The core takes such a request within three ``clk``
       cycles of the reset edge, before the next ``pclk`` edge can load the
       mutant's ``core_select``. A two-clock miter was tried in which
       ``clk`` toggles in every step, ``pclk`` holds each level for at least
       seven steps and ``scan_en`` is held at 0. The PDR engine settled seven
       of its eight output comparisons, but the last was still undecided
       after 17 minutes, so the mutant stays open.
   * - 103 (control)
     - ``rac_pending``: bit 0 of a constant inverted in the reset of
       ``phase``, so an entry's ``phase`` is reset to 2 (PHASE_COMMAND)
       instead of 0
     - Proved harmless at ``ENTRIES = 8``, with the mutant on entry 5.
       ``phase`` is read through ``waiting_fill``, which needs ``valid``, and
       through ``c1_phase``, which is used only for a repair of a ``scrub``
       entry. Both ``valid`` and ``scrub`` are cleared by the reset, and
       every write that sets ``valid`` also writes ``phase``.
       ``make mutant-proofs`` proves ``rac_pending`` and the mutant equal at
       every output in every cycle from a start of zeros, with ``rst`` and
       every other input free, in 94 s. The 48-entry miter was run and did
       not finish in 15 minutes. ``make mutant-proofs-cases`` tells apart
       the copy whose entry 5 is allocated in P1 waiting for its fill
       (``tests/cases/formal/pending_phase_allocate.edit``).
   * - 109 (control)
     - ``rac_pending``: ``~reissue_home_ready`` stuck at 1 in
       ``reissue_port``
     - Open, and no test can catch it. When both ports have owed answers to
       send again, the link layer always wins, and the home-agent answer is
       sent up to eight cycles later (one for each owed link-layer answer, each
       of which holds one of the eight probe records). The interface leaves the
       order between the ports free and gives no bound for an owed answer that
       the ports could show, so the responses stay correct, and no proof of
       equality is possible because the timing differs.

An earlier draw, run ``verif_mutants`` on commit ``2764463``, was made before
release 1.1's enable was folded into the RTL and before the response queues
chose each slot's next word for both outcomes of the pop. It caught 28 of 30
and 16 of 20, eleven of them by a hang, and its six survivors are survivors 1,
21, 101, 102, 103 and 109 above. Survivor 3 is new in release 1.2, because
its comparator came with that change of the queues. In that draw
``reissue_link_candidates[41]`` stuck at 0 in ``reissue_pick`` had survived
the bench before it, and it is caught by ``test=collisions``, whose case
``owed_answer_in_high_entry`` makes entry 41 owe a probe answer while
``ll_rsp_ready`` is held. The same case fails on that mutant in the
four-state simulator (``no response in 160 cycles`` to the second SHARE).
Release 1.2's run drew the same mutant (number 30) and caught it with the
same run.

Survivor 3 and the link bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In a cycle in which a P4 answer and a completion's answer both go to the
link-layer queue and the link layer takes one answer, the first word is
placed in slot ``count - 1`` and the second in slot ``count``. The mutant
makes the comparator of slot 3 also true at a count of 2. Sign-off's
elaborated netlist shows which of the eight comparators it is (run
``verif_mutants``, ``{count[3:1], count[0] | on[3]} == 3``, which chooses
between the completion's answer and ``slot[4]`` for slot 3). At a count of 2
the mutant therefore writes the completion's answer into slot 3 as well as
slot 2. Slot 3 is beyond the new count of 3, and every slot is written again
before the count reaches it, so the queue's answers are unchanged. Only
``ll_rsp_data`` while ``ll_rsp_valid`` is low can differ, once the queue
drains and the stale word reaches slot 0. :doc:`interface` defines the data
only with the valid flag, so no test can catch this mutant.

``make mutant-proofs`` proves ``rac_merge`` and the mutant equal at every
output in every cycle from a start of zeros, with ``ll_rsp_data`` compared
only while ``ll_rsp_valid`` is high (``tb/formal/merge_miter.sv``). Every
input is free, ``rst`` and ``scan_en`` among them. The two queues move whole
words under control that reads no bit of a link-layer answer, so each bit of
``ll_rsp_data`` follows its own bit of the two answer words. The miter
therefore drives one free bit of each answer word and holds the other 95 at
0, which the PDR engine proves in 3 s. A first run with all 96 bits free had
not finished after 20 minutes. The same miter with ``ll_rsp_data`` compared in
every cycle fails at step 6, which is why sign-off keeps the mutant.
``make mutant-proofs-cases`` tells apart the same fault at the comparator of
slot 2, which loses the completion's answer
(``tests/cases/formal/merge_slot2.edit``, failing at step 8).

The cycle itself can occur. A monitor on the queue over the twelve runs of
the release bench in Verilator found 39 cycles with two answers in, six of
them with a pop, and all six at a count of 1. The link queue is empty most
of the time, because fewer than one cycle in ten brings a link-layer answer. The sign-off bench top is therefore ``rac_slice_top``
(``tb/rac_slice_top.sv``), which holds ``rac_slice_bench`` and, with
``+link_bursts``, works the bench's own settings from cycle 5000 of a random
run: probes are sent in 90% of cycles, and ``ll_rsp_ready`` is low for 12
cycles and high for 4. Only ``test=random +seed=1`` has the plusarg. The
census ``make bench-link-pairs`` (``tb/rac_link_pair_census.sv``, which
reads the queue from outside the sign-off bench) requires that run to reach
the cycle. ``make bench-link-pairs-cases`` requires the census to refuse
the same run without the bursts, and a run that asks for the bursts in
another test to fail on the top's own check.

.. list-table::
   :header-rows: 1

   * - Four-state run, bench of ``9397641``
     - Result
   * - census, ``+test=random +seed=1``
     - 0 cycles, refused
   * - census, ``+test=random +seed=1 +link_bursts``
     - 13 cycles (6 at a count of 2, 5 at 4, 2 at 6), BENCH PASS
   * - mutant at the comparator of slot 2, 4 or 6
       (``tests/cases/mutants/link_second_push_slotN.edit``,
       ``make bench-mutant-cases``)
     - caught each time: ``link-layer response with no request outstanding``
       at 10523.126 ns, 11203.126 ns and 15105.626 ns
   * - ``make bench-four-state``
     - 12 of 12 pass

Under sign-off the same bench passes all twelve runs in Verilator (run
``verif_bench90``, ``--only lock,design,bench``, 17 of 17 items,
``retired_per_kcycle`` 624 and ``hit_command_cycles`` 7.26). Verilator
orders the bench's draws from its random generator differently, so its runs
see other traffic. A scratch Verilator build of the census on the bench of
``9397641`` counted 10 cycles (2 at a count of 2, 7 at 4, 1 at 6), and one of
the sign-off bench top of ``ce41153`` with the slot chosen by a plusarg in a
copy of ``rac_merge`` failed the run at each of slots 2, 4 and 6 (first error at
15843.126 ns, 10923.126 ns and 18005.626 ns) and passed it with no slot.
These Verilator builds are not kept as make targets.

Draw on the RTL with pipeline enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 puts enables on the pipeline registers of ``rac_tag_pipe``,
``rac_pending``, ``rac_dfi_bridge``, ``rac_async_fifo`` and ``rac_defer``,
so sign-off draws its mutants anew. The release runs (``release-1.3-record``
on ``b50e811`` and ``release-1.3`` on ``9c5a5b3``, whose RTL is the same)
drew the same mutants with the default seed. The bench caught 27 of 30
mutants over all modules (18 by a hang) and 17 of 20 in control logic (9 by a
hang). Sign-off proved number 4 equivalent and drew another in its place.
The RTL of release 1.3.1 draws the same mutants at the lines that moved, and
the bench leaves the same six survivors (``make ci`` on ``7342acb``). They
are given below by their numbers in the runs' ``mutants.csv``, with the lines
of release 1.3.1.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 1 (all)
     - ``rac_intake.sv:107``, as survivor 1 of release 1.2
     - Proved harmless. ``make mutant-proofs`` passes on the ``rac_intake``
       of release 1.3.1.
   * - 3 (all)
     - ``rac_merge.sv:223``, as survivor 3 of release 1.2
     - Proved to change no answer that the link layer takes. ``rac_merge``
       is unchanged, and the proof passes (3 s).
   * - 21 (all), 103 (control)
     - ``rac_pending.sv:807``: ``victim_vector[14]`` stuck at 0 for
       ``victim_tag_field`` and ``victim_vector[26]`` for
       ``was_clean_field``, as survivors 21 and 102 of release 1.2
     - Open, with the argument given for release 1.2. The gated block that
       writes both fields is unchanged, and no proof was made.
   * - 102 (control)
     - ``rac_apb_regs.sv:140``, as survivor 101 of release 1.2
     - Open, with the argument given for release 1.2. ``rac_apb_regs`` is
       unchanged.
   * - 109 (control)
     - ``rac_pending.sv:1061``, as survivor 109 of release 1.2
     - Open, and no test can catch it, for the reason given for release 1.2.

Number 4 inverts the enable of ``stage_valid[k] <= stage_valid[k-1]`` for
``stage_valid[4]``, which nothing reads. Release 1.2's run had also proved it
equivalent. An earlier draw on the enables' RTL, before the crossing storage
and the pipeline arrays were written as packed vectors (run
``newrtl_mutants``, ``--only design,bench,mutants`` on a copy of
``12f0df3``), could not try it, because that design held a memory cell that
the prover cannot model (``$mem_v2``), and kept it as a survivor. Its
proof stays in ``make mutant-proofs``: Yosys's ``equiv_induct`` proves
``rac_tag_pipe`` and the mutant equal at every output and every register
they share, with the flops behind clock gates written under their enables and
a one-word stand-in for each way's RAM (``tb/formal/tag_pipe.ys``), and
``make mutant-proofs-cases`` tells apart the same fault on ``stage_valid[3]``
(``tests/cases/formal/stage_valid3.edit``).

The reset value of ``phase`` (survivor 103 of release 1.2) was not drawn
this time; its proof at ``ENTRIES = 8`` also stays in ``make mutant-proofs``,
with each entry's flags behind its own clock gate written as an enable. On
the RTL of release 1.3.1 PDR leaves that miter undecided at 300 s, and ABC's
``dprove`` then proves the model that the PDR run wrote equivalent (3 s).
``make mutant-proofs-cases`` runs the allocation mutant through ``dprove`` as
well, which tells it apart. Every mutant proof was run on the release RTL by
``make ci``.

The mutant proofs of ``rac_intake``, ``rac_merge`` and ``rac_pending`` are
run by SymbiYosys with the PDR engine of ABC, and each fails at its time
limit (300 s for ``rac_pending`` and ``rac_merge``) or on any verdict other
than a pass, except that ``rac_pending``'s falls back to ``dprove`` (300 s)
when PDR is undecided. The proof of ``rac_tag_pipe`` fails on any unproven signal or
after 600 s. A mutant copy is made by ``tb/formal/prepare.py`` from pairs of
an edited line and its replacement. The flops behind the clock
gates of ``rac_intake`` and ``rac_merge`` hold their values by their own
logic while the enable is low, so there the gate passes the clock. For
``rac_pending`` the flops behind a clock gate are
written as flops on ``clk`` that load under the gate's enable or
``scan_en``, which is what the gate cell passes, and the miter is made by
Yosys's ``miter -equiv`` over every output. Such a proof holds for the
entry count given in ``tb/formal/pending.sby`` only.

RTL assertions seen to fail
---------------------------

The concurrent assertions that the hit-bound and arbitration changes, the owed
responses and response ports, and the crossing pointers held through reset
added to the RTL are each seen to fail on a copy of the RTL with one fault
made by an edit. ``tests/cases/assertions/NAME.edit`` holds the edit of the
assertion ``NAME``, which ``tb/rtl_edit.py`` applies to a copy of its file.
``make bench-assertion-cases`` (part of ``make check-cases``) runs the named
bench test on each copy in the four-state simulator and passes only when the
run fails on that assertion. The crossing assertions of ``rac_async_fifo``
are edited in the bridge where the fault lies in its connections.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Fault made by the edit
     - Run
   * - ``age_turn_drains`` (rac_intake)
     - No tag write takes the stage in an age turn, even when the probe or replay lacks tag-write room
     - ``test=latency``
   * - ``age_turn_taken`` (rac_intake)
     - A pending tag write takes the stage in an age turn even when the probe or replay is eligible
     - ``test=latency``
   * - ``fill_granted_without_credit`` (rac_intake)
     - A FILL asks for home-agent response credit like a READ
     - ``test=collisions``
   * - ``fresh_home_head_granted`` (rac_intake)
     - Ready no longer falls before a command-queue turn, so a fresh head can arrive in the turn
     - ``test=random,seed=1``
   * - ``home_head_granted`` (rac_intake)
     - A pending tag write takes the lookup stage ahead of an eligible home-agent head
     - ``test=collisions``
   * - ``no_lookup_in_turn`` (rac_intake)
     - Home-agent heads are granted in the command-queue turn
     - ``test=workload``
   * - ``others_bounded`` (rac_intake)
     - The age turn starts after twelve lost cycles instead of eight
     - ``test=latency``
   * - ``hit_command_first`` (rac_merge)
     - A queued miss command goes to the crossing ahead of a hit command
     - ``test=latency``
   * - ``slots_held_within_space`` (rac_merge)
     - A home-agent lookup is granted with one free slot instead of two
     - ``test=random,seed=1``
   * - ``completion_taken_without_response_room`` (rac_pending)
     - Completions wait for room in the home-agent response queue
     - ``test=collisions``
   * - ``fill_error_kept`` (rac_pending)
     - A FILL is looked up while the ERROR of an earlier unexpected FILL still waits in its register
     - ``test=collisions``
   * - ``handover_without_credit`` (rac_pending)
     - A hand-over waits for room in the home-agent response queue
     - ``test=collisions``
   * - ``one_owed_answer_per_port`` (rac_pending)
     - A home-agent waiter is handed the line while its entry owes a home-agent answer, and its own answer is owed again at P4
     - ``test=collisions``
   * - ``owed_home_passes_to_probe`` (rac_pending)
     - A home-agent waiter is handed the line while its entry owes a home-agent answer
     - ``test=collisions``
   * - ``owed_port_waiter_waits`` (rac_pending)
     - A home-agent waiter is handed the line while its entry owes a home-agent answer
     - ``test=collisions``
   * - ``owing_entry_kept`` (rac_pending)
     - An entry that owes a response is freed when it retires
     - ``test=collisions``
   * - ``probes_bounded`` (rac_pending)
     - Ten probes may be in the slice instead of eight
     - ``test=tables_full``
   * - ``record_owner_owes`` (rac_pending)
     - A record taken by a replay's owed answer at P4 names the entry of the completion stage
     - ``test=collisions``
   * - ``record_per_owed_answer`` (rac_pending)
     - A record is never released when its answer is sent again
     - ``test=collisions``
   * - ``record_pool_bounded`` (rac_pending)
     - A probe's completion answer counts as queued when it is owed
     - ``test=collisions``
   * - ``record_unshared`` (rac_pending)
     - An owed completion answer takes every free record
     - ``test=collisions``
   * - ``replay_answer_owed_alone`` (rac_pending)
     - The P4 answer of a new request is owed like a replay's when a completion claims its port
     - ``test=workload``
   * - ``no_overflow`` (rac_async_fifo)
     - A writer ignores the synchronized read pointer and writes into a full crossing
     - ``test=latency``
   * - ``no_underflow`` (rac_async_fifo)
     - A reader ignores the synchronized write pointer and reads an empty crossing
     - ``test=reset_apb``
   * - ``read_clear_held`` (rac_async_fifo)
     - The DRAM side of the command crossing is never held, so its clear comes while it runs
     - ``test=reset_dram``
   * - ``read_gray_step`` (rac_async_fifo)
     - The core side clears the completion read pointer as soon as it closes, while the DRAM side still samples it
     - ``test=reset_core``
   * - ``write_clear_held`` (rac_async_fifo)
     - The DRAM side of the completion crossing is never held, so its clear comes while it runs
     - ``test=reset_dram``
   * - ``write_gray_step`` (rac_async_fifo)
     - The core side clears the command write pointer as soon as it closes, while the DRAM side still samples it
     - ``test=reset_core``

``write_gray_step`` is also refused by
``tests/cases/bench/pointer_clear_early.sv``. All 28 cases fail as required (``make bench-assertion-cases`` on the RTL of
release 1.0, 80 s with four threads). No edit was found for
``replay_answer_owed_alone`` through a replay, because a replayed READ that
hits is answered at its completion, so its case makes the P4 answer of a new
request owable. The four cases of the hand-over rule share one edit, which
hands an entry to a home-agent waiter while the entry still owes a home-agent
answer. No bench case reached that state before, so ``handover_without_home_room``
now sends a third READ behind the SHARE. It must not send its READ during the
hold and must be answered HIT after the second READ, and on the edited copy
the bench fails both checks as well.


Release 1.3.1 cases
-------------------

These cases cover the three faults that release 1.3.1 mends: the age turn
held off by the set hazard, a DIRTY victim's entry that kept its frame after
its read, and a line refusal that outlived the RETRY that caused it. They run
at the end of ``test=latency``, ``test=dirty_victim`` and ``test=tables_full``,
because sign-off takes twelve runs, and each can also be run alone
(``+test=set_hazard_age``, ``+test=victim_frame``, ``+test=retry_resend``).
The bound of the probe case is the idle answer plus 8 x (1 + 4) + 11 cycles:
eight lost cycles, each followed by at most four cycles of set hazard, and the
11 cycles of the age turn. The replays are looked up one after another, so the
eight waiting READs must be answered within 8 x (21 + 51) cycles of the
release, 21 being the idle hit's answer.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - ``probe_behind_set_reads``
     - Set 1230 holds eight CLEAN lines, and the home agent keeps READ hits to
       them queued. A SHARE of a ninth line of the set is answered PRB_MISS
       within the bound while the READs go on.
   * - ``replays_behind_refused_reads``
     - Set 1240 holds eight READ hits with their completions held and a
       second READ of each line waiting. READs X and Y of the set are answered
       RETRY and sent again as soon as each RETRY is taken. After the release
       the eight waiting READs are answered within the bound, and X and Y then
       miss and complete.
   * - ``victim_frame``
     - READ A of set 797 evicts DIRTY line V into way 0, READ V waits behind
       V's victim entry, and READs of another line B keep the deferred queue's
       port busy. After FILL A's FILL_DONE, READ A is answered HIT way 0, and
       READ V and every READ of B complete afterwards.
   * - ``read_sent_again_behind_probe``
     - R1 hits DIRTY line A of set 1105 with its read held, R2 and SHARE P
       wait, and the table fills. R2 is answered RETRY with 48 entries in use
       and P takes the entry. R2 sent again once the table has drained waits
       behind P and is answered HIT way 0.
   * - ``read_sent_before_retry_behind_probe``
     - The same on set 1106, with R3 queued behind P before the home agent
       takes R2's RETRY. R3 is answered RETRY, and R2 and R3 sent again hit in
       that order.

On the RTL of release 1.3 (``5938f93``) with this testbench, the three runs
fail in Verilator on these cases alone, two errors each: the SHARE was not
answered in 1,000 cycles while 200 READs of its set were taken, none of the
eight waiting READs was answered in 576 cycles while X and Y were refused 61
times each, READ A was answered MISS way 4 with the DIRTY victim of tag
0x6004, and R2 sent again was answered RETRY. On the RTL of release 1.3.1 all
twelve runs pass (12.5 s together), and the cases print::

   case probe_behind_set_reads: SHARE answered PRB_MISS 47.0 cycles after its handshake (idle 6.0, bound 57), 8 READs of the set taken meanwhile, 26 in all
   case replays_behind_refused_reads: the 8 waiting READs answered in 146.0 cycles after the release (bound 576, idle hit 21.0), X and Y refused 14 and 10 times, then MISS way 1 and MISS way 0
   case victim_frame: FILL A FILL_DONE way 0, READ A taken 4.0 cycles after it and answered HIT way 0, READ V answered MISS way 4, 50 READs of B deferred behind its fill
   case read_sent_before_retry_behind_probe: R1 HIT, R2 RETRY, P PRB_DIRTY, R3 RETRY 10.0 cycles after P, then R2 and R3 sent again HIT and HIT
   case read_sent_again_behind_probe: R1 HIT, R2 RETRY with 48 entries in use, P PRB_DIRTY, R2 sent again waited with 1 entry and 1 deferred slot in use and was answered HIT way 0, 24.0 cycles after P

Each case was also run alone at seeds 2 to 7 and ``dfi_clk`` phases of 0, 300
and 900 ps: the 54 runs pass on release 1.3.1 and fail on release 1.3. The
victim case depends on READ A reaching the lookup stage after FILL A's tag
write and before READ V's replay. It fails as not reached when READ V is
looked up first, so a change of timing makes it fail rather than pass
unchecked. R3 of the last case is queued before R2's replay, because a READ
that reaches the lookup stage while R2's RETRY waits on the port is refused
there and never waits behind P.

The RTL assertion ``victim_frame_released`` (``rac_pending``) holds that a
DIRTY victim's entry that passes to a waiter reserves no frame. Its case
(``tests/cases/assertions/victim_frame_released.edit``) keeps the frame as
release 1.3 did, and the assertion fires in ``test=dirty_victim``.


Power-up order of the resets
----------------------------

The gate-level runs of sign-off run ``sign-1.1-record`` failed twelve of
24 items, each on the patched synthesized netlist from random start values
(seed 3): ``STATUS.enabled`` read 1 after power-up, ``ha_req_ready`` rose
with the slice disabled, and ``test=reset_core`` saw a WRITE outside the
carve-out. The bench released ``rst_n`` after 16 ``clk`` cycles, before
``presetn`` had reset the APB registers, so the core took its first
configuration copy from their power-up values. The RTL shows the same in
Verilator with random initial values (``--x-initial unique``,
``+verilator+rand+reset+2``, assertions off, because the RTL's assertions
fire on random values before the resets act): seed 6 of ``test=reset_core``
failed among seeds 1 to 20. Since ``5cbeb5c`` the interface requires
``rst_n`` to stay low until ``presetn`` has been low for three ``pclk``
edges, the bench of release 1.1 holds it so, and seeds 1 to 20 pass. The
same race exists in release 1.0, where it can load power-up values of
``CARVE_BASE`` and ``INJECT`` until software's first configuration write. Its
gate-level runs passed from every start, and its bench keeps the old order,
which was not changed for release 1.0.


Lockstep with release 1.2
-------------------------

The clock gates of release 1.3 are meant to change no output that a reader
takes. ``make bench-lockstep`` runs the twelve runs of ``design.json`` in the
four-state simulator with the slice of release 1.2 beside the bench's slice,
on the same inputs. ``tb/lockstep_reference.py`` takes the changed modules of
release 1.2 from ``tests/cases/release-1.2/``, applies the fixes of release
1.3.1 to ``rac_pending`` (``fixes.patch``), renames them, and
``tests/cases/bench/lockstep_release_1_2.sv`` compares every output 10 ps after
each rising edge of ``clk``, ``dfi_clk`` and ``pclk``. A response or command
word is compared while either slice offers it and only counted otherwise,
because the interface leaves it free while valid is low. A run passes with
zero mismatches. ``make bench-lockstep-case`` leaves protocol errors out of
``p4_load`` (``tests/cases/bench/lockstep_p4_load.edit``), and the lockstep
must then report a stale ERROR response on ``ha_rsp_data``.

.. list-table::
   :header-rows: 1

   * - Command, on ``93964c0``
     - Result
   * - ``make bench-lockstep``
     - 12 of 12 runs with 0 mismatches, 9,388 to 202,636 samples per run
   * - the same top with ``+test=random``, ``reset_core``, ``reset_dram``
       and ``collisions`` at seeds 3 to 6
     - 16 of 16 runs with 0 mismatches
   * - ``make bench-lockstep-case``
     - told apart, 27 mismatches in ``test=collisions``
   * - ``make bench-lockstep`` on the RTL and testbench of release 1.3.1,
       against release 1.2 with ``fixes.patch``
     - 12 of 12 runs with 0 mismatches, 9,388 to 205,235 samples per run

Every run counts 5,178 to 10,392 differences in words not offered, all of
them on ``dc_cmd_data`` and all in unknown bits. Before the first reset the
push of the command crossing is unknown, so each word gate opens on an
unknown enable and the simulator loads the partly known command word into
words that release 1.2 leaves unknown. The difference lasts until each word is
first written and never reaches an offered command.

Known weaknesses
----------------

Two misses of the RTL against :doc:`interface` stood at ``5d10a16``. The last
free response slot was not given to a completion's answer
(``handover_without_home_room`` and its link-layer mirror), and a probe that
lost tag-write-queue room every other cycle never reached the age turn
(``age_turn_probe_bound``). Commits ``a38ad6c`` and ``3162d87`` mended both in
the RTL and stated the rules exactly in the interface.

Three places of the interface were hard to test as written. The home agent's
condition of at most seven unanswered requests when it sends a FILL counts
answers that wait in the response queue, so a queue full of HITs breaks it even
with nothing ahead of the FILL. ``fill_under_held_ha_rsp_ready`` therefore rests
on the rules that a FILL needs no response room and that a held
``ha_rsp_ready`` does not delay probes. A hand-over to a waiter of a port with
no free slot cannot follow a taken answer of the first request, because an
entry retires when its answer is queued, not when it is taken. The hand-over
cases therefore keep R1's HIT (or P1's PRB_DIRTY) in the queue, which leaves
two unanswered requests of one port on the line, more than the held-ready
conditions allow, so they check only the rules that the interface states
without those conditions. The hit bound's condition on ``dc_cmd_ready`` names
no ``dfi_clk`` edge, so the bench counts a hit as covered only when ready was
high from a ``clk`` cycle before its handshake.

A PLRU parity error and the wrap of the counters are reached only through a
bench-side force (``make bench-force``), because no port or register reaches
them. From a random start in
RTL simulation, two of the design's own assertions (``write_queue_bound`` in
``rac_tag_pipe`` and ``replay_never_overflows`` in ``rac_intake``) fire before
reset has acted; sign-off's gate-level runs carry no assertions and pass. In
the four-state simulator the assertion ``command_then_update`` in
``rac_tag_pipe`` fired in two one-edge core reset cases of
``test=reset_core``, because ``disable iff`` reads the reset's current value,
which such a reset has already dropped at the edge that clears P4. The
assertion now also requires the sampled reset low (``81b8565``).

The interface gives ``data_loss`` for a lost DIRTY line and a failed victim
read only. A failed WRITE of a FILL or WRITEBACK, or a failed probe READ, sets
``dram_error`` alone in the RTL (``ERR_STATUS`` reads 0x8 in ``test=errors``),
and the bench checks no more than the interface states.

The four-state run of ``test=reset_core`` at ``2ef447e`` was repeated on a
separate checkout of that commit (seed 1, as ``make bench-four-state`` runs
it). It fails, but on a command with known data: a READ of set 900 way 0, tag
4, is taken at 10,937.2 ns, 5.3 ns after ``rst_n`` fell, and the scoreboard,
already reset, matches it to no request. No ``dfi_clk`` edge with
``dc_cmd_valid`` high and an unknown bit of ``dc_cmd_data`` was seen after the
first reset in 20 runs at that commit (seeds 1 to 4, ``dfi_clk`` phases 0 to
1,200 ps), so the unknown data of the earlier report was not reproduced. The
command comes from the old port register of ``rac_dfi_bridge``:
``command_load`` (``dfi_active & ~draining & command_available & (~command_valid
| dc_cmd_ready)``) kept moving words from the crossing into the register, and
``dc_cmd_valid`` followed ``command_valid``, until ``core_request_seen`` took
the DRAM side into reset. That happens two ``dfi_clk`` stages after
``core_request``, which is set one ``clk`` edge after the synchronized core
reset, so a command that was still in the crossing when ``rst_n`` fell was
offered and taken about four ``dfi_clk`` cycles later.

The RTL at ``da248be`` could still do it. ``dc_cmd_valid`` was
``command_available & dfi_active & ~draining``, and the read half of the
command crossing left the port only when ``core_request_seen`` reset it. With
``+test=reset_core +seed=1 +dfi_phase_ps=0`` in the four-state simulator, and
``+test=reset_core +seed=2 +dfi_phase_ps=0`` in Verilator on older RTL, the run
failed with ``DRAM command before any new request after the core reset``: the
core wrote a command in its last cycle before ``core_rst``, its write pointer
returned to zero at the next edge, and the DRAM side saw the advanced pointer
for one edge before its own reset, offered the word and had it taken 6.3 ns
after ``rst_n`` fell. The interface now lets any command offered up to seven
``dfi_clk`` cycles after ``rst_n`` falls count as sent, since the DRAM side
cannot learn of the reset sooner, and the bench must accept it.

The bridge also reset the write pointer of the command crossing while the
read half still ran. The pointer then stepped back by more than one Gray code,
and in silicon its synchronizer and that of ``core_request`` can resolve on
different edges, so the read half could offer a word behind its read pointer,
a command already sent or storage not written since power-up. The completion
crossing had the same fault on a DRAM-side reset. Each side of both crossings
now keeps its pointers, with writes and reads blocked, until the other side is
seen closed, and ``rac_async_fifo`` asserts at every edge, reset included, that
a pointer changes by at most one bit or returns to zero while the side that
samples it is held. ``tests/cases/bench/pointer_clear_early.sv`` clears the
command write pointer as soon as the core side closes, and the four-state run
of ``test=reset_core`` then fails that assertion at six core resets.

After that change the four-state run of ``test=reset_core`` (seed 1) still
failed on a command with known data that the core wrote before ``rst_n`` fell
and the DRAM controller took 5.3 ns after it, inside the seven ``dfi_clk``
cycles that the interface allows, because the bench then reported commands
from four ``clk`` cycles after ``rst_n`` fell. The bench now checks the
interface's window (``CORE_RESET_COMMAND_CYCLES``), and the run passes. Seed 5
of a Verilator sweep at phase 0 once reported a MISS that names an entry still
waiting for another fill, before the fix of the bench's random generator
(``f38bb86``).

The four-state sweep was repeated after that fix with ``make
bench-four-state-sweep`` (``test=reset_core`` with ``+seed=1`` to ``+seed=20``
and the simulator seeded alike, four threads), on the bench and RTL of commit
``8c53f0c``. All 20 runs pass, and four of them (seeds 4, 8, 9 and 15) sent one
command within the seven-cycle window. A Verilator sweep of the same seeds at
``+dfi_phase_ps=0`` then failed every seed with ``dc_cmd_valid 3718.75 ns
after rst_n fell``. The bench raised its core-reset flag at the edge at which
it drove ``rst_n`` low, and with ``dfi_clk`` in phase the DRAM port check could
run between the two and judge a command offered before the reset against the
window of the previous one. The flag is now raised 10 ps after the edge, as the
other reset cases already did (``a17bfb0``), and seeds 1 to 5 pass at phase 0.

The scoreboard follows a victim choice while frames are being freed only at
its two extremes, every recently freed frame still reserved or none. A miss
that meets several fills completing within a few cycles can take a way between
the two, which the scoreboard reports as a mismatch. ``refused_at_victim_choice``
therefore sends the other fills only after the refused requests have gone
again, and does not send READ B again.

Several processes of the bench draw from one random generator at the same
clock edge, so the traffic of a random run depends on the order in which the
simulator runs them. Adding a process can change it (``test=random +seed=1``
went from 8,500 to 8,563 answers when the held-ready monitor was added), and
the two simulators give different traffic for one seed.

The bench measures hit latency from its own clock edges. The RTL delays the
command crossing's write pointer into its first ``dfi_clk`` stage by 331 ps in
simulation (the 250 ps bound of the constraints, 40 ps of uncertainty and
41 ps of setup), so the figure includes the pointer's flight. Only
``test=collisions`` fills the pool of owed probe answers, with at most six of
its eight records in use.
