Power and area of releases 1.1, 1.2 and 1.3
===========================================

Release 1.1 of the slice draws 77.04 mW on the sign-off workload at the
typical corner (TT, 0.7 V, 25 C, 1.25 ns on ``clk`` and ``dfi_clk``). The 12
SRAM macros take 67.73 mW of it and the standard cells 9.31 mW. The routed
netlist holds 88,686 standard cells in 12,093.5 um2. These figures are the
baseline against which release 1.2, which is implemented again from the RTL,
is measured. Its goals are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Goal of release 1.2
   * - standard-cell power on the workload, TT (mW)
     - not split (76.89 in all)
     - 9.307
     - 7.911 or less (15% below release 1.1)
   * - ``cell_area_um2``
     - 11,933.6
     - 12,093.5
     - 10,900
   * - standard cells in the routed netlist
     - 86,948
     - 88,686
     - 72,000
   * - hold buffers
     - 7,729
     - 7,729
     - 1,500
   * - standard-cell leakage at SS, 100 C (mW)
     - 1.333
     - 1.363
     - 1.10

Standard-cell power is sign-off's ``power_mw`` less its ``macro_power_mw``, on
the same workload, corner and period. For release 1.0 only the total of run
``release-1.0`` is recorded (``runs/signoff.csv``). Cells, hold buffers and
leakage are counted by ``make census`` (``checks/cell_census.py``), which
excludes macros, taps, endcaps, fill and decap. Leakage is the mean of each
cell's Liberty leakage states in the tightened SS libraries of
``build/tech/lib``, without state probabilities, summed over the cells, as in
:doc:`cells`.

Release 1.2 against the baseline
--------------------------------

Release 1.2 is built from the RTL with the enable in it, and each lever was
judged at the stage it acts on (:doc:`levers_flow`, :doc:`levers_scan`,
:doc:`levers_synthesis`). The table gives the routed figures of the builds on
the way, each with the levers above it. Power is sign-off's ``power_mw`` less
``macro_power_mw`` (``signoff run ... --only power,goals``), and cells, hold
buffers, area and leakage come from ``make census``.

.. list-table::
   :header-rows: 1

   * - Build
     - Standard-cell power (mW)
     - Standard cells
     - Hold buffers
     - Cell area (um2)
     - Leakage at SS (mW)
     - Insertion, worst sink (ps)
   * - release 1.1 (baseline)
     - 9.307
     - 88,686
     - 7,729
     - 12,093.5
     - 1.363
     - 286.9
   * - layout levers: LVT tree leaves, density 0.70, response-slot RTL, Vt
       recovery
     - 8.881
     - 87,784
     - 7,983
     - 12,022.6
     - 0.816
     -
   * - and chains ordered down the tree, planned ``scan_en`` tree
     -
     - 79,471
     - 507
     -
     - 0.896
     -
   * - and clock gating on every enable of four bits or more
     - 8.870
     - 67,557
     - 1,274
     - 10,570.0
     - 0.987
     - 306.8
   * - and gating and sizing by the workload's activity
     - 8.516
     - 66,267
     - 1,064
     - 10,477.8
     - 0.840
     - 344.1
   * - and an SLVT tree with ``BUFx16f`` (release 1.2)
     - 8.585
     - 66,864
     - 1,023
     - 10,489.7
     - 0.983
     - 308.7

Cells, hold buffers, area and leakage meet their goals. Standard-cell power
does not: 8.585 mW is 7.8% below release 1.1, against the 15% asked for, and
the goal stands in ``tb/pending`` after the three attempts above (the layout
levers, gating on enables, gating by activity). The best figure, 8.516 mW,
came with LVT sink buffers, which put the latest ``clk`` sink 6 ps under the
insertion cap, so release 1.2 keeps the SLVT tree.

The power split of release 1.2 (``make power-split
POWER_RUN=build/signoff/rac_slice`` on the sign-off folder of run
``release-1.2``, which it matches to the uW) shows what is left::

   group                           cells  internal switching   leakage     total  share
   clock network                    2274    1.2620    1.5430    0.0546    2.8596  33.3%
   registers                       13307    3.2973    0.0571    0.0380    3.3925  39.5%
   combinational logic             32670    0.5239    0.3982    0.0114    0.9335  10.9%
   placement buffering             11463    0.2437    0.7875    0.0067    1.0379  12.1%
   setup repair after the tree      3153    0.0476    0.1564    0.0016    0.2056   2.4%
   hold                             1023    0.0110    0.0081    0.0001    0.0192   0.2%
   standard cells                  66864    5.4278    3.0370    0.1202    8.5850 100.0%
     registers, gated clock        10995    0.9823    0.0214    0.0321    1.0357
     registers, free clock          2312    2.3150    0.0358    0.0060    2.3567

Against release 1.1 the flops on a free clock went from 2,831 (2.89 mW) to
2,312 (2.36 mW), the clock network from 1,380 to 2,274 cells and from 2.733
to 2.860 mW, placement's buffers from 1.173 to 1.038 mW and the hold buffers
from 0.042 to 0.019 mW.

The 2,312 flops on a free clock draw 1.0 uW each, against 0.09 uW behind a
gate. They are the pipeline stages of ``u_tag_pipe`` (731), ``u_pending``
(721), ``u_dfi_bridge`` (578) and ``u_defer`` (185), which the RTL loads on
every clock, so synthesis has no enable to gate. A fourth attempt would give
those stages enables in the RTL, which changes the registers that sign-off's
rtl check pairs and needs the bench and mutants again; it was not made.

Release 1.3: enables on the pipeline stages
-------------------------------------------

Release 1.3 gives the free-running pipeline stages of ``u_tag_pipe``,
``u_pending``, ``u_dfi_bridge`` and ``u_defer`` enables in the RTL, each
behind a ``rac_clock_gate`` (the list is in :doc:`../doc/specification`,
Register loading). The layout keeps release 1.2's outline and pins and adds
768 spare cells. The figures are those of run ``release-1.3-record`` and the
census and power split on its sign-off folder; run ``release-1.3`` read the
same layout.

.. list-table::
   :header-rows: 1

   * - Build
     - Standard-cell power (mW)
     - Standard cells
     - Hold buffers
     - Cell area (um2)
     - Leakage at SS (mW)
     - Insertion, worst sink (ps)
   * - release 1.2 (run ``release-1.2``)
     - 8.585
     - 66,864
     - 1,023
     - 10,489.7
     - 0.983
     - 308.7
   * - release 1.3 (run ``release-1.3-record``), with 768 spare cells
     - 6.533
     - 67,658
     - 1,261
     - 10,639.2
     - 1.012
     - 335.3

Standard-cell power on the workload falls by 2.052 mW (23.9%) and meets the
goal of 7.911 mW, so ``tb/pending`` no longer lists it. The other four goals
hold. The power split of the release (``make power-split
POWER_RUN=build/signoff/rac_slice`` on the sign-off folder of run
``release-1.3-record``, equal to sign-off's total to the uW)::

   group                           cells  internal switching   leakage     total  share
   clock network                    2324    1.1589    1.2283    0.0559    2.4431  37.4%
   registers                       13307    1.7438    0.0513    0.0386    1.8337  28.1%
   combinational logic             32122    0.5050    0.3760    0.0121    0.8931  13.7%
   placement buffering             11806    0.2374    0.7490    0.0080    0.9945  15.2%
   setup repair after the tree      2972    0.0424    0.1525    0.0018    0.1967   3.0%
   hold                             1261    0.0169    0.0090    0.0002    0.0261   0.4%
   spare cells                       768    0.0000    0.0000    0.0002    0.0002   0.0%
   standard cells                  67658    3.7491    2.6589    0.1251    6.5331 100.0%
     registers, gated clock        12878    1.3184    0.0367    0.0375    1.3926
     registers, free clock           429    0.4254    0.0146    0.0011    0.4411

Against release 1.2 the registers draw 1.559 mW less (3.393 to 1.834 mW)
and the clock network 0.417 mW less (2.860 to 2.443 mW): the tree's nets
below the new gates stop toggling on the cycles that the enables close, and
the clock network grows from 2,274 to 2,324 cells, gates and tree buffers,
for less than it saves.
The flops on a free clock fall from 2,312 (2.357 mW) to 429 (0.441 mW). The
429 are the groups that the specification keeps loading, with their reasons;
the largest are ``u_tag_pipe.stage_request[1]`` and the rest of P1 (63 flops,
75.4 uW), ``u_dfi_bridge.command_data`` (48, 51.0 uW) and
``u_pending.refuse_waiters`` (48, 48.3 uW).

The cost is in the tree and in hold. The gates add a level to the gated
branches, so the latest ``clk`` sink moves from 308.7 to 335.3 ps (the cap is
350 ps and the aim of 300 ps is missed, as it was in release 1.2) and the
clock skew from 41.2 to 57.9 ps. The hold cells rise from 1,023 to 1,261, of
which 226 come from the post-route repair that buffers five gated clock nets
over the slew limit and then repairs the hold paths that those buffers
break (``flow/eco.tcl``). Cell area grows by 149.5 um2, of which the spare
cells take 95.6 um2.

Each group's enable and its effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives every gated group of the four units with its flops and
workload power at TT in release 1.2 (on a free clock, power split of run
``release-1.2``, as the specification lists them) and in release 1.3 (the
same flops behind their gate, from ``groups.tsv`` that ``make power-split``
writes beside its report, summed over the group's registers). A gated
flop's power is its own internal power: the gate's and the tree's are in the
clock network above.

.. list-table::
   :header-rows: 1
   :widths: 34 30 12 12

   * - Register group
     - Enable (gate)
     - 1.2, free (flops, uW)
     - 1.3, gated (flops, uW)
   * - ``u_tag_pipe`` ``g_way[*].u_way.way_word``
     - ``stage_hold[2]`` (``u_check_gate`` in each way)
     - 256, 261.0
     - 256, 106.1
   * - ``u_tag_pipe`` way flags (``way_hit``, ``way_valid``, ``way_dirty``,
       ``way_corrected``, ``way_uncorrectable``)
     - same gate
     - 40, 40.8
     - 40, 16.7
   * - ``u_tag_pipe`` ``stage_request[2]`` to ``[4]``, ``stage_entry[2]`` to
       ``[3]``, ``stage_replay``, ``stage_fill``, ``p2_reserved``,
       ``p3_reserved``
     - ``p2_load``, ``p3_load``, ``p4_load`` (``u_p2_gate``, ``u_p3_gate``,
       ``u_p4_gate``)
     - 154 of the 217 flops with P1, 258.5 uW with P1
     - 154, 101.5
   * - ``u_tag_pipe`` ``p4_request``, ``p4_status``, ``p4_cause``,
       ``p4_response_way``, ``p4_state_after``, ``p4_probe_response``
     - ``p4_load`` (``u_p4_gate``)
     - 65, 74.9
     - 65, 40.0
   * - ``u_tag_pipe`` ``p4_victim_tag``, ``p4_entry``, ``p4_tree``,
       ``p4_way`` and the twelve P4 outcome bits
     - ``stage_hold[3]`` (``u_p4_outcome_gate``)
     - 56, 61.4
     - 56, 26.0
   * - ``u_tag_pipe`` ``p4_write_word``, ``p4_write_way``
     - ``write_wanted`` (``u_p4_write_gate``)
     - 35, 37.8
     - 35, 1.2
   * - ``u_tag_pipe`` ``sweep_count``
     - ``rst | sweeping`` (``u_sweep_gate``)
     - 12, 12.4
     - 12, 3.2
   * - ``u_pending`` ``phase``
     - ``flag_load[e]`` (``u_flag_gate`` in each entry)
     - 144, 140.0
     - 144, 7.7
   * - ``u_pending`` ``command_wanted``, ``scrub``, ``lost``, ``owed_link``,
       ``owed_home``, ``handover_wanted``, ``victim_busy``, ``valid``,
       ``outstanding``, ``frame_valid``
     - same gate
     - 480, 474.6
     - 480, 22.9
   * - ``u_pending`` ``record_used``
     - ``rst | (|record_allocate) | (|record_release)``
       (``u_record_used_gate``)
     - 8, 8.0
     - 8, 0.1
   * - ``u_pending`` ``c0_entry``, ``c0_error``, ``c0_scrub``, ``c0_port``
     - ``take_completion | take_repair | take_reissue`` (``u_c0_gate``)
     - 9, 10.1
     - 9, 4.1
   * - ``u_dfi_bridge.u_command_fifo.storage``
     - the word's write enable (``g_word[w].u_word_gate``, clk)
     - 384, 371.0
     - 384, 31.8
   * - ``u_dfi_bridge.u_completion_fifo.storage``
     - the word's write enable (``g_word[w].u_word_gate``, dfi_clk)
     - 56, 54.1
     - 56, 5.7
   * - ``u_defer`` ``slot_free``, ``list_nonempty``, ``free_slots``
     - ``rst | append_valid | pop`` (``u_occupancy_gate``)
     - 184, 185.8
     - 184, 1.5

The stage registers of ``u_tag_pipe`` save least, about half of their power,
and the pending table's flags, the FIFO words and the defer occupancy save
95% or more. That fits a stage that holds a lookup in most cycles of the
workload against an entry, word or list that changes in few; how often each
enable was open was not counted. The groups of
release 1.2 that kept their clock gates are unchanged.

Groups that keep loading, 1.3 (flops, uW): ``u_tag_pipe`` P1 stage data
(63, 75.4), stage and P4 valid bits (29, 35.2), write queue control (13,
13.8), ``read_issued`` (8, 9.7); ``u_pending`` ``refuse_waiters`` (48,
48.3), counters, admission flags and stage valid bits (32, 34.4);
``u_dfi_bridge`` ``command_data`` (48, 51.0), pointers (32, 34.9),
synchronizers (44, 45.2), ``outstanding`` (7, 7.8), and handshake bits with
``u_defer.replay_valid`` (8, 8.5).

On a bench run whose activity chose nothing, the random test with seed 2,
the standard cells of release 1.3 draw 28% less than those of release 1.2
(:doc:`power_random`).

Sources of the baseline
-----------------------

Everything below was read from a copy of the build of run ``release-1.1b``
(sign-off folder ``build/signoff/rac_slice_eco``, SIGNOFF PASS under the
release bars, ``power_mw`` 77.041). The ECO of release 1.1 changed only the
cells of its cones, so release 1.0's stage databases under
``build/flow/results/asap7/rac_slice/base`` stand for the stages of release
1.1 wherever a figure is given by stage. No stage of the flow and no sign-off
check was run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Input
     - Command
   * - cells, area, leakage and Vt of release 1.1
     - ``build/eco/results/final.v`` (sha256 ``78497219fd529ce3...``)
     - ``make census CENSUS_NETLIST=build/eco/results/final.v``
   * - the same for release 1.0
     - ``build/flow/results/final.v`` (sha256 ``40fea9ee2424c11a...``)
     - ``make census CENSUS_NETLIST=build/flow/results/final.v``
   * - power split
     - sign-off folder of ``release-1.1b``
     - ``make power-split POWER_RUN=build/signoff/rac_slice_eco``
   * - stage of each cell name
     - release 1.0's stage databases
     - a listing of their instances (``tools/logs/census_stages.txt``)

Both census runs end in ``CHECK census: FAIL``, as they must, since each
release is over all three of release 1.2's limits::

   CHECK census: FAIL standard cells 88686 over 72000; hold buffers 7729 over 1500; leakage at SS (mW) 1.363 over 1.1 (88686 standard cells, 7729 hold buffers, leakage 1.363 mW at SS)
   CHECK census: FAIL standard cells 86948 over 72000; hold buffers 7729 over 1500; leakage at SS (mW) 1.33262 over 1.1 (86948 standard cells, 7729 hold buffers, leakage 1.333 mW at SS)

The census of release 1.0 gives the routed counts of :doc:`cells` cause by
cause, except that the one synthesized buffer in the ``scan_en`` tree is
counted with the tree.

Power at the workload
---------------------

The split reads the inputs that sign-off's power step read: the layout
``layout/final.odb``, the parasitics ``parasitics/TT.spef``, the workload's
pin activity ``activity/activity.tcl``, the port loads ``power/ports.sdc``,
the macro views ``power/macro*.lib`` of the sign-off folder and the TT
libraries of ``build/tech/lib``. OpenSTA's power of every instance is summed
by group, and each macro gets the fixed power that
``signoff/rac_slice.limits.toml`` gives it (4 mW for each 2048x39 memory, 1 mW
for each other one, 36 mW in all), as sign-off adds it. The total came out at
77.041 mW, equal to sign-off's to the last digit shown, and the clock network
and the registers equal sign-off's ``clock_power_mw`` (2.733) and
``sequential_power_mw`` (3.861). All 335,206 signal pins carry the workload's
activity. The run takes about four minutes and 1.8 GB on one thread.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - clock network (tree buffers and clock gates)
     - 1,380
     - 1.092
     - 1.600
     - 0.041
     - 2.733
     - 29.4%
   * - registers
     - 13,307
     - 3.758
     - 0.065
     - 0.038
     - 3.861
     - 41.5%
   * - combinational logic of synthesis
     - 42,473
     - 0.516
     - 0.400
     - 0.028
     - 0.944
     - 10.1%
   * - logic of the ECO's cones
     - 1,841
     - 0.057
     - 0.079
     - 0.004
     - 0.140
     - 1.5%
   * - placement buffering
     - 14,357
     - 0.273
     - 0.859
     - 0.041
     - 1.173
     - 12.6%
   * - setup repair after the tree, buffers
     - 3,618
     - 0.062
     - 0.180
     - 0.011
     - 0.253
     - 2.7%
   * - setup repair after the tree, rebuilt logic
     - 1,109
     - 0.012
     - 0.014
     - 0.004
     - 0.030
     - 0.3%
   * - slew repair after placement and after the tree
     - 699
     - 0.029
     - 0.073
     - 0.003
     - 0.105
     - 1.1%
   * - hold buffers
     - 7,729
     - 0.029
     - 0.012
     - 0.001
     - 0.042
     - 0.4%
   * - port buffers
     - 257
     - 0.007
     - 0.011
     - 0.000
     - 0.018
     - 0.2%
   * - scan-enable trees
     - 1,635
     - 0.000
     - 0.000
     - 0.002
     - 0.002
     - 0.0%
   * - floorplan repair, pin buffers, tie cells
     - 281
     - 0.001
     - 0.005
     - 0.001
     - 0.007
     - 0.1%
   * - standard cells
     - 88,686
     - 5.836
     - 3.298
     - 0.173
     - 9.307
     - 100%
   * - macros, Liberty
     - 12
     - 30.159
     - 0.028
     - 1.547
     - 31.734
     -
   * - macros, fixed
     - 12
     -
     -
     -
     - 36.000
     -

The registers and the clock network take 71% of the standard-cell power, and
most of it goes to registers whose clock is never gated. Of the 13,307 flops,
10,476 sit behind one of the 179 clock gates and draw 0.97 mW (0.09 uW each),
while the other 2,831 take the clock on every cycle and draw 2.89 mW (1.02 uW
each). They lie in ``u_tag_pipe`` (1,049 flops, 1.13 mW), ``u_pending`` (904,
0.90 mW), ``u_dfi_bridge`` (578, 0.57 mW) and ``u_defer`` (191, 0.19 mW), and
fewer than 40 in each other unit (power split report, per-unit lines). A flop
counts as gated when a clock gate's output reaches its clock pin through
buffers and inverters only. The 15% goal asks for 1.40 mW less, which is about
half of what these flops draw. The clock network's power is mostly the
switching of the tree's own nets (1.60 mW).

The buffers that the flow inserts take 1.63 mW (17.5%), of which placement's
timing-driven buffering is 1.17 mW. The 7,729 hold buffers, small RVT cells,
draw only 42 uW, so they weigh on the cell count and the area rather than on
power. Switching power is charged to the cell that drives the net.

Leakage at SS
-------------

At SS and 100 C the standard cells leak 1.363 mW. SLVT cells are 7.6% of the
cells (6,761) and 5.6% of the area but give 60% of the leakage. The clock tree
is all SLVT and leaks 289 uW, and the SLVT cells of placement's buffering leak
252 uW. Together they are more than the 263 uW that release 1.2 must save.

.. list-table::
   :header-rows: 1

   * - Group
     - LVT (uW)
     - RVT (uW)
     - SLVT (uW)
     - All (uW)
   * - clock network
     - 5.5
     - 0.0
     - 289.0
     - 294.5
   * - registers
     - 338.8
     - 0.0
     - 0.0
     - 338.8
   * - combinational logic of synthesis
     - 51.4
     - 58.7
     - 121.7
     - 231.8
   * - logic of the ECO's cones
     - 3.8
     - 1.7
     - 25.7
     - 31.3
   * - placement buffering
     - 23.8
     - 22.4
     - 252.3
     - 298.5
   * - setup repair after the tree, buffers
     - 4.7
     - 5.1
     - 70.3
     - 80.1
   * - setup repair after the tree, rebuilt logic
     - 1.6
     - 1.1
     - 23.0
     - 25.6
   * - slew repair after placement and after the tree
     - 0.9
     - 1.4
     - 17.4
     - 19.7
   * - hold buffers
     - 0.0
     - 18.0
     - 0.0
     - 18.0
   * - port buffers
     - 0.4
     - 0.6
     - 1.4
     - 2.4
   * - scan-enable trees
     - 1.6
     - 5.9
     - 7.0
     - 14.5
   * - floorplan repair, pin buffers, tie cells
     - 3.9
     - 0.1
     - 3.7
     - 7.8
   * - standard cells
     - 436.3
     - 115.1
     - 811.5
     - 1,363.0

.. list-table::
   :header-rows: 1

   * - Vt
     - Cells
     - Area (um2)
     - Leakage at SS (uW)
   * - LVT
     - 20,315
     - 5,617.9
     - 436.3
   * - RVT
     - 61,610
     - 5,801.7
     - 115.1
   * - SLVT
     - 6,761
     - 673.9
     - 811.5

Cells and area by stage and cause
---------------------------------

Release 1.0's counts are those of :doc:`cells` and of the census of its
routed netlist, which agree. The ECO of release 1.1 added 1,841 cells of its
cones and 304 slew-repair buffers and removed 102 ``rebuffer`` and 3 ``remap``
cells, and release 1.1 has 302 synthesized cells fewer. Release 1.1 therefore
has 1,738 cells and 159.9 um2 more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause
     - 1.0 cells
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 leakage, SS (uW)
   * - synthesis
     - netlist
     - 56,261
     - 55,959
     - 9,353.4
     - 576.0
   * - floorplan
     - tie cells
     - 111
     - 111
     - 4.9
     - 0.0
   * - floorplan
     - setup repair on wire-load estimates
     - 97
     - 97
     - 6.4
     - 2.3
   * - global placement
     - port buffers
     - 254
     - 254
     - 23.2
     - 2.4
   * - global placement
     - timing-driven buffering, data nets
     - 14,457
     - 14,357
     - 1,084.8
     - 298.5
   * - global placement to global route
     - ``scan_en`` and ``test_mode`` trees
     - 1,635
     - 1,635
     - 179.4
     - 14.5
   * - resize
     - buffers behind tie cells and SRAM pins
     - 73
     - 73
     - 14.9
     - 5.5
   * - resize
     - slew and capacitance
     - 390
     - 390
     - 40.0
     - 18.9
   * - clock tree
     - clock buffers
     - 1,201
     - 1,201
     - 179.5
     - 289.0
   * - clock tree
     - setup repair, buffers and inverters
     - 3,620
     - 3,618
     - 260.2
     - 80.1
   * - clock tree
     - setup repair, rebuilt logic
     - 1,112
     - 1,109
     - 110.6
     - 25.6
   * - clock tree and global route
     - hold
     - 7,729
     - 7,729
     - 634.7
     - 18.0
   * - global route and ECO
     - slew and capacitance
     - 5
     - 309
     - 23.2
     - 0.8
   * - global route
     - port buffers again
     - 3
     - 3
     - 0.3
     - 0.1
   * - ECO
     - cones of the changed registers
     -
     - 1,841
     - 178.2
     - 31.3
   * - all
     - standard cells
     - 86,948
     - 88,686
     - 12,093.5
     - 1,363.0

The flow's additions in release 1.1 take 2,561.9 um2 (21%) of the cell area
and 756 uW (55%) of the SS leakage, the ECO aside. By class the routed netlist
of release 1.1 holds 21,930 inverters, 19,645 buffers, 33,514 logic cells,
13,307 flops, 179 clock gates and 111 tie cells, and no delay cell.

Hold buffers by where they end
------------------------------

A hold buffer is followed through the hold buffers behind it to the pins that
end its string. Release 1.0 and release 1.1 have the same hold buffers.

.. list-table::
   :header-rows: 1

   * - End of the string
     - Buffers
     - Area (um2)
     - Power on the workload (uW)
   * - ``SI`` pin of a flop
     - 7,516
     - 617.4
     - 29.1
   * - ``D`` pin of a flop
     - 133
     - 10.7
     - 2.9
   * - SRAM input
     - 1
     - 0.1
     - 0.0
   * - other pins, or more than one kind
     - 79
     - 6.5
     - 9.5

:doc:`cells` gives 7,520 buffers on shift paths, because it counts a string
that reaches an ``SI`` pin and another pin with the shift paths. The census
counts such a string as other.

Counting rules
--------------

The census takes every instance of the routed netlist except the macros
(``fakeram*``, ``fakeregfile*``), physical cells (taps, endcaps, fill and
decap, or any instance without pins) and nothing else. A cell without an entry
in the SS Liberty files stops the census. The class comes from the master
(``INV`` and ``CKINV`` inverters, ``BUF`` buffers, ``HB`` delay cells, ``DFF``,
``SDF``, ``DHL`` and ``DLL`` flops, ``ICG`` clock gates, ``TIE`` tie cells,
the rest logic), and the Vt from the master's suffix.

The cause comes from the instance name, in this order:

.. list-table::
   :header-rows: 1

   * - Name
     - Cause
   * - a buffer or inverter driven, directly or through others, from
       ``scan_en`` or ``test_mode``
     - scan-enable trees
   * - ``eco_*``
     - ECO
   * - ``clkbuf_*``, ``clkload*``
     - clock tree
   * - a tie cell
     - tie cells
   * - ``hold<n>``
     - hold
   * - ``input<n>``, ``output<n>``, ``port_buffer<n>``
     - port buffers
   * - ``remap<n>``, ``split<n>``
     - setup repair, rebuilt logic or split loads
   * - ``rebuffer<n>``
     - floorplan repair below the first port buffer's number, placement
       buffering below the first ``load_slew`` number, setup repair after
       the tree above it
   * - ``load_slew<n>``
     - slew repair after placement, or after the tree above the first
       ``hold`` or ``remap`` number
   * - a repeater named after an instance with a number (``u_macro_27258``)
     - buffers behind tie cells and SRAM pins
   * - any other
     - synthesis

The flow numbers every cell that it inserts from one counter kept in the
database, so the numbers rise from stage to stage. The listing of release
1.0's stage databases confirms this for every prefix (``rebuffer`` 112 to 602
at the floorplan, 1,088 to 27,256 in global placement, 28,151 to 33,372 after
the tree, ``load_slew`` from 27,331 at the resize step). The census stops if
the netlist has ``rebuffer`` cells but no ``load_slew`` cell, since it cannot
then tell placement's buffers from the setup repair's.

The census reads the netlist and the Liberty files in about five seconds and
writes the same report for the same inputs. ``make census`` holds its figures
to the limits in ``checks/census_limits.mk``. ``make power-split`` needs from a
sign-off folder ``layout/final.odb`` and ``layout/final.v``,
``parasitics/TT.spef``, ``activity/activity.tcl``, ``power/ports.sdc``,
``power/macro*.lib`` and ``report.json``, and fails if its total is more than
2% from that folder's ``power_mw``. Both checks refuse the bad inputs of
``tests/cases/census`` and ``tests/cases/power_split`` in ``make
checks-cases``.

Not checked
-----------

- The release 1.0 power split was not computed. Its sign-off folder was not
  in the copied build, so only its total stands in the goals table.
- Glitch power is left out, because the workload's activity comes from a
  simulation without cell delays, as in sign-off. The macros' power rests on
  their abstract Liberty views and the fixed figures, so it is an estimate.
- The split of placement's buffers between transition limits and setup rests
  on :doc:`cells` and was not repeated.
- Internal and switching power are at TT only. Leakage is given at SS by the
  Liberty state mean and at TT by OpenSTA on the workload, and the two are not
  comparable.
- The stage of each cause in release 1.1 is inferred from release 1.0's
  databases and the name numbers. The ECO's own steps were not listed by
  stage.
