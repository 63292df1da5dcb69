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
       full intake and response queues; then the held-ready cases (see below)
   * - ``test=tables_full``
     - 60 READs back to back, fills 200 cycles after each miss, probe floods;
       replays behind an INVALIDATE and behind a DIRTY victim with every entry
       in use; WRITEBACK A refused and READ A one cycle later, with the freed
       entry swept over ten cycles; a waiter behind an owner refused at the
       victim choice; a READ offered on the port across the take of its
       line's RETRY; then the two pipeline-model counterexamples (see below)
   * - ``test=dirty_victim``
     - probes 2 to 60 cycles after a DIRTY eviction, victim entries; a DIRTY
       line kept while its READ hit is in flight and the tree points back at
       it
   * - ``test=defer_replay``
     - a deferral and a replay in one cycle at several offsets
   * - ``test=errors``
     - single and double check-bit errors by ``INJECT`` in every way, DRAM
       completion errors; a fill's tag write released -3 to 8 cycles around a
       lookup of its set while the reserved frame's old tag has a single-bit
       error, and the same without the error
   * - ``test=reset_core``, ``test=reset_dram``, ``test=reset_apb``
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends, and each reset in test mode; the carve-out base kept
       across a core reset, and the request ports closed while ``pclk`` is
       stopped or ``presetn`` is held after it
   * - ``test=latency``
     - READ hit command latency of every kind listed below, at ``dfi_clk``
       phases from 0 to 1,250 ps in 50 ps steps and then in 5 ps steps within
       50 ps of the worst; prints ``hit_command_cycles`` and fails above 8.0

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
     - Six probes read DIRTY lines (one line has a second probe), READs and
       WRITEBACKs wait behind them, and probes that miss keep arriving. The
       waiting requests and the home agent's READ hits are answered within
       the bounds above, and the held probe answers arrive in line order
       once ready rises.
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

Results
-------

The figures below come from the whole sign-off run ``review2`` on commit
``3a1ccb8`` (``runs/review.rst``) and from the four-state runs of the same
commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - bench, RTL, twelve runs
     - pass, 10.5 s of simulation together
   * - bench in the four-state simulator
     - 12 of 12 pass (``make bench-four-state``)
   * - gate-level runs, synthesized and final netlists
     - 24 of 24 pass, from three random starts and from all ones
   * - ``retired_per_kcycle``
     - 632 (goal at least 600)
   * - ``hit_command_cycles``
     - 8.00 (goal at most 8), at phases of 0 and 1,250 ps for hits that lost
       the lookup stage once; idle hits take 6.04 to 7.00 cycles
   * - coverage
     - pass, 99.6% of lines and 96.7% of branches
   * - mutants
     - 28 of 30 caught, 15 of 20 in control logic
   * - equivalence, synthesized and placed netlists against the RTL
     - proved by the equivalence checker (registers free, scan_en held at 0)
   * - reference model self-test
     - pass (``model/rac_ref.py --selftest``)
   * - protocol models
     - pass, and both fail on the order property with the line refusal
       switched off (:doc:`models`)

Known weaknesses
----------------

These mutants survive, and no test found a port-visible effect that the
specification fixes:

- ``rac_intake``: bit 0 of the home-agent queue count stuck at 0 in the
  ready logic, and ``home_lost`` set more often than needed. The second only
  lets home-agent requests win earlier, which the specification leaves free.
- ``rac_pending``: ``victim_vector[14]`` stuck at 0 for the victim tag field,
  ``victim_vector[26]`` for the ``was_clean`` field, ``c0_valid`` clearing one
  cycle into reset, and the ``phase`` reset, whose fields are written at
  allocation before any read.
- ``rac_apb_regs``: ``core_select``, which is latched again at the start of
  every access.

The bench does not reach a PLRU parity error from the ports, the wrap of the
32-bit counters, or DRAM errors on FILL, WRITEBACK, probe and victim reads
(errors are injected on READ-hit completions only). From a random start in
RTL simulation, two of the design's own assertions (``write_queue_bound`` in
``rac_tag_pipe`` and ``replay_never_overflows`` in ``rac_intake``) fire before
reset has acted; sign-off's gate-level runs carry no assertions and pass. In
the four-state simulator the assertion ``command_then_update`` in
``rac_tag_pipe`` fired in two one-edge core reset cases of
``test=reset_core``, because ``disable iff`` reads the reset's current value,
which such a reset has already dropped at the edge that clears P4. The
assertion now also requires the sampled reset low (``81b8565``). The same
four-state run of ``2ef447e`` also sent a DRAM command with unwritten data
after a core reset; it has not recurred since the DFI command port changed
(``35b36bf``), and its cause in the old port register was not traced.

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

The bench measures hit latency from its own clock edges. The flight time of
the write pointer to the first ``dfi_clk`` synchronizer stage is part of the
figure only where the RTL delays that pointer in simulation, which the RTL at
``81b8565`` does not.
