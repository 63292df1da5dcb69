Functional ECO of release 1.1
=============================

Release 1.1 adds ``CTRL.enable`` and its core copy, which gate the home-agent
port (see :doc:`../doc/interface`, section Enable). The change is made on the
routed database of release 1.0. ``rtl/`` and the flow that builds release 1.0
are unchanged, and ``make final`` still rebuilds that database. The RTL change
is ``eco/rtl.patch``, which ``make eco-src`` applies to a copy under
``build/eco/src``. ``eco/bench.patch`` does not exist yet, so the copy keeps
the testbench of release 1.0, and the step says so each time it runs.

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
   * - ``eco-cones``
     - fan-in cones of those registers, queried in the patched netlist
       (``flow/eco_cones.tcl``)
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

The patched RTL synthesizes to 58,830 cells with 13,305 flops, against 59,313
and 13,303 for release 1.0. Registers are paired by instance name. The two
that only the patched netlist has get a stand-in in a copy of the released
netlist (data pin low, clock from the same port or clock gate), so that the
points that read them can be compared. The equivalence checker then compares
every register's next-state function, register by register, in one sweep of
all points. It proved all other points equal and listed these 13 as
different:

.. list-table::
   :header-rows: 1

   * - Register
     - Kind
     - Clock
   * - ``u_apb_regs.slice_enable``
     - new
     - ``pclk``
   * - ``u_apb_regs.cfg_enable``
     - new
     - ``clk``, behind ``u_apb_regs.u_shadow_gate``
   * - ``u_apb_regs.state[0]``, ``state[1]``
     - changed
     - ``pclk``
   * - ``u_apb_regs.core_request``, ``pready_q``, ``pslverr_q``
     - changed
     - ``pclk``
   * - ``u_apb_regs.prdata_q[1]``
     - changed
     - ``pclk``
   * - ``u_intake.home_ready``
     - changed
     - ``clk``
   * - ``u_intake.home_slot_refused[0]`` to ``[3]``
     - changed
     - ``clk``

No output port or macro pin changed. A patch that removes a register is
refused (``make eco-cases``, with the bad input in ``tests/cases/eco``).

Patch
-----

The cones of the 13 registers, walked back from their data pins to register
outputs, ports, macro pins and clock gates, hold 1,408 cells and 1,411 nets of
the patched netlist. At their edge they read 511 nets of the release: 451
register outputs and 60 input ports, taken behind their input buffers. The
cones are wide because they are whole fan-in cones: ``prdata_q[1]`` reads bit
1 of every register in the APB read multiplexer, and ``home_ready`` and
``home_slot_refused`` read the queue counts and the RETRY line compare. The
script creates the cells with the prefix ``eco_``, moves the data pins of the
changed registers to the new cones, and removes the 219 gates of the release
that then drove nothing.

The new registers are scan flops (``SDFHx1``). Each takes its clock and scan
enable from the nearest register that shares its clock net in the patched
netlist, and enters the chain just ahead of it, so that it never ends a chain:

::

   u_apb_regs.cfg_enable$_SDFF_PP0_ before u_apb_regs.cfg_inject_enable$_SDFF_PP0_ on clknet_0__013894_, 15.8 um apart
   u_apb_regs.slice_enable$_SDFFE_PP0P_ before u_apb_regs.pslverr_q$_SDFFE_PP0P_ on clknet_leaf_3_pclk, 12.2 um apart

New cells start at the mean of their connected pins and are legalized with
every cell of the release LOCKED. Nets whose pins changed lose their wires and
are routed again by incremental global routing and detailed routing. The
script then extracts the layout and times both modes at both corners.

.. list-table:: Changes against release 1.0 (``build/eco/results/eco.txt``)
   :header-rows: 1

   * - Figure
     - Count
   * - cells added (fill aside)
     - 1,611: 1,408 cone cells, 2 registers, 201 repair buffers
   * - cells removed
     - 219
   * - cells resized
     - 0
   * - cells of the release moved
     - 0
   * - nets whose pins or cells changed, rerouted by the script
     - 2,397

Repair
------

Before repair the patch broke only electrical limits: 1,352 pins were over
their slew or capacitance limit, because the cones come from synthesis
without placement buffering, and 511 nets of the release gained loads. One
round of ``repair_design`` cleared them with 201 buffers. Setup and hold
margins for the repairs stop at the release's own worst slack (0 ps for
setup, 5.1 ps for hold in both modes), so that no path of the release is
repaired. No hold or setup repair was needed. The worst SS setup of the
layout step fell from +50.6 to +36.8 ps, on a path of the release from
``u_tag_pipe.write_queue[6][49]`` to ``u_tag_pipe.stage_entry[1][5]`` with no
new cell on it. Sign-off times that path at +56.7 ps (run ``eco_2``).

.. list-table:: Worst slack in ps from the layout step's own timing (extracted, both corners in one session)
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0
     - Patched, before repair
     - Release 1.1
   * - func, SS, setup
     - +50.6
     - +2.7
     - +36.8
   * - func, SS, hold
     - +25.4
     - +25.1
     - +25.4
   * - func, FF, setup
     - +191.2
     - +191.2
     - +191.2
   * - func, FF, hold
     - +6.1
     - +7.5
     - +7.4
   * - shift, SS, setup
     - +135.3
     - +135.3
     - +135.3
   * - shift, SS, hold
     - +25.4
     - +25.1
     - +25.4
   * - shift, FF, setup
     - +191.2
     - +191.2
     - +191.2
   * - shift, FF, hold
     - +6.1
     - +7.5
     - +7.4
   * - pins over slew or capacitance limits
     - 0
     - 1,352
     - 0

Sign-off
--------

Run ``eco_2`` judged the ECO's layout with ``signoff run
signoff/rac_slice_eco.toml --only lock,design,logic,timing,layout --out
build/signoff/eco_2 -j 6`` (excerpt in ``runs/excerpts/signoff_eco_2.txt``).
Timing, electrical limits, clocks, constraints, crossings, the frozen check,
placement, routing and the RTL check passed, and the frozen figures are
1,611 cells added, 219 removed, 0 resized, 0 moved and 3,412 nets rerouted::

   PASS  frozen       7 of 7 items passed, 298 s
           note: placement: frozen.except allows 219 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  slack        36 of 36 items passed, 451 s
   ERROR equiv        5 of 6 items passed, 493 s
           error registers: 2 of 13305 registers' next states are undecided: u_pending.freed_late[1], u_pending.freed_late[2]
   ERROR power        0 of 1 items passed, 1063 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 1 errors, after: 200000.000 ns ERROR watchdog: ...
   PASS  rtl          7 of 7 items passed, 1466 s
           note: not a full proof: 7 of 41068 compare points rest on 20000 random cycles (u_pending.freed_late[0], ...)

Release 1.0 was judged again by the same timing check (run
``release_slack``: ``signoff run signoff/rac_slice.toml --only slack --out
build/signoff/release_slack -j 4``, on the copied 1.0 build).

.. list-table:: Worst slack in ps from sign-off
   :header-rows: 1

   * - Mode, corner, check
     - Release 1.0 (``release_slack``)
     - Release 1.1 (``eco_2``)
   * - func, SS, setup
     - +56.5
     - +56.4
   * - func, SS, hold
     - +26.6
     - +26.7
   * - func, FF, setup
     - +193.6
     - +193.6
   * - func, FF, hold
     - +8.3
     - +9.7
   * - shift, SS, setup
     - +136.4
     - +136.4
   * - shift, SS, hold
     - +26.6
     - +26.7
   * - shift, FF, setup
     - +193.6
     - +193.6
   * - shift, FF, hold
     - +8.3
     - +9.7

The worst setup path (``ll_rsp_ready`` to ``u_merge``) and the worst FF hold
path (``apb_pwdata[11]`` to ``carve_base[11]``) are the same paths in both
releases. The hold path gained 1.4 ps with its cells and wires unchanged:
new wires routed beside it raised the load of ``input641`` from 4.15 to
4.76 fF and that of ``_079209_`` from 0.66 to 0.74 fF::

   release_slack  hold/func/FF   0.00832 ns (at least 0), apb_pwdata[11] to u_apb_regs.carve_base[11]$_SDFF_PP0_/D
   eco_2          hold/func/FF   0.00969 ns (at least 0), apb_pwdata[11] to u_apb_regs.carve_base[11]$_SDFF_PP0_/D

The equivalence check failed on two registers of the pending table that the
ECO does not touch. Synthesis of the patched RTL rebuilt the whole netlist,
so the ECO's netlist, which keeps release 1.0's logic there, is compared with
a netlist of another structure. The comparison, which starts both from
matching register states, decided neither point. Release 1.0's rtl check
already rested these points on random cycles. The equivalence checker, which
compares from power-up and so follows the states that are reached, proves the
ECO's final netlist equal to the patched RTL (``make eco-eq``, 33 s, exit 0).

Power and IR drop take their activity from the workload run of the
testbench, which is release 1.0's until ``eco/bench.patch`` lands. It never
sets ``CTRL.enable``, so the home-agent port stays closed and the run stops
at its watchdog. These three misses, and the goal below, stand in
``signoff/pending``.


Own checks
----------

``make eco-checks CHECKS_THREADS=4`` runs ``checks/checks.mk`` with its
input variables set to the ECO's netlist, DEF and patched synthesized netlist,
and its folder to ``build/eco/checks``. Every check passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run ``release-1.0``)
     - Release 1.1
   * - scan flush, chain lengths
     - 2172/2172/2173/2172/2172/2173/162/107
     - 2173/2172/2173/2172/2172/2173/162/108
   * - unknown control outputs after reset
     - none of 9
     - none of 9
   * - core clock insertion delay, worst sink
     - 286.3 ps
     - 286.7 ps
   * - clock trunks on M5 to M7
     - 417 nets, 19,179.4 um
     - 417 nets, 19,179.5 um
   * - SLVT share of logic cells
     - 7.4%
     - 7.5%
   * - starting utilization, aspect
     - 51.95%, 1.301
     - 51.89%, 1.301

The new ``clk`` register joined chain 0 and the new ``pclk`` register chain 7.
The starting utilization is that of the patched synthesized netlist on the
same core.

Goals
-----

The bounds in ``signoff/rac_slice_eco.toml`` come from the cone sizes of the
patch, before the layout was judged:

- ``cells_added`` at most 1,936: the 1,408 cone cells and 2 registers, one
  repair buffer for each of the 511 nets of the release that the cones read,
  and one hold buffer for each of the 13 changed or new data pins and the 2
  scan inputs of the new registers.
- ``cells_moved`` at most 0: every cell of the release is held in place.
- ``nets_rerouted`` at most 3,000: the 1,411 cone nets, the 511 nets read at
  the cones' edge, the 11 data nets that the changed registers leave, the
  clock, scan-enable and scan-input nets of the new registers (6), and two
  nets for each repair or hold buffer allowed above (1,052), which is 2,991.

The layout met the first two (1,611 cells added, none moved) and missed the
third with 3,412 nets. The frozen check counts the nets of removed cells as
rerouted, and the bound left out those 219. Of the 1,580 nets of the release
whose wires changed, 797 kept their pins: the detailed router loads the
existing wires and moves them to make way for the new ones, and it has no
option to hold them. The bound stays as derived, and the miss stands in
``signoff/pending``.

Failures on the way
-------------------

The first layout left 14 pins up to 3.5 ps over the 100 ps slew limit after
three rounds of repair: ``repair_design`` met the limit exactly on the
extracted wires of the moment, and the new wires of its buffers came out
slightly slower. It also resized 25 cells of the release. The repairs now keep
a tenth of each slew and capacitance limit in hand, and run with every cell
and untouched net of the release under dont_touch, so they buffer only nets
that the patch touched.

The second layout moved 27 cells of the release by one or two sites.
Sign-off's frozen check failed on them (run ``eco_1``)::

   FAIL  frozen       4 of 6 items passed, 287 s
           fail placement: 246 changes: _064304_ (removed), _064404_ (removed), _064613_ (removed), _067601_ (was 110.484 234.9 R0, is 110.43 234.9 R0), ...
           fail clock_tree: 2 changes: u_apb_regs.cfg_enable$_SDFF_PP0_ (added), u_apb_regs.slice_enable$_SDFFE_PP0P_ (added)

A count after each step showed that ``repair_design`` shifted them to make
room for its buffers, although they were dont_touch; the legalizer moved none.
The repairs now also hold the release's placed cells FIRM, and the third layout
moved none. The 219 removed gates and the two new clock-tree sinks are the
frozen check's exceptions, which the layout step writes to
``build/eco/results/frozen.toml`` and the configuration includes. Run
``eco_1`` was stopped after the frozen check, because the layout had to be
built again.

Decks and goals
---------------

Run ``eco_3`` (``signoff run signoff/rac_slice_eco.toml --only
lock,frozen,goals,drc,lvs --out build/signoff/eco_3 -j 2``, excerpt in
``runs/excerpts/signoff_eco_3.txt``) judged the same layout with the decks
and the goals. DRC (149 of 744 windows, as for release 1.0) and LVS passed,
``cells_added`` and ``cells_moved`` met their bounds, and ``nets_rerouted``
failed under its pending row::

   PASS  drc          3 of 3 items passed, 3899 s
   PASS  lvs          7 of 7 items passed, 381 s
   ERROR goals        2 of 6 items passed, 0 s
           fail nets_rerouted: 3412 (at most 3000) [open: ...]

The other three goals of the limits file (retired requests, hit latency and
die area) are measured by the bench and the placement check, which that run
left out, so they read as errors there. The die area is unchanged, since the
outline is frozen.

Built again with ``make eco-layout`` after its stamps were keyed on each
step's own options, the layout step gave a DEF and a netlist byte for byte
equal to the ones judged. The GDS has the same size, and its header holds the
time it was written.

Not checked
-----------

The testbench, gate-level simulation, coverage and mutants were not run on
release 1.1, because the bench patch has not landed and the bench of release
1.0 never sets ``CTRL.enable``. For the same reason power and static IR drop
could not run. The records check (``runs/signoff.csv``) was left out, since
its figures are release 1.0's. The patch adds 1,408 cone cells and frees
only 219 gates of the release, because most of the release's old cone logic
still serves other registers, so much of the copied logic repeats it. Sharing
it with the release was not attempted.
