Clock enables of the DRAM bridge and the deferred queue
=======================================================

The power split of run release-1.2 found 763 flops of ``u_dfi_bridge`` and
``u_defer`` on a free clock, which drew 758.5 uW of the workload's
standard-cell power at TT. The eight words of the command FIFO alone held 384
of them. Each FIFO word already had its own write enable in the RTL, but
synthesis inferred no gate for it, so release 1.3 gates the words in the RTL.
The deferred queue's ``slot_free``, ``free_slots`` and ``list_nonempty`` change
only at a reset, an append or a pop, and now share one gate opened by exactly
those events. Every gated register keeps its name and the values of release
1.2 in every cycle.

Change
------

.. list-table::
   :header-rows: 1

   * - Group
     - Gate
     - Enable
     - Free flops in 1.2
     - Free flops in 1.3
   * - ``u_command_fifo.storage``
     - ``g_word[0..7].u_word_gate`` on clk
     - ``write_push`` and ``write_binary[2:0] == w``
     - 384
     - 0
   * - ``u_completion_fifo.storage``
     - ``g_word[0..7].u_word_gate`` on dfi_clk
     - ``write_push`` and ``write_binary[2:0] == w``
     - 56
     - 0
   * - ``u_defer.slot_free``, ``free_slots``, ``list_nonempty``
     - ``u_occupancy_gate`` on clk
     - ``rst | append_valid | pop``
     - 184
     - 0
   * - Rest of both units
     - none
     -
     - 139
     - 139

The 1.2 counts are those of the power split. The 1.3 counts are read from
``build/synth/registers.tsv`` of ``make synth SYNTH_THREADS=3`` at commit
``8204628``, which reports every one of the 624 flops behind its gate and
keeps their names (``u_dfi_bridge.u_command_fifo.storage[3][0]``, for
example). That synthesis gave 48,040 cells with 666 clock gates and 7,833.4
um2 of cells, against 48,944 cells, 649 gates and 7,887.2 um2 in the synthesis
of run release-1.2. The FIFO words lost their enable muxes, while the deferred
queue's flags keep theirs behind the gate.

``command_data`` keeps its RTL enable with no gate. The enable is true in
every cycle without a stalled command, and the workload had no stall in 9,979
dfi_clk cycles (counted in a four-state run of the workload with a monitor
that was not kept). A gate that opened only when a word shows would need the first
stage of the write pointer synchronizer, which must feed nothing but the
second. The pointers, synchronizers, ``outstanding`` and the handshake flops
are read in every cycle and keep loading.

No power or timing was measured on the change, because the layout was not
run. As an indication, the D pins of the gated groups had setup slack at SS of
231 ps (command storage), 504 ps (completion storage), 157 ps (``slot_free``)
and 188 ps (``list_nonempty``) in run release-1.2, and the ENA pin of
``u_defer.u_ends_gate``, whose enable is ``append_valid | pop``, had 572 ps.

Proof
-----

Each changed module is proved equal at its outputs to its copy of release 1.2
in ``tests/cases/release-1.2``. ``make equiv-dfi`` builds a miter of the two
copies for each module and runs SymbiYosys in prove mode with ABC's PDR, and
for the deferred queue also ABC's sequential equivalence engine (``dprove``).
Both copies first pass through ``tb/formal/prepare.py --gate-enables``, which
removes the concurrent assertions and turns every flop on a gated clock into a
flop on the free clock that loads under the gate's enable. Every register of
both copies starts at zero, and every input is free in every cycle, so each
reset alone or together (core, DRAM side, and through them the bridge's half
resets and pointer clears) and the first cycle after it are covered.

.. list-table::
   :header-rows: 1

   * - Module
     - Parameters
     - Clocks
     - Outputs compared
     - Result
   * - ``rac_async_fifo``
     - ``WIDTH`` 48 and 7, ``DEPTH_LOG2`` 3
     - clk and dfi_clk free (multiclock)
     - all, in every step
     - PDR proved, 77 s at 48 bits and 5 s at 7 bits
   * - ``rac_dfi_bridge``
     - as instantiated, both FIFOs inside
     - clk and dfi_clk free (multiclock)
     - all, in every step
     - PDR proved, 904 s
   * - ``rac_defer``
     - ``ENTRIES`` 48, 128 slots
     - clk
     - all outputs and the pins of both SRAMs, in every step
     - PDR undecided at its 600 s time-out, ``dprove`` proved, 5.7 s

The two-clock miters use SymbiYosys's multiclock mode, in which both clocks
are inputs of the solver and their edges may come in any order, so the proof
covers every phase and ratio of clk and dfi_clk. No output needs a qualifier,
because every change keeps exact values. The simulation delay of the command
write pointer is dropped (``--ignore-timing``), as synthesis drops it.

In the FIFO and bridge miters scan_en is held low. With scan_en high the
gated words load at every edge, where release 1.2 held them, but in shift
every flop takes its scan input, so no functional value is kept there. The
deferred queue is proved with scan_en free, because its flags keep their own
load conditions behind the gate.

The two SRAMs of ``rac_defer`` are cut out by ``tb/equiv/cut_macros.py``,
which turns each ``rac_sram_defer`` instance into ports of the module. Both
copies read the same free read data, and their SRAM pins (clock, enable, write
enable, address, write data) are compared in every step.

``make equiv-dfi-cases`` runs the FIFO proof on the bad edit
``tests/cases/equiv/fifo_load_when_full.edit``, which opens a word's gate on
``write_valid`` alone. The prover finds that a held FIFO then writes a word
that release 1.2 leaves alone, so that the read data differ at step 1.

PDR could not decide the deferred queue, whose miter holds 3,871 latches. A
run by hand with a time-out of 1,500 s also ended undecided. ``dprove`` pairs
the registers of the two copies by induction and proved the miter that
SymbiYosys had written, so ``make equiv-dfi`` passes only on its line
"Networks are equivalent". Run by hand on the bridge's miter of the same
``make equiv-dfi`` run, the engine also proved it, in 0.18 s. The bridge's PDR
proof took 904 s of its 1,500 s time-out, so a slower machine can end it
undecided, which fails.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - The four-state simulator, as ``tools/sim.mk`` runs it, on
       ``rac_slice_bench`` for each of the 12 runs of ``design.json``
     - every run ends in BENCH PASS
   * - ``make bench``
     - lock, design and bench pass (17 of 17 items, 208 s),
       bench_retired_per_kcycle 624, bench_hit_command_cycles 7.26
   * - ``make bench-force``
     - plru_parity and counter_wrap pass
   * - ``make equiv-dfi``
     - pass for ``rac_async_fifo``, ``rac_dfi_bridge`` and ``rac_defer``,
       27 minutes
   * - ``make equiv-dfi-cases``
     - the bad edit is told apart

On the release RTL
------------------

``make equiv-dfi`` was run twice on the RTL of release 1.3 (``9c5a5b3``, where
the crossing storage is a packed vector), both times beside other runs. The
FIFO proof passed and the deferred queue passed by ``dprove``, but PDR left
the bridge's miter undecided at its time-out of 1,500 s in both runs, so the
target failed. ``dprove`` on the model that the second run had written
reported the networks equivalent in 0.31 s. The bridge now takes the same
path as the deferred queue: ``dprove`` runs on the same model when PDR is
undecided, and only its line "Networks are equivalent" passes. That path was
run on the second run's folder with the recipe's own lines, and it passed,
and failed on a model file cut short; the whole target was not run again
after the change.

Not checked
-----------

The proofs start from zero rather than from any equal pair of states, and they
do not cover scan_en high in the FIFO and bridge. The slice as a whole was not
proved against release 1.2, and no netlist of the change was compared with
its RTL. Power, setup at SS and the crossing checks of sign-off wait for the
layout of release 1.3.
