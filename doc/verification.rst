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
victim's READ comes before any WRITE to its frame, a probe to a line with a fill
pending is answered only after that FILL_DONE, a HIT only after its READ's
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
       ``dfi_clk`` phase of 600 ps
   * - ``test=collisions``
     - same line and same set, READ miss, FILL, READ hit, nine misses to one
       set with fills released in reverse order, request and probe together,
       full intake and response queues
   * - ``test=tables_full``
     - 60 READs back to back, fills 200 cycles after each miss, probe floods;
       replays behind an INVALIDATE and behind a DIRTY victim with every entry
       in use; WRITEBACK A refused and READ A one cycle later, with the freed
       entry swept over ten cycles; a waiter behind an owner refused at the
       victim choice; a READ offered on the port across the take of its
       line's RETRY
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
     - idle hit latency over ``dfi_clk`` phases from 0 to 1,250 ps in 50 ps
       steps, a miss one cycle ahead of a hit, and at every phase hits behind a
       stream of probes and hits timed onto a tag write, each of which loses
       the lookup stage once; prints ``hit_command_cycles``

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

The random runs never took a request after the RETRY of its line, so the line
refusal is exercised by the directed cases alone. Two counterexamples of the
pipeline model have no bench case yet: a probe that would take the entry of a
DIRTY victim still in P2 (the RTL counts it, see :doc:`models`), and a refused
lookup that frees its set before its RETRY is queued.

The hit latency meets its goal with no margin at the worst ``dfi_clk`` phase,
for a hit that lost the lookup stage once. The bench's clocks have no flight
time between the write pointer's flop and the first synchronizer stage, so in
silicon that time adds to the figure at the phases just past the worst one.
