Clock gates in the pending table
================================

Release 1.2 left 721 flops of ``u_pending`` on the free-running clock, with
715.5 uW on the workload at TT (run ``release-1.2``). Most of them are the
per-entry flags, which already had an enable for each bit, but no enable that
four or more bits share, so synthesis put no gate on them. Release 1.3 places
explicit gates whose enables are the OR of the load conditions of the flops
behind them, synchronous reset included. A gate closes only in cycles in
which every flop behind it would load its own value, so every register holds
the values of release 1.2 in every cycle and no reader can see a held value
where release 1.2 had a fresh one.

Gates
-----

.. list-table::
   :header-rows: 1

   * - Gate
     - Flops
     - Enable
   * - ``g_entry[e].u_flag_gate`` (48)
     - ``valid``, ``phase`` (3), ``frame_valid``, ``command_wanted``,
       ``victim_busy``, ``handover_wanted``, ``outstanding``, ``lost``,
       ``scrub``, ``owed_home``, ``owed_link`` of entry ``e``
     - ``flag_load[e]``: reset, ``dram_lost`` and every decoded event of the
       entry
   * - ``u_record_used_gate``
     - ``record_used`` (8)
     - ``rst | (|record_allocate) | (|record_release)``
   * - ``u_c0_gate``
     - ``c0_entry`` (6), ``c0_error``, ``c0_scrub``, ``c0_port``
     - ``take_completion | take_repair | take_reissue``

``refuse_waiters`` keeps loading on every clock. Its set term comes from the
refusal of a replay at P0, behind the arbiter and a 48-way mux of
``refuse_waiters`` itself, and from ``victim_refused`` at P3. Both settle late
in the cycle, and the gate enable must arrive ahead of the clock at the gate.
The counters, admission flags and stage valid bits of the module are used in
every cycle and keep loading as well.

One gate for all flags of an entry
----------------------------------

A copy of the module with counters added (kept outside the repository) was
run on ``+test=workload`` in the bench. Over the 10,078 cycles after reset,
the enable of each candidate gate was high on the following share of entry
cycles.

.. list-table::
   :header-rows: 1

   * - Enable
     - Flops per entry
     - Share of cycles
   * - all 13 flags
     - 13
     - 3.55%
   * - the 8 flags of the first block (``valid`` to ``handover_wanted``)
     - 8
     - 2.65%
   * - ``outstanding``, ``lost``, ``scrub``, ``owed_home``, ``owed_link``
     - 5
     - 1.13%

Counting each gate as one free flop and a gated flop in proportion to its
enable, one gate per entry costs 1.46 flop-equivalents against 2.27 for two,
so a single gate was chosen. The workload never owes a probe answer, so the
``record_used`` enable was never high. The ``u_c0_gate`` enable was high in
27.1% of cycles.

Estimated power
---------------

The estimate takes 0.09 uW for a gated flop and 1.0 uW for a gate, the
figures of release 1.2. It is not a power run, which needs the synthesized
netlist.

.. list-table::
   :header-rows: 1

   * - Flops of ``u_pending``
     - Release 1.2
     - Release 1.3 (estimate)
   * - gated in this change
     - 641 free, 632.7 uW
     - 641 gated and 50 gates, about 108 uW
   * - left free
     - 80 free, 82.8 uW
     - unchanged

Equivalence proof
-----------------

``make equiv-pending`` proves ``rtl/rac_pending.sv`` equal to its release 1.2
copy in ``tests/cases/release-1.2/`` at the full size of 48 entries. Both
copies pass through ``tb/formal/prepare.py --gate-enables``, which rewrites a
flop on a gated clock as a flop on the free clock that loads under the gate's
enable or ``scan_en``, and ``tb/formal/rac_clock_gate_open.sv`` stands in for
the gate. Yosys then pairs registers, internal signals and outputs by name
(``equiv_make``) and proves each pair over one clock step (``equiv_simple
-seq 1``), with ``equiv_induct`` for any that remain. The starting state is
any state in which paired registers agree, reset or not, and ``scan_en`` is a
free input, so the proof also covers scan shift and the cycle after it.

::

   equiv rac_pending: equal to release 1.2 at every output, 14745 are proven and 0 are unproven

All 14,745 pairs were proven by ``equiv_simple`` in about three minutes, and
none was left for ``equiv_induct``. Because every change is exact, every
output is compared in every cycle and no output needed a qualifier. The proof
has a time-out of 900 s and fails on a time-out or on any unproven pair.

``make equiv-pending-cases`` runs the same proof on a copy whose
``flag_load`` lacks ``repair_vector`` (``tests/cases/equiv/``). It fails as
it must, with 96 unproven pairs, the ``lost`` and ``scrub`` bits of every
entry::

   Found 96 unproven $equiv cells in 'equiv_status -assert'.
   equiv case pending_repair_dropped: told apart as expected

The gate cell and the timing of its enable are outside the proof.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench``
     - PASS, 17 of 17 items, ``bench_retired_per_kcycle=624``
   * - the simulator of ``tools/sim.mk`` on ``rac_slice_bench``, each of the
       12 runs of ``design.json``
     - all 12 pass
   * - ``make bench-force``
     - both runs pass (``plru_parity``, ``counter_wrap``)
   * - ``make mutant-proofs``
     - both proofs pass, with the edit lines in ``tb/formal`` unchanged

Not checked
-----------

Setup at SS of the new gate enables was not timed, because the layout flow
was not run. The deepest terms of ``flag_load`` are the priority picks of
``issue_vector``, ``pop_load_vector`` and ``repair_vector``, which are of the
same kind as ``victim_vector``, a gate enable already in release 1.2, and
``hit_sent_vector``, which comes from the hit check of P3 through the command
merge. The enables must keep +25 ps at SS, and the integrated synthesis and
layout must show it. The power saving above is an estimate until the
workload power run of the integrated netlist.
