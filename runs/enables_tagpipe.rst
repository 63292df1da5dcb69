Clock gates of the tag pipeline
===============================

Release 1.2 clocked 731 flops of ``u_tag_pipe`` and its ways on the free
clock, 805 uW of the workload's cell power in run release-1.2. Most of them
hold request and result data that a later stage reads only for some lookups.
Release 1.3 (commit ``146165e``) puts these registers behind six more
``rac_clock_gate`` instances in ``rac_tag_pipe`` and one in each
``rac_tag_way``. Every register keeps its release 1.2 name.

Gates
-----

Every enable is a register output or a short decode of register outputs.
``p2_load``, ``p3_load`` and ``p4_load`` are ``stage_hold | stage_retry |
stage_error`` of P1, P2 and P3, which covers every lookup that is read past P1
(a deferred lookup is not).

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Registers
   * - ``u_p2_gate``
     - ``p2_load``
     - ``stage_request[2]``, ``stage_entry[2]``, ``stage_replay[2]``,
       ``stage_fill[2]``, ``p2_reserved``
   * - ``u_p3_gate``
     - ``p3_load``
     - the same fields of P3, ``p3_reserved``
   * - ``u_p4_gate``
     - ``p4_load``
     - ``stage_request[4]``, ``stage_entry[4]``, ``stage_replay[4]``,
       ``p4_request``, ``p4_status``, ``p4_cause``, ``p4_response_way``,
       ``p4_probe_response``, ``p4_state_after``
   * - ``u_p4_outcome_gate``
     - ``stage_hold[3]``
     - ``p4_entry``, ``p4_victim_tag``, ``p4_tree``, ``p4_way`` and the
       one-bit outcome fields read with ``p4_update``
   * - ``u_p4_write_gate``
     - ``write_wanted`` = ``p3_check & (p3_probe | |way_corrected |
       |way_uncorrectable)``
     - ``p4_write_word``, ``p4_write_way``
   * - ``u_sweep_gate``
     - ``rst | sweeping``
     - ``sweep_count``
   * - ``g_way[*].u_way.u_check_gate``
     - ``check_enable`` = ``stage_hold[2]``
     - ``way_word``, ``way_hit``, ``way_valid``, ``way_dirty``,
       ``way_corrected``, ``way_uncorrectable``

``write_wanted`` uses the flags of every way rather than those masked by
``p3_reserved``, so it is true in every cycle that sets ``p4_write`` and in a
few more. ``u_sweep_gate`` opens exactly when ``sweep_count`` loaded before,
so that register is unchanged in every cycle. P1 still loads on every clock.
Its only enable is ``grant_lookup`` from the arbiter in ``u_intake``, whose
paths into ``u_tag_pipe`` were the worst after the clock tree in
:doc:`levers_flow` (+36.9 ps), and a gate's enable has to settle earlier than
a flop's data.

In the workload window of the four-state ``+test=workload`` run on commit
``146165e`` the counters read 1365 hits, 563 misses, 563 fills, 102 probes,
558 retries and 5 deferrals in 4423 cycles. A lookup is therefore in a stage
in about 71% of cycles, a lookup that holds an entry in about 59% and a probe
in about 2%. These shares are what the P2 to P4 gates, the outcome and way
gates and the write gate are open for. The power itself is measured on the
integrated netlist and is not given here.

``make synth`` on commit ``ef95277`` (the RTL of ``146165e`` with one comment
changed) gave 48,627 cells, against 48,944 in run release-1.2. Counted with
``gated_flops`` of ``checks/power_split.py``, the synthesized netlists hold
these flops of ``u_tag_pipe``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Free-running
     - Behind a gate
   * - run release-1.2, ``build/synth/rac_slice.v``
     - 731
     - 742
   * - commit ``ef95277``, ``build/synth/rac_slice.v``
     - 113
     - 1,360

The 113 left are P1 (55 request, 6 entry, 2 flag bits), the valid bits,
counters and pointers of the stages and the write queue, the P4 event bits and
``read_issued`` of each way.

Readers
-------

A gated register keeps its last value where release 1.2 loaded a new one. The
outputs of ``rac_tag_pipe`` that such a value reaches are compared only where
their readers take them. Every other output is compared in every cycle.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Compared when
     - Reader
   * - ``victim_refused_entry``
     - ``victim_refused``
     - refused owner in ``rac_pending``
   * - ``hit_command_op``, ``_entry``, ``_set``, ``_way``
     - ``hit_command_valid``
     - command select in ``rac_merge``, whose ``cmd_data`` enters the
       command crossing only with ``cmd_valid``
   * - ``plru_write_set``, ``plru_write_tree``
     - ``plru_write_enable``
     - tree write in ``rac_plru``
   * - ``p4_entry``
     - ``p4_update``, or ``p4_response_valid`` with ``p4_replay``
     - entry decode, retire and owed answers in ``rac_pending``
   * - ``p4_line``
     - ``p4_update``, ``p4_response_valid`` or ``p4_fill_error``
     - victim line and fill error log in ``rac_pending``
   * - ``p4_retire``, ``p4_wait_fill``, ``p4_command``, ``p4_command_op``,
       ``p4_command_wanted``, ``p4_frame_valid``, ``p4_frame_keep``,
       ``p4_way``, ``p4_writeback_hit``, ``p4_was_clean``,
       ``p4_victim_valid``, ``p4_victim_dirty``, ``p4_victim_tag``
     - ``p4_update``
     - entry update and victim entry in ``rac_pending``
   * - ``p4_response_port``, ``p4_replay``
     - ``p4_response_valid``
     - response queues in ``rac_merge``, owed answers in ``rac_pending``
   * - ``p4_response``
     - ``p4_response_valid`` or ``p4_fill_error``
     - response queues, owed answers, and the id of a FILL's protocol error
       in ``rac_pending``
   * - ``error_set``, ``error_way``, ``error_dirty``
     - ``event_uncorrectable``
     - error log in ``rac_apb_regs``, whose gate opens only with
       ``event_uncorrectable``

The assertions of ``rac_tag_pipe``, ``rac_pending`` and ``rac_merge`` read
these values under the same conditions. ``rac_pending`` reads ``p4_entry``
for an owed answer only when P4 holds a replay, and a replay always holds its
entry. The proof takes that as its one assumption on the inputs.

Proof
-----

``make equiv-tagpipe`` proves each module against its release 1.2 copy in
``tests/cases/release-1.2``. ``tb/formal/prepare.py --gate-enables`` turns
every gated flop into a flop on the free clock under its gate's enable or
``scan_en``, and ``tb/equiv/cut_sram.py`` replaces the SRAM of each way by
ports, so that both copies read one free word per way and their SRAM pins are
compared in every cycle. The miters are ``tb/equiv/tag_way_miter.sv`` and
``tb/equiv/tag_pipe_miter.sv``, run by SymbiYosys in prove mode. All registers
of both copies start at zero, and ``rst``, ``scan_en`` and every other input
are free in every cycle, so a core reset or a scan enable can fall in any
cycle. The parameters are those of the slice (8 ways, 2048 sets, 8 tag write
queue entries).

The pipeline miter also asserts which registers may differ: every register
outside the gates is equal, and each gated register is equal while its stage
holds a lookup of the kind that loads it. These invariants are proved with
the outputs and let k-induction close at depth 6. A first run with PDR alone
and only the output comparisons had proved 22 of its properties and made no
progress for several minutes, so it was stopped.

.. list-table::
   :header-rows: 1

   * - Module
     - Method
     - Compared
     - Result
   * - ``rac_tag_way``
     - PDR
     - SRAM pins in every cycle, the way results in the cycle after
       ``check_enable``
     - pass, 1 s
   * - ``rac_tag_pipe`` with its ways
     - k-induction, depth 6
     - outputs as in the table above, SRAM pins in every cycle, register
       invariants
     - pass, 41 s

``make equiv-tagpipe-cases`` runs the pipeline proof on a copy whose
``p4_load`` leaves out ``stage_error[3]``
(``tests/cases/equiv/tagpipe_p4_load.edit``). The response of a protocol error
then carries a stale request, and the base case fails at step 4 on the
comparisons of ``p4_line`` and ``p4_response`` and on the invariants of the
P4 registers.

Bench
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Commit ``146165e``
   * - ``make bench``
     - PASS, 17 of 17 items (run release-1.2)
     - PASS, 17 of 17 items
   * - ``bench_retired_per_kcycle``
     - 624
     - 624
   * - ``bench_hit_command_cycles``
     - 7.26
     - 7.26
   * - ``make bench-force``
     - pass
     - ``plru_parity`` and ``counter_wrap`` pass
   * - twelve runs of ``design.json`` in the four-state simulator
     - not rerun
     - 12 of 12 BENCH PASS
   * - ``signoff run signoff/rac_slice.toml --only coverage``
     - PASS, 3 of 3 items
     - PASS, 3 of 3 items

The four-state runs used the command of ``tools/sim.mk`` with
``rac_slice_bench`` as top and seed 1. The four-state check of control
outputs (``checks/xcheck_tb.sv``) was also run on the RTL instead of a
netlist and found 9 control outputs known in all 1760 samples after reset.
The figures of the bench are those of release 1.2, as expected of a change
that leaves every compared output equal.

Not checked
-----------

- The readers' conditions in the tables above were read from the RTL of
  ``rac_pending``, ``rac_merge``, ``rac_defer``, ``rac_plru``,
  ``rac_dfi_bridge`` and ``rac_apb_regs``. No proof spans those modules.
- The proofs start from registers at zero and cover every later reset. A
  state loaded by scan is not covered by them. From any state that both
  copies share, a gated register is loaded in the cycle before each read, by
  the same one-cycle argument, but this was not proved.
- The gate cell is modeled by its enable. Setup of the new enables at SS was
  not timed, because the layout flow was not run on this change.
- ``make mutant-proofs`` was not run, because its proofs cover ``rac_intake``
  and ``rac_pending`` only. The sign-off's mutants were not run on this change.
