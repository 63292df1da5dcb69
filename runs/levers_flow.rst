Layout levers of release 1.2
============================

Release 1.2 is built from the RTL with the enable of release 1.1 in it. Each
change below was judged at the stage it acts on, from the saved database of a
build of the folded RTL, against the same build without the change. Cells,
area and leakage at SS (100 C) come from ``make census``
(``checks/cell_census.py``) on a netlist written from the stage's database,
and slack from the flow's own timing reports, which time the slow corner with
OCV and aging as the constraints give them. The flow's post-route slack has
run about 6 ps below sign-off's on earlier layouts.

Build ``fold-1.0flow`` is the folded RTL with release 1.0's flow settings and
the scan swap of the netlist (below). Its routed database gave +18.9 ps of
setup at SS and +8.4 ps of hold at FF in the post-route repair's report, with
the worst path inside ``u_pending`` (``c0_entry[3]`` to ``c0_entry[0]``, 35
levels) and the next on the ``apb`` event counters' carry chain.

Scan swap and the Gray pointer's bound
--------------------------------------

The floorplan hook used to rebuild each register as its scan twin, which
dropped the 250 ps ``set_max_delay`` on the DFI command queue's Gray pointer
(STA-3294, STA-3158) until the hook read the constraints again. The flow's
copy of the netlist now arrives with ``SDFH`` cells, ``SE`` on ``scan_en``
and ``SI`` open until the chains are stitched (``flow/scan_netlist.py``), and
the hook only checks that every register is a scan flop. No stage loses the
bound, and neither warning appears. The detailed placement hook times the
four pointer paths and stops if any of them has more than 300 ps of slack,
which only a lost bound gives (``flow/pointer_bound.tcl``)::

   [INFO FLW-0913] 13307 scan registers, SE on scan_en
    250.00  250.00   max_delay
    -35.50  214.50   library setup time
            106.10   slack (MET)
   [INFO FLW-0958] 4 pointer paths under the 250 ps bound

``floorplan-cases`` runs the same check on the constraints with the bound
removed, which it refuses (FLW-0957, 1,127 ps of slack), and
``scan-netlist-cases`` gives the swap a latch, which it refuses.

Clock tree
----------

The tree of release 1.1 was built of SLVT buffers (``BUFx4``, ``BUFx8``,
``BUFx12f``), about nine levels deep, and leaked 315 uW at SS of the 1.24 mW
of the whole netlist at the clock tree stage. An LVT tree puts the latest
``clk`` sink at 354 ps in the tree builder's figure, over the 350 ps cap
before aging is added, so it was not kept. The tree builder takes its own
list for the buffers that drive the sink clusters, and LVT there with SLVT
above keeps the trunk fast.

.. list-table::
   :header-rows: 1

   * - Tree (clock tree stage)
     - ``clk`` latency (ps)
     - Skew (ps)
     - Tree cells
     - Tree leakage (uW)
     - Setup / hold buffers after repair
   * - SLVT throughout
     - 229.2 to 255.2
     - 26.0
     - 1,172
     - 315.4
     - +30.2 ps / 5,580
   * - LVT throughout
     - 335.1 to 353.7
     - 18.6
     - 1,481
     -
     - +54.3 ps / 6,987
   * - LVT leaves, SLVT trunk (kept)
     - 237.2 to 265.2
     - 27.9
     - 1,313
     - 152.2
     - +33.3 ps / 6,012

A sink cluster size of 30 in place of the tree builder's own gave the same
number of leaf buffers and was left out.

The LVT sink buffers were taken back once synthesis gated the clock by the
workload's activity (:doc:`levers_synthesis`). Large register sets then sit
behind one gate with a tree of their own, the tree grew to 12 levels, and the
insertion-delay check read 344.1 ps at the latest ``clk`` sink, 6 ps under
the 350 ps cap. The tree is now SLVT throughout, with ``BUFx16f`` added to
its cells, and leakage stays under its goal.

.. list-table::
   :header-rows: 1

   * - Tree, gated netlist (clock tree stage)
     - ``clk`` latency (ps)
     - Levels / tree cells
     - Insertion check, worst sink (ps)
     - Leakage at SS, routed (mW)
   * - LVT leaves, SLVT trunk
     - 283.7 to 307.4
     - 12 / 1,411
     - 344.1
     - 0.840
   * - SLVT throughout
     - 266.9 to 290.9
     - 11 / 1,476
     -
     -
   * - SLVT with ``BUFx16f`` (kept)
     - 247.0 to 278.4
     - 12 / 1,593
     - 308.7
     - 0.983

Placement density
-----------------

Timing-driven global placement adds most of the buffers of the routed netlist.
At a target density of 0.70 in place of 0.60 it buffered less and left better
timing behind it.

.. list-table::
   :header-rows: 1

   * - Density (placement stage)
     - Placement buffers
     - Their area (um2)
     - Setup WNS / TNS
   * - 0.60
     - 18,735
     - 1,386
     - -240.3 ps / -11.8 ns
   * - 0.70 (kept)
     - 16,838
     - 1,269
     - -97.8 ps / -5.6 ns
   * - 0.80
     - 17,648
     - 1,302
     - -106.9 ps / -0.6 ns

The ports, macros and floorplan are unchanged, because the outline, pins and
tag band are part of the interface that the chip level has.

Link-layer response slots
-------------------------

After routing, with the tree above, the worst ``clk`` paths at SS all ran
from ``ll_rsp_ready`` (input budget 680 ps) into the link queue's response
slots, about 30 ps above zero::

   u_merge.g_response[1].slot[0][91]$_DFFE_PP_/D   1416.0  1386.1   29.8 (MET)
   u_merge.g_response[1].slot[6][67]$_DFFE_PP_/D   1409.4  1379.2   30.1 (MET)

The queue shifts towards slot 0, and each slot's write select compared the
queue's tail, its count less this cycle's pop, so the port's ready passed a
subtraction, a compare and a select tree of 21 loads before the slot
multiplexers. ``rac_merge`` now chooses each slot's next word for a cycle with
and without a pop, and the pop selects between the two last. The ports show
the same behaviour: yosys's ``equiv_make``, ``equiv_simple`` and
``equiv_induct`` proved all 2,417 equivalence points of the new module
against the old one. At placement (density 0.70) setup went from -97.8 ps
and -5.6 ns TNS to -68.6 ps and -0.67 ns, and after the clock tree the
response slots left the worst paths (+36.9 ps, on ``u_intake`` into
``u_tag_pipe``).

Threshold-voltage recovery
--------------------------

After routing and the post-route repair, ``flow/vt_recovery.tcl`` moves SLVT
and LVT logic and data buffers with setup slack to spare to the next slower
flavor, over func and shift at the slow corner, in steps of 120, 80, 50 and
30 ps above a 30 ps margin. Cells on paths that fall under the margin go back.
Clock-net cells, flops, clock gates and ties keep their flavor, and the three
flavors share their layout, so no wire changes. Slower cells only add delay,
so hold cannot get worse. On the build with the tree above::

   [INFO FLW-1101] Vt recovery, step 120 ps: 3641 cells slowed, 219 taken back, setup floor 31.4 ps
   [INFO FLW-1101] Vt recovery, step 80 ps: 2622 cells slowed, 661 taken back, setup floor 31.4 ps
   [INFO FLW-1101] Vt recovery, step 50 ps: 2476 cells slowed, 1369 taken back, setup floor 30.4 ps
   [INFO FLW-1101] Vt recovery, step 30 ps: 2475 cells slowed, 1934 taken back, setup floor 30.3 ps
   [INFO FLW-1103] Vt recovery: 5689 cells moved to a slower flavor

Standard-cell leakage at SS fell from 1.082 mW at the clock tree stage to
0.803 mW in the routed netlist, SLVT cells from 3,982 to 1,708. A first
version also took clock-tree buffers, because the timer's clock flag on their
outputs was not the one it read, and the later clock arrivals cost 16 ps that
no data path showed; clock nets are now told by their signal type as well. A
step of 15 ps could not be mended by taking cells back, so each step that
ends under the margin is now taken back whole. The stage takes about ten
minutes with four threads.
