Scan order, hold cells and test trees
=====================================

The slice has 13,307 SDFH scan flops in eight chains. Each flop drives the
``SI`` pin of the next from its only output, ``QN``. The chains were stitched
at the first global placement along a serpentine of 10 um columns, so a link
joins two flops that lie close together but often hang on different leaves of
the ``clk`` tree. The tree is built later, with sink clustering, about nine
levels of SLVT buffers and a skew bound of 30 ps. ``scan_en`` reaches the
``SE`` pin of every scan flop and clock gate (13,486 loads), and ``test_mode``
the four reset bypasses.

The flow before this work was built from ``6cd5825`` in a copy of the
repository (``make final NUM_CORES=2 SYNTH_THREADS=2``, run ``scan-base``). Its
routed netlist holds 6,381 hold cells, against the 1,500 that release 1.2
allows. Of these, 6,176 end at an ``SI`` pin, and 5,306 ``SI`` pins sit behind
one. The stage behind the tree inserted 5,150 of them (5,118 in the func
repair, 32 in the shift pass) and the global-route stage 1,231.

Why func repairs the scan links
-------------------------------

The SDFH Liberty gives ``SI`` three ``hold_rising`` groups. Two carry
``when`` conditions (``D * SE`` and ``!D * SE``), and the third has none.
Case analysis of ``scan_en`` to 0 in ``constraints/func.sdc`` (through
``common.sdc``) reaches the pin but does not switch the check off. A two-flop
netlist timed in sta with the tightened FF Liberty shows the same check with
``SE`` held at 0 and at 1::

   25.07   25.07 v f0/QN (SDFHx1_ASAP7_75t_L)
    0.00   25.07 v f1/SI (SDFHx1_ASAP7_75t_L)
    2.76    2.76   library hold time
           22.31   slack (MET)

The flow's copies of the constraints keep the same case analysis, so the
func repair behind the tree meets every ``SI`` hold check before the shift
pass runs. That pass then found only two ends. On ``4_cts`` the func and
shift modes both time all 13,307 ``SI`` pins. The comment in
``flow/cts_repair.tcl`` that said the links were held at 0 in func was wrong
and has been replaced.

Sign-off's func mode times these checks as well. In run ``scan-final`` its
func tables at every corner hold all 13,307 ``SI`` pins among 27,534 hold
ends. The check is a true one in shift mode, on the same clock edges, and
hold does not depend on the period. A false path on ``SI`` in func would only
move the repair to the shift pass, so no constraint was changed.

Chain order by clock-tree leaf
------------------------------

The cost lies in the links between leaves. A link on one leaf shares the
clock path down to the leaf buffer, and the common-path pessimism is taken
back. A link between two leaves carries the skew between them and the OCV
derate on the branches apart, while ``QN`` gives only about 25 ps at FF
against 10 ps of uncertainty and the 10 ps repair margin. Before the change,
41% of the links shared a leaf.

``flow/scan_order.tcl`` runs first in the hook behind the tree. Each chain
keeps its flops, its length and both ends, so the last flop is still the one
that the stitch chose away from a synchronizer's first stage. Its middle is
ordered down the tree. At every clock net the next item is the flop, or the
branch by its centroid, nearest to the last flop placed. The ``SI`` pins are
then connected in that order, and repeaters left without a load are removed.
In run ``scan-final`` 335 were removed, links on one leaf rose to 92%
(12,250 of 13,299), and the scan wiring, counted as the distance between the
flops' centres, fell from 46,081 to 41,248 um, although chains 4 and 5 grew.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Links on one leaf, before
     - After
     - Wire before (um)
     - After (um)
   * - 0
     - 2,172
     - 1,252
     - 2,099
     - 5,454
     - 4,384
   * - 1
     - 2,173
     - 1,169
     - 2,041
     - 6,656
     - 4,731
   * - 2
     - 2,173
     - 982
     - 2,002
     - 8,720
     - 5,307
   * - 3
     - 2,172
     - 857
     - 1,962
     - 11,445
     - 7,142
   * - 4
     - 2,173
     - 681
     - 1,957
     - 7,528
     - 8,606
   * - 5
     - 2,173
     - 353
     - 1,936
     - 5,539
     - 10,586
   * - 6
     - 162
     - 123
     - 153
     - 375
     - 259
   * - 7
     - 109
     - 62
     - 100
     - 364
     - 233

The table is ``scan_order.txt`` of run ``scan-final``. In the first run with
the order (``order-cts``, the flow of ``scan-base`` with the order alone,
built with ``NUM_CORES=4``) the func repair behind the tree found 384 ends
short of hold in place of 4,870, with the same worst end (-35.0 ps, an ``SI``
pin), and inserted 380 buffers in place of 5,118.

Sized delay cells
-----------------

A pass that gave each failing link one delay cell, sized up from
``HB1xp67`` to ``HB4xp67`` until the link met the margin, was tried between
the setup and the hold repair (run ``hold-cts``). The ``HB`` cells had to be
released from the platform's ``*xp*`` exclusion for it. After the order, the
repair already puts in about one buffer a link, so the pass saved little, and
the global-route repair then added more than it had without the pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cells at the tree
     - At global route
     - Setup at global route (func SS)
   * - order-cts, order alone
     - 385
     - 553
     - +31.7 ps
   * - hold-cts, order and delay cells
     - 378 (285 ``HB``)
     - 603
     - +32.1 ps

The pass does not pay and was left out of the flow.

Planned test trees
------------------

Timing-driven global placement put 1,551 buffers on ``scan_en``, up to 24
loads each, and the resize step added 140. Three ways of building the tree
once, after the first placement and before timing-driven placement, were
tried on top of the chain order. Each keeps the tree out of that placement (``set_dont_touch``), and
the resize and global-route repairs mend it as before with the case analysis
lifted.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Buffers after resize
     - At global route
   * - scan-base
     - timing-driven placement
     - 1,692
     - 1,757
   * - tree-a
     - halved by location, ``BUFx4`` leaves of 32 loads, ``BUFx8`` above (12)
     - 1,226
     - 1,285
   * - tree-b
     - the repair alone, on ``scan_en`` and ``test_mode`` only
     - 1,224
     - 1,366
   * - tree-a2
     - halved by location, ``BUFx8`` leaves of 32 loads, ``BUFx12f`` above (8)
     - 754
     - 877

``flow/test_tree_plan.tcl`` builds tree-a2. It halves the placed loads along
the longer side until each group holds at most 32, puts a ``BUFx8`` at each
group's centroid, and repeats with ``BUFx12f`` over groups of 8 until eight or
fewer remain on the port. In tree-a the resize step found 512 slew
violations and added 642 buffers on 525 nets, and a scratch timing of its
tree before that step read up to 488 ps at the inputs of the top level. At
global route the tree-a2 buffers take 128.3 um2 against 175.7 um2, and the
global-route estimates show no tree pin over the 100 ps limit in either mode
with the case analysis lifted, as in ``scan-base``.

Reset case analysis behind the tree
-----------------------------------

The shift pass in ``flow/cts_repair.tcl`` read ``constraints/shift.sdc``,
which holds ``rst_n``, ``dfi_rst_n`` and ``presetn`` at 1, and reading func
again left that in place. ``4_cts.sdc`` and every later stage's constraints
therefore held the resets constant (``set_case_analysis 1 [get_ports
{rst_n}]`` and the like in ``5_1_grt.sdc`` of ``scan-base``), and the repairs
did not time their bounded paths. The hook now lifts that case analysis first.

Results
-------

Run ``scan-final`` was built from ``3f07aac`` (``make final NUM_CORES=2
SYNTH_THREADS=2``). The flow's figures at the tree and at global route come
from ``make hold-report`` (placement and global-route estimates), the routed
ones from ``build/flow/results/eco.txt`` (extracted), and the count from
``make hold-buffers``.

.. list-table::
   :header-rows: 1

   * - Figure
     - scan-base
     - scan-final
   * - hold cells at the tree (ending at ``SI``)
     - 5,150 (5,040)
     - 422 (284)
   * - hold cells at global route (ending at ``SI``)
     - 6,381 (6,176)
     - 626 (365)
   * - hold cells routed, by cause
     - 6,176 ``SI``, 116 ``D``, 55 logic, 29 macro, 5 mixed
     - 365 ``SI``, 108 ``D``, 119 logic, 34 macro
   * - ``SI`` pins behind a hold cell, at global route
     - 5,306
     - 347
   * - setup at the tree, func SS
     - +54.6 ps
     - +60.1 ps
   * - hold at the tree, SS / FF
     - +24.2 / +10.0 ps
     - +24.8 / +10.0 ps
   * - setup routed, func SS / shift SS
     - +49.6 / +111.2 ps
     - +33.0 / +110.5 ps
   * - hold routed, SS / FF (both modes)
     - +27.0 / +8.4 ps
     - +21.7 / +8.5 ps
   * - ``scan_en`` and ``test_mode`` buffers at global route
     - 1,757
     - 878
   * - logic cells routed (Vt-mix check)
     - 84,878
     - 78,149
   * - standard cells and taps routed (design area less macros)
     - 12,216 um2
     - 11,661 um2

Sign-off was run on ``scan-final`` with ``signoff run signoff/rac_slice.toml
--only slack,clocks,electrical,crossings,equiv,routing -j 2 --out
build/signoff/scan``. Slack (36 of 36), clocks (22 of 22), electrical (13 of
13), routing (6 of 6) and equivalence (6 of 6) passed, with a clock skew of
24.1 ps, a clock slew of 31.5 ps and a ``clk`` latency of 248.9 ps at SS. Its
func mode times the hold check of all
13,307 ``SI`` pins, among 27,534 hold ends, and the worst hold end at FF in
both modes is one of them. The worst ends from its path tables:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
     - Worst hold end
   * - func SS
     - +40.5
     - +19.7
     - ``u_dfi_bridge.capture_data[2]$_DFF_P_/D``
   * - func FF
     - +184.2
     - +9.3
     - ``u_intake.g_queue[0].slot[0][46]$_DFFE_PP_/SI``
   * - shift SS
     - +110.8
     - +19.7
     - ``u_dfi_bridge.capture_data[2]$_DFF_P_/D``
   * - shift FF
     - +184.2
     - +9.3
     - ``u_intake.g_queue[0].slot[0][46]$_DFFE_PP_/SI``

Setup at SS stays above +25 ps and hold above +5 ps in each mode and corner.
The flow's routed setup figure moved from +57.2 ps in run ``tree-a2``, which
lacked only the reset fix, to +33.0 ps here. The worst end of ``scan-final``
is a ``u_merge`` response register behind ``ll_rsp_ready``, the port path
that :doc:`cells` already names as bound by where placement puts the merge
logic. The worst path of ``tree-a2`` was not read.

Crossings failed on one item that this work does not touch::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb_regs.carve_base_written (pclk)
   to u_apb_regs.cfg_enable (clk), u_apb_regs.slice_enable (pclk) to u_apb_regs.cfg_enable (clk).

Both come from the enable folded into ``rtl/rac_apb_regs.sv`` at ``b58a72b``
and have no ``[[crossing]]`` entry yet. The other eight items of the check
passed. None of them concerns the chain ends, and the check did not search
the shift mode. The ends were left where the stitch put them, away from a
synchronizer's first stage.

The own checks on the routed netlist passed::

   CHECK hold-buffers: PASS 626 hold cells, at most 1500
   CHECK scan-flush: PASS 8 chains (2172/2173/2173/2172/2173/2173/162/109 flops), 4354 shift cycles, 21525 bits compared

On the placed netlist of ``scan-final``, with its planned tree, ``make
eq-placed`` proved equivalence with ``scan_en`` at 0, and ``make
scan-flush-cases`` still refused both bad cases (chain 5 breaks, chain 3
mismatch).

Not checked
-----------

- Sign-off checks other than the six above were not run. The crossings
  failure above stays open.
- The own insertion-delay and four-state checks were not run on
  ``scan-final``. Vt mix (SLVT 5.6%), clock layers and utilization passed.
- ``scan-base`` was judged by the flow's own timing only, not by sign-off.
- The sized delay cells and trees tree-a and tree-b were judged at global
  route only. The delay cells were never routed.
- The arrival of ``scan_en`` at the flops in shift mode was not measured, as
  the constraints hold it constant in both modes. Only its slew was read.
- The chain table of the integration notes (lengths and inversions) describes
  the release layout and was not brought up to ``scan-final``.
