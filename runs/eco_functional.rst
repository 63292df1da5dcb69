Functional ECO of release 1.1
=============================

Release 1.1 adds ``CTRL.enable`` and its core copy, which gate the home-agent
port (see :doc:`../doc/interface`, section Enable). The change is made on the
routed database of release 1.0. ``rtl/`` and the flow that builds release 1.0
are unchanged, and ``make final`` still rebuilds that database. The RTL change
is ``eco/rtl.patch`` and the testbench change ``eco/bench.patch``, which
``make eco-src`` applies to a copy under ``build/eco/src``.

This record describes commit ``9e363f7``, the last that holds these patches
and the ECO's scripts. Release 1.2 applied both patches to ``rtl/`` and
``tb/`` and removed the ECO stage, so the files and targets named below exist
only at that commit, which rebuilds release 1.1 (:doc:`release`).

Steps
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Step
     - Output under ``build/eco``
   * - ``eco-src``
     - copy ``rtl/`` and ``tb/``, apply the patches, write ``design.json``
       with the copied paths
     - ``src/``
   * - ``eco-synth``
     - the project's synthesis (``tools/synth.mk``, ``tools/synth.tcl``) on
       the copy
     - ``synth/rac_slice.v``
   * - ``eco-registers``
     - registers paired by name between the released and the patched
       synthesized netlists, next-state functions compared by the
       equivalence checker
     - ``registers/registers.txt``
   * - ``eco-cuts``
     - cut points of the registers that ``eco/rebuild.txt`` names: nets of
       their patched cones that a net of release 1.0's final netlist
       computes (``eco/cut_points.py``)
     - ``cuts/cuts.txt``
   * - ``eco-cones``
     - fan-in cones of those registers, queried in the patched netlist
       (``flow/eco_cones.tcl``), the rebuilt ones up to their cut points
     - ``cones/cones.tcl``
   * - ``eco-layout``
     - the patch on the routed database (``flow/functional_eco.tcl``), then
       the flow's final report and GDS merge for the flow variant ``eco``
     - ``results/``
   * - ``eco-checks``
     - the own checks of ``checks/checks.mk`` on ``results/``
     - ``checks/``

The steps up to the layout are content-keyed like the flow's stages. The ECO's sign-off
configuration is ``signoff/rac_slice_eco.toml``.

Start
-----

The ECO starts from ``6_final.odb`` of the 1.0 build, because it is the
database that ``final.def``, ``final.v`` and ``final.gds`` were written from.
The frozen check's start (the 1.0 ``final.def``) is then the same layout that
the patch is applied to. ``5_route.odb`` is one step earlier and lacks the
final global connection. The layout step prints and records the figures in
``build/eco/results/start.sha256``:

.. list-table::
   :header-rows: 1

   * - File of release 1.0
     - sha256
   * - ``build/synth/rac_slice.v``
     - ``b339fb0828c106c0baad2a5eb235222b59cd4296224deeb8d65a8c45a305a026``
   * - ``build/flow/results/final.v``
     - ``40fea9ee2424c11ab053b5f05637af61b8c25c0312c80c4cd56d8e4394445406``
   * - ``build/flow/results/final.def``
     - ``a05bb443e16f38f9051e18b6a8b2700e0c6c95fcc589f9887d7b23d0bc7cedd1``
   * - ``results/asap7/rac_slice/base/6_final.odb``
     - ``76926e403bf9cda35606be5032d0bbf199d959251a576a599f55a434732512e9``

Changed and new registers
-------------------------

The patched RTL synthesizes to 58,830 cells with 13,307 flops, against 59,313
and 13,303 for release 1.0. Registers are paired by instance name, and where
only the inferred type in the name changed (``cfg_carve_base``, which the
patch gives an enable) by their RTL name. The four that only the patched
netlist has get a stand-in in a copy of the released netlist (data pin low,
clock from the same port or clock gate), so that the points that read them
can be compared. The equivalence checker then compares every register's
next-state function in one sweep of all points, with a wall time of 600 s.
It listed these 42 as different and left one undecided:

.. list-table::
   :header-rows: 1

   * - Register
     - Kind
     - Clock
   * - ``u_apb_regs.slice_enable``, ``carve_base_written``
     - new
     - ``pclk``
   * - ``u_apb_regs.cfg_enable``
     - new
     - ``clk``, behind ``u_apb_regs.u_shadow_gate``
   * - ``u_apb_regs.base_locked``
     - new
     - ``clk``
   * - ``u_apb_regs.cfg_carve_base[0]`` to ``[25]``
     - changed and renamed (enable added)
     - ``clk``, behind ``u_apb_regs.u_shadow_gate``
   * - ``u_apb_regs.snapshot[2]``
     - changed (``STATUS.enabled``)
     - ``clk``
   * - ``u_apb_regs.state[0]``, ``state[1]``, ``core_request``, ``pready_q``,
       ``pslverr_q``, ``prdata_q[1]``
     - changed
     - ``pclk``
   * - ``u_intake.home_ready``, ``home_slot_refused[0]`` to ``[3]``
     - changed
     - ``clk``
   * - ``u_pending.freed_late[2]``
     - undecided; with ``[0]`` and ``[1]`` rebuilt (``eco/rebuild.txt``)
     - ``clk``

``freed_late`` is the free-entry sum of the pending table, the count of 64
entries' free flags modulo 8, which the patch leaves alone. Synthesis of the
patched RTL adds the flags in another order than release 1.0's netlist does.
An earlier version of this record took the difference for another invariant
of the table; the miter that sign-off's equivalence check left behind (241
inputs, 2,529 AND nodes) was never 1 on 1,048,576 random input vectors, so
the two sums are most likely equal from any state, and what fails is the
check's SAT search on a parity of 64 inputs built in two orders. A first
layout took the registers as changed: their whole cone of about 1,000 cells
crowded the pending table's area and missed setup by 197.5 ps at SS. The
three registers are now rebuilt: ``eco/rebuild.txt`` names them, and their
cones stop at cut points, nets that the release already computes (see
Patch). No output port or macro pin changed. A patch that removes a
register is refused (``make eco-cases``, with the bad input in
``tests/cases/eco``), and so is a rebuild list that names a register the
patched netlist lacks (``make eco-cuts-cases``, ``rebuild_unknown.txt``).

Patch
-----

The cones of the 42 changed and new registers, walked back from their data
pins to register outputs, ports, macro pins and clock gates, hold 1,679 cells
and 1,681 nets of the patched netlist. The three rebuilt registers add 162
cells: their walk also stops at cut points. ``eco/cut_points.py`` gives every
net of release 1.0's final netlist and of the patched cones a value on 4,096
random start states, with registers and input ports matched by name, and
takes a net of the patched cone as a cut point where a release net has the
same value, at most 64 registers and ports lie behind both, the value is 0
and 1 on at least 64 states each, and the release net lies at most one logic
level deeper (buffers and inverters not counted). The random match only
chooses the cuts; sign-off's equivalence check judges the result. The 45
cones hold 1,841 cells and 1,878 nets; at their edge they read 922 nets of
the release: 717 register outputs, 59 input ports taken behind their input
buffers, and 146 cut points. The cones are wide because they are whole fan-in cones:
``prdata_q[1]`` reads bit 1 of every register in the APB read multiplexer,
and ``home_ready`` and ``home_slot_refused`` read the queue counts, the
arbitration and the RETRY line compare (about 1,000 cells each, mostly
shared). The script renames the 26 ``cfg_carve_base`` registers to the
patched netlist's names, creates the cone cells with the prefix ``eco_``,
moves the data pins of the changed registers to the new cones, and removes
the 260 gates of the release that then drove nothing.

The new registers are scan flops (``SDFHx1``, ``SDFHx2`` for ``base_locked``).
Each takes its clock and scan enable from the nearest register that shares
its clock net in the patched netlist, and enters the chain just ahead of it,
so that it never ends a chain:

::

   u_apb_regs.base_locked$_SDFFE_PP0P_ before u_defer.free_slots\[7\]$_SDFF_PP1_ on clknet_leaf_50_clk, 21.4 um apart
   u_apb_regs.carve_base_written$_DFFE_PP_ before u_apb_regs.core_select\[3\]$_SDFFE_PP0P_ on clknet_leaf_1_pclk, 0.4 um apart
   u_apb_regs.cfg_enable$_SDFF_PP0_ before u_apb_regs.cfg_inject_mask\[3\]$_SDFF_PP0_ on clknet_0__013894_, 6.5 um apart
   u_apb_regs.slice_enable$_SDFFE_PP0P_ before u_apb_regs.state\[0\]$_SDFFE_PP0P_ on clknet_leaf_3_pclk, 1.0 um apart

New cells start at the mean of their connected pins and are legalized with
every cell of the release LOCKED. Nets whose pins changed lose their wires and
are routed again by incremental global routing and detailed routing. The
script then extracts the layout and times both modes at both corners.

.. list-table:: Changes against release 1.0, first layout (``build/eco/results/eco.txt``); the final layout's are under Final layout
   :header-rows: 1

   * - Figure
     - Count
   * - cells added (fill aside)
     - 1,908: 1,679 cone cells, 4 registers, 225 repair buffers
   * - cells removed
     - 260
   * - cells renamed
     - 26
   * - cells resized
     - 0
   * - cells of the release moved
     - 0
   * - nets whose pins or cells changed, rerouted by the script
     - 2,981

Repair
------

Before repair the patch broke electrical limits on 1,439 pins, because the
cones come from synthesis without placement buffering and the nets of the
release that they read gained loads, and SS setup by 1.4 ps. Three rounds of
``repair_design`` and one of ``repair_timing -setup`` cleared both with 225
buffers. Setup and hold margins for the repairs stop at the release's own
worst slack (0 ps for setup, 5.1 ps for hold in both modes), so that no path
of the release is repaired. No hold repair was needed.

.. list-table:: Worst slack in ps from the layout step's own timing (extracted, both corners in one session), first layout
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0
     - Patched, before repair
     - Release 1.1
   * - func, SS, setup
     - +50.6
     - -1.4
     - +39.8
   * - func, SS, hold
     - +25.4
     - +25.1
     - +24.8
   * - func, FF, setup
     - +191.2
     - +191.2
     - +191.2
   * - func, FF, hold
     - +6.1
     - +7.0
     - +7.1
   * - shift, SS, setup
     - +135.3
     - +135.3
     - +135.3
   * - shift, SS, hold
     - +25.4
     - +25.1
     - +24.8
   * - shift, FF, setup
     - +191.2
     - +191.2
     - +191.2
   * - shift, FF, hold
     - +6.1
     - +7.0
     - +7.1
   * - pins over slew or capacitance limits
     - 0
     - 1,439
     - 0

Sign-off
--------

This section gives the sign-off of the first layout, which kept release 1.0's
logic for the free-entry sum; the final layout's follows under Final layout.

Run ``sign-1.1-record`` was ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CONFIGS=signoff/rac_slice_eco.toml SIGNOFF_JOBS=12 NUM_CORES=8`` on a
clean checkout of ``caaebf5`` with a copy of the build folder. The ECO layout
ran again there, because its stamps then held absolute paths, and gave the
same DEF and netlist byte for byte (``476833d`` keys them on relative paths
since). 27 checks passed and two failed (``runs/excerpts/signoff_sign-1.1-record.txt``)::

   PASS  frozen       7 of 7 items passed, 334 s
           note: placement: frozen.except allows 286 changes
           note: clock_tree: frozen.except allows 56 changes
   ERROR equiv        5 of 6 items passed, 385 s
           error registers: 3 of 13307 registers' next states are undecided: u_pending.freed_late[0], u_pending.freed_late[1], u_pending.freed_late[2]
   PASS  slack        36 of 36 items passed, 391 s
   PASS  rtl          7 of 7 items passed, 1182 s
   FAIL  gatesim      12 of 24 items passed, 1190 s
           fail synth/test=reset_core: fails from seed3: BENCH FAIL 3 errors, after: 2583.126 ns ERROR ha_req_ready high while the slice is disabled and no FILL is owed
   PASS  drc          3 of 3 items passed, 1938 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF FAIL rac_slice-eco (not signed off): 27 passed; failed: gatesim, equiv

The gate-level runs of the patched synthesized netlist from random start
values (seed 3) read ``STATUS.enabled`` as 1 after power-up, and one sent a
command outside the carve-out. The bench released ``rst_n`` after 16 ``clk``
cycles, before ``presetn`` had reset the APB registers, so the core took its
first configuration copy from their power-up values. The RTL in Verilator
with random initial values fails the same way at seed 6 of
``test=reset_core``. Release 1.0 has the same race, but its copy carries no
enable and the bench's first write of ``CARVE_BASE`` replaces it. The
interface and the integration notes now require ``rst_n`` to stay low until
``presetn`` has been low for three ``pclk`` edges, and the bench of release
1.1 follows that order (``5cbeb5c``). Seeds 1 to 20 of ``test=reset_core``
then pass in Verilator from random values, where seed 6 failed before.

The equivalence check leaves the free-entry sum undecided, as described
under Changed and new registers. Listing the three registers as retimed
did not change that, and taking them as changed broke setup, so the item
stood in ``signoff/pending`` with a reason that started with ``tool:``, until
the final layout rebuilt the sum and the check passed.
The rtl check, which compares the final netlist with the patched RTL,
passed with these three points resting on 20,000 random cycles, as release
1.0's own rtl check rests them, and the gate-level runs passed. ``make
eco-eq``, which ``make signoff`` runs after the sign-off, proved the draft
patch's final netlist equal to its RTL in 33 s, but on the
reviewed patch it ended inconclusive after its hour in run ``release-1.1``,
having found no correspondence for most of the reference's registers (log
excerpt in ``tools/logs/``). On the final layout, which rebuilds the sum,
the same proof passed in 17 s.

.. list-table:: Sign-off figures of the two releases
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1.0``)
     - Release 1.1 (``sign-1.1-record``)
   * - setup, func SS / FF (ps)
     - +56.5 / +193.6
     - +51.5 / +193.6
   * - setup, shift SS (ps)
     - +136.4
     - +136.4
   * - hold, SS / FF (ps)
     - +26.6 / +8.3
     - +26.0 / +9.5
   * - mean ``clk`` arrival at SS (ps)
     - 240.8
     - 242.8
   * - clock skew / port-register skew (ps)
     - 37.4 / 10.6
     - 37.0 / 10.7
   * - static IR drop, worst rail
     - 1.50%
     - 1.51%
   * - power, workload at TT (mW)
     - 76.9
     - 77.0
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - line / branch coverage
     - 99.2% / 96.8%
     - 99.2% / 96.9%
   * - cells added, removed, resized, moved (frozen check)
     -
     - 1,934, 286, 0, 0
   * - nets rerouted (frozen check)
     -
     - 4,171
   * - synthesized cells
     - 59,313
     - 58,830 (patched RTL)

Run ``release-1.1`` (``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of ``5cbeb5c`` with an empty build folder, :doc:`release`) built both
layouts again, with the same ECO DEF and netlist, and gave SIGNOFF OPEN for
this configuration: 28 checks passed, the gate-level runs 24 of 24 with the
bench of ``5cbeb5c``, and equivalence stayed open on its pending row. Its
figures equal those of the table above, apart from the workload power
(77.03 mW). Every own check passed again on both layouts, and ``make eco-eq``
ended inconclusive, as above.

The worst SS setup path moved from +56.5 to +51.5 ps. The frozen check
counts the 26 renamed registers both as removed and as added, so its figures
exceed the layout step's by 26.

Final layout
------------

The final layout rebuilds the free-entry sum (``eco/rebuild.txt``) and is
otherwise the same patch. Its build gave the same DEF and netlist byte for
byte in two checkouts (``eco_6`` and run ``sign-1.1b-record``):

.. list-table::
   :header-rows: 1

   * - File of release 1.1
     - sha256
   * - ``build/eco/synth/rac_slice.v``
     - ``7b92edf2e97ddfb3ad5b0cb68c7cc55f7207e2a0baf13b9aef625227ff25313a``
   * - ``build/eco/results/final.v``
     - ``78497219fd529ce3c118111fe3fc364b2b4fe0d8cca3d1a850a458cb42362906``
   * - ``build/eco/results/final.def``
     - ``a46cbc6a0d3ecb96920d2a240a9e20cde575186420698e24a36231bc27e9ddbd``
   * - ``build/eco/results/final.gds``
     - ``36b91eb90048d2a9b1905622efd1af0f125ba151767705dfeea4e578047d066d``

The layout step added 2,149 cells (1,841 cone cells, 4 registers and 304
repair buffers), removed 411 gates of the release, resized and moved none,
and rerouted 3,488 nets. Before repair, electrical limits failed on 1,633
pins and SS setup by 27.0 ps; two rounds of repair left +20.6 ps setup, +25.2
and +6.7 ps hold at SS and FF, and no pin over its limits. Shift mode and the
FF setup figures did not move (+135.3 and +191.2 ps). The four new registers
entered chains 0 and 7, each ahead of a register on its clock net::

   u_apb_regs.base_locked$_SDFFE_PP0P_ before u_tag_pipe.p4_request\[1\]$_DFF_P_ on clknet_leaf_125_clk, 1.2 um apart
   u_apb_regs.carve_base_written$_DFFE_PP_ before u_apb_regs.u_sync_to_apb.second_stage\[1\]$_DFF_P_ on clknet_leaf_2_pclk, 33.6 um apart
   u_apb_regs.cfg_enable$_SDFF_PP0_ before u_apb_regs.cfg_inject_mask\[2\]$_SDFF_PP0_ on clknet_0__013894_, 34.7 um apart
   u_apb_regs.slice_enable$_SDFFE_PP0P_ before u_apb_regs.irq_enable$_SDFFE_PP0P_ on clknet_leaf_3_pclk, 20.5 um apart

Run ``sign-1.1b-record`` (``signoff run signoff/rac_slice_eco.toml --record
-j 12`` on a clean checkout of ``cbd79ea``, whose build rebuilt the ECO from
release 1.0's database) gave SIGNOFF PASS with 29 checks, and wrote the
ECO's figures to ``runs/signoff.csv`` (``runs/excerpts/signoff_sign-1.1b-record.txt``)::

   PASS  equiv        6 of 6 items passed, 398 s
   PASS  frozen       7 of 7 items passed, 417 s
           note: placement: frozen.except allows 437 changes
           note: clock_tree: frozen.except allows 56 changes
   PASS  slack        36 of 36 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1720 s
           note: not a full proof: 7 of 41074 compare points rest on 20000 random cycles (u_pending.freed_late[0], u_pending.freed_late[1], u_pending.freed_late[2] and 4 more)
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rac_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The rtl check compares the final netlist with the patched RTL itself, where
the sum is written as ``+``, and rests the same points on random cycles as
release 1.0's own rtl check does.

.. list-table:: Sign-off figures of release 1.0 and of the two layouts of release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (``release-1.0``)
     - First layout (``sign-1.1-record``)
     - Final layout (``sign-1.1b-record``)
   * - setup, func SS / FF, shift SS (ps)
     - +56.5 / +193.6 / +136.4
     - +51.5 / +193.6 / +136.4
     - +22.2 / +193.6 / +136.4
   * - hold, SS / FF (ps)
     - +26.6 / +8.3
     - +26.0 / +9.5
     - +26.3 / +8.9
   * - mean ``clk`` arrival at SS (ps)
     - 240.8
     - 242.8
     - 241.7
   * - clock skew / port-register skew (ps)
     - 37.4 / 10.6
     - 37.0 / 10.7
     - 36.4 / 10.8
   * - static IR drop, worst rail
     - 1.50%
     - 1.51%
     - 1.51%
   * - power, workload at TT (mW)
     - 76.9
     - 77.0
     - 77.0
   * - mutants caught, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
   * - line / branch coverage
     - 99.2% / 96.8%
     - 99.2% / 96.9%
     - 99.2% / 96.9%
   * - equivalence
     - pass
     - open (undecided free-entry sum)
     - pass
   * - cells added, removed, resized, moved (frozen check)
     -
     - 1,934, 286, 0, 0
     - 2,175, 437, 0, 0
   * - nets rerouted (frozen check)
     -
     - 4,171
     - 5,036

The worst SS setup path of the final layout, +22.2 ps, 34 ps below release
1.0's, runs from the input port ``ha_req_data[16]`` into
``u_intake.home_slot_refused[3]``, a changed register whose cone is copied
whole. The rebuilt sum's worst path, into ``freed_late[2]``, has +61.9 ps.

Run ``release-1.1b`` (:doc:`release`), ``make signoff
SIGNOFF_FLAGS=--release`` for this configuration on a clean checkout of
``9f101b9``, gave SIGNOFF PASS under the release bars with 30 checks, its
figures equal to the record's, and ``make signoff`` exited 0: the own checks
passed, ``make eco-eq`` proved the final netlist equal to the patched RTL in
17 s (it had never decided on the first layout), and the views passed their
check.

Own checks
----------

``make eco-checks`` runs ``checks/checks.mk`` with its input variables set to
the ECO's netlist, DEF and patched synthesized netlist, and its folder to
``build/eco/checks``. Every check passed on the first layout in run
``sign-1.1-record`` and on the final layout in run ``release-1.1b``:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run ``release-1.0``)
     - First layout (run ``sign-1.1-record``)
     - Final layout (run ``release-1.1b``)
   * - scan flush, chain lengths
     - 2172/2172/2173/2172/2172/2173/162/107
     - 2174/2172/2173/2172/2172/2173/162/109
     - 2173/2172/2174/2172/2172/2173/162/109
   * - unknown control outputs after reset
     - none of 9
     - none of 9
     - none of 9
   * - core clock insertion delay, worst sink / register mean
     - 286.3 / 264.5 ps
     - 288.2 / 266.7 ps
     - 286.9 / 265.5 ps
   * - clock trunks on M5 to M7
     - 417 nets, 19,179.4 um
     - 417 nets, 19,185.5 um
     - 417 nets, 19,182.8 um
   * - SLVT share of logic cells
     - 7.4%, 6,397 of 86,837
     - 7.6%, 6,700 of 88,485
     - 7.6%, 6,761 of 88,575
   * - starting utilization, aspect
     - 51.95%, 1.301
     - 51.90%, 1.301
     - 51.90%, 1.301

In the final layout the new ``clk`` registers joined chains 0 and 2 and the
new ``pclk`` registers chain 7. The starting utilization is that of the
patched synthesized netlist on the same core.

Goals
-----

The bounds in ``signoff/rac_slice_eco.toml`` come from the cone sizes of the
patch, counted before the layout was judged. They were first derived for the
42 cones (2,491 and 4,902) and follow the same rule for the 45 cones with the
rebuilt free-entry sum:

- ``cells_added`` at most 2,816: the 1,841 cone cells and 4 registers, one
  repair buffer for each of the 922 nets of the release that the cones read,
  and one hold buffer for each of the 45 changed, rebuilt or new data pins
  and the 4 scan inputs of the new registers.
- ``cells_moved`` at most 0: every cell of the release is held in place.
- ``nets_rerouted`` at most 5,719: the 1,878 cone nets, the 922 nets read at
  the cones' edge, the 41 data nets that the changed and rebuilt registers
  leave, the clock, scan-enable and scan-input nets of the new registers (12),
  two nets for each repair or hold buffer allowed above (1,942), the nets of
  removed gates (295, at the 16% of cone cells that the draft patch freed),
  and half as many again of the release's touched nets for wires that the
  detailed router moves without a change of pins (629, the share measured on
  the draft patch's layout).

Failures on the way
-------------------

The script was first built on a draft of the RTL patch, written before the
plan review of the change, which had neither the ``CARVE_BASE`` flag nor the
base lock. Three sign-off runs judged its layouts:

- ``eco_1`` failed the frozen check: ``repair_design`` had shifted 27 cells
  of the release by one or two sites to make room for its buffers, although
  they were dont_touch. The repairs now hold the release's placed cells FIRM,
  and keep a tenth of each slew and capacitance limit in hand, since nets
  repaired to the limit on the estimate came out up to 3.5 ps over it once
  extracted.
- ``eco_2`` passed timing, frozen, routing and the rtl check, and failed
  equivalence on ``u_pending.freed_late[1]`` and ``[2]`` and power and IR
  drop, whose workload was release 1.0's bench without the enable
  (``runs/excerpts/signoff_eco_2.txt``).
- ``eco_3`` passed DRC and LVS on the same layout and missed a rerouted-net
  bound of 3,000 with 3,412 (``runs/excerpts/signoff_eco_3.txt``). That bound
  left out the nets of removed gates and the wires that the detailed router
  moves without a change of pins, which the bound above now counts.

The reviewed patch then brought four faults of the script to light:

- The register finder refused it as a patch that removes registers, because
  the enable of ``cfg_carve_base`` changes the inferred type in the
  registers' instance names. It now pairs them by RTL name, and the layout
  renames the cells.
- The renamed cells lost the escaping of their brackets, so the cones could
  not find them (``FLW-1012``).
- With ``freed_late[2]`` taken as changed, detailed routing stopped with
  4,127 violations around the pending table (x 100 to 110 um, y 234 to 247 um,
  "more nets than tracks"). Two free sites of padding beside every new cell
  routed clean, but the sum's cone then spread out and missed setup by
  197.5 ps at SS after three rounds of repair. The undecided register now
  keeps the release's logic, and the padding is gone.
- The frozen exceptions were an included build file, so the configuration
  could not be read before the layout existed, which CI's bench run needs.
  They are now committed, and the layout step fails when its list differs.

The layout of run ``release-1.1`` then left the equivalence item open (see
Sign-off). Three further layouts rebuilt the free-entry sum up to cut points
(``eco/cut_points.py``), each with the rest of the patch unchanged, and were
judged by the layout step's own timing:

- Cut points with no depth rule put 484 cuts and 99 new cells into the cones,
  and SS setup fell to -389.3 ps before repair and -297.0 ps after it. The
  worst path reached a cut point, a release net at 1,031 ps behind a chain of
  rebuffered logic, and went on through five full adders of the patched tree,
  which synthesis had built for an input that arrives early.
- A cut only where the release net lies no deeper than the patched one gave
  2,177 cone cells and +18.3 ps after two repair rounds.
- One logic level of slack gave 1,841 cone cells, 2,149 cells added and
  +20.6 ps after two rounds. This is the committed rule. On that layout
  sign-off's equivalence check passed all 6 items in 67 s, and its slack
  check passed at +22.2 ps setup and +8.9 ps hold.

``make eco-eq`` on the first layout's netlist was tried twice more, with
release 1.0's synthesis stages as a second guide and with ``rst_n``,
``presetn`` and ``dfi_rst_n`` held low for four cycles at the start. Both
ended inconclusive at their wall times (3,600 and 2,400 s) with the same
diagnosis, no relation found between most registers of the two designs
(``tools/logs/``). On the final layout, whose logic differs from the first
only in the rebuilt sum, the unchanged job proved the netlist in 17 s.

Not checked
-----------

The changed and new registers' cones are copied whole, 1,679 cells of the
1,841, although much of their logic repeats logic of the release that still
serves other registers; the cut points serve only the three rebuilt
registers, and extending them to the others was not attempted. The cut
points rest on random values, and only sign-off's equivalence check shows
that each is equal to its release net. The four-state simulator was run on
the patched bench only for the runs given in :doc:`../doc/verification`. The
register finder's search stops at a wall time, so a heavily loaded machine
could leave another point undecided and keep the release's logic for it.
