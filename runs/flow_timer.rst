Post-route timer against sign-off
=================================

The post-route stage of release 1.2 (``flow/eco.tcl`` and
``flow/vt_recovery.tcl``) read a worst setup slack of +32.4 ps at the slow
corner over ``func`` and ``shift``, and sign-off read +52.7 ps (``func``, SS)
on the layout made from that stage. The Vt recovery, which stops at
``VT_SETUP_MARGIN`` (35 ps), therefore left about 20 ps of setup unspent.

Cause
-----

Both timers were run on release 1.2's routed database, with the same
endpoints traced in each. The flow's session was repeated with sign-off's
SPEF in place of its own extraction, and sign-off's session (its libraries,
layout, constraints and SPEF, one corner) was repeated in the router's timer
and in openroad.

.. list-table:: Worst setup slack at SS on the layout of release 1.2 (ps)
   :header-rows: 1

   * - Timer and inputs
     - func
     - shift
   * - flow, router's extraction (run release-1.2)
     - +32.4
     - +121.4
   * - flow, sign-off's SPEF, both corners loaded
     - +49.7
     - +123.7
   * - router's timer, sign-off's inputs, one corner
     - +49.7
     -
   * - the same, with inputs of a gate that carry one signal timed one by one
     - +53.2
     -
   * - openroad, sign-off's inputs, one corner
     - +52.7
     -
   * - sign-off (run release-1.2)
     - +52.7
     - +123.7

Parasitics account for 17.3 ps of the 20.3 ps. With the same rules file
(``rcx_patterns.rules``), the router's extraction read 9.6% more capacitance
in total than OpenRCX (median 15% more a net), with resistance within 2%.
OpenRCX run by openroad on a DEF of the same database gave sign-off's SPEF
byte for byte, apart from the date line.

The remaining 3.0 ps comes from the router's delay calculation, which times
the inputs of a gate that carry one signal as switching together. It made a
path through ``_050250_`` (XOR2x1) and ``_069053_`` the worst into
``stage_entry[1][2]``, 9 ps slower than openroad timed it. This is pessimistic
and stays. Timed one by one, the router read 0.5 ps above sign-off.

Derates and aging, clock propagation, clock reconvergence pessimism removal,
uncertainty, libraries and constraints contributed nothing. Both sessions
source ``constraints/func.sdc`` and ``constraints/shift.sdc``, and the flow,
which runs without ``SIGNOFF_ROLE``, gets the aged late derate (1.1025 on
cells) as sign-off does at SS. Sign-off's copies of the sequential libraries
differ only in the ``when`` of the clock gates' arcs, which did not move the
figures. On the same path the parts split as follows.

.. list-table:: One path into each of two endpoints, func at SS (ps)
   :header-rows: 1

   * - Part
     - ``c0_error`` from ``rst_n_second``, flow
     - the same, sign-off
     - ``stage_entry[1][2]`` from ``slot[0][9]``, flow
     - the same, sign-off
   * - launch clock at the register
     - 284.0
     - 286.8
     - 298.8
     - 297.1
   * - data path
     - 1144.0
     - 1129.2
     - 1094.0
     - 1076.3
   * - capture clock, after the period
     - 231.0
     - 233.4
     - 232.2
     - 233.8
   * - clock reconvergence pessimism
     - 42.0
     - 42.2
     - 6.4
     - 6.4
   * - uncertainty
     - 40.0
     - 40.0
     - 40.0
     - 40.0
   * - library setup
     - 16.7
     - 16.9
     - 23.3
     - 23.4
   * - slack
     - +38.3
     - +52.7
     - +32.4
     - +53.5

The data path carries the difference. The clock arrivals differ by up to 3 ps,
in both directions, because the clock nets were extracted differently as
well. Lines of the two reports on the first path follow, the flow's in ps and
sign-off's in ns::

   flow       6   13.5011   32.6092   42.2823  444.0994 v load_slew20411/Y (BUFx6f_ASAP7_75t_R)
   sign-off   6   13.0824    0.0319    0.0420    0.4460 v load_slew20411/Y (BUFx6f_ASAP7_75t_R)
   flow                         42.0479 1483.0139   clock reconvergence pessimism
   sign-off                      0.0422    1.4856   clock reconvergence pessimism

Fix
---

``read_parasitics`` in ``flow/route_timing.tcl`` writes a DEF of the loaded
database, runs ``flow/extract.tcl`` in openroad (``RCX_EXE`` in
``flow/route.mk``), which gives each via the platform's resistance and
extracts with OpenRCX, and reads the SPEF at each corner. It then refuses a
SPEF that leaves a loaded driver without parasitics (``FLW-0987``). The 423
drivers that stay unannotated on this layout drive nets of a single pin, such
as unused ports and macro outputs. The
bad input ``tests/cases/parasitics/one_net.spef`` is refused by
``make floorplan-cases``. Each extraction takes about 45 s on four threads.

Results
-------

Run ``flow-timer`` is ``make eco`` and ``make final`` at ``7aa6bc2`` on a copy
of release 1.2's build, with ``NUM_CORES=4``. Global and detailed routing
ran again because ``flow/route.mk`` changed, and gave a routed database
identical to release 1.2's. The ECO found nothing to repair. Sign-off's
figures come from ``signoff run signoff/rac_slice.toml --only
slack,electrical``, which passed. Leakage and flavors come from
``checks/cell_census.py`` on each ``final.v``.

.. list-table:: Release 1.2 against run flow-timer
   :header-rows: 1

   * - Figure
     - release-1.2
     - flow-timer
   * - flow, setup floor at SS before the Vt recovery (ps)
     - +32.4
     - +49.5
   * - flow, setup floor at SS after the Vt recovery (ps)
     - +32.4
     - +36.5
   * - sign-off, setup, func SS (ps)
     - +52.7
     - +37.1
   * - sign-off, setup, shift SS (ps)
     - +123.7
     - +111.2
   * - sign-off, hold, SS and FF (ps)
     - +26.6, +7.6
     - +26.6, +7.6
   * - flow, hold at the fast corner (ps)
     - +7.1
     - +6.8
   * - flow, pins over slew, capacitance or fanout limits
     - 1
     - 0
   * - cells moved to a slower flavor
     - 3,147
     - 3,866
   * - SLVT, LVT and RVT standard cells
     - 2,610, 17,934, 46,320
     - 2,644, 16,330, 47,890
   * - standard-cell leakage at SS (mW)
     - 0.983
     - 0.971

The flow's last figure is now 0.6 ps under sign-off's. The recovery spent the
slack on LVT cells, and 34 more SLVT cells kept their flavor than in release
1.2, so leakage fell by 1.2% only.

On release 1.3
--------------

Run ``release-1.3-record`` built release 1.3 from the RTL with the corrected
timer. The flow's Vt recovery (``5_5_vt.rpt``) read +48.6 ps before and
+36.3 ps after, against its margin of 35 ps, and sign-off read +38.6 ps on the
same layout (``setup_slack_func_SS_ns``), 2.3 ps more. The post-route repair
before it read +33.0 and +9.5 ps of hold at the slow and fast corners, where
sign-off read +33.0 and +11.1 ps.

On release 1.3.1
----------------

Run ``release-1.3.1-record`` built release 1.3.1 with the tree of
:doc:`tree_1_3_1`. The Vt recovery read +61.9 ps before and +35.7 ps after,
and sign-off read +36.1 ps on the same layout, 0.4 ps more. The post-route
repair before it read +32.2 and +7.8 ps of hold at the slow and fast corners,
where sign-off read +32.2 and +10.5 ps.

Not checked
-----------

- The whole sign-off was not run on this layout, so DRC, LVS, power and the
  goals are unchecked. The swaps change no wire.
- The final stage's own report still times on the router's extraction.
- ``make floorplan-cases`` was run with the placement stamp held old
  (``-o``), because ``tools/pnr.mk`` is an input of the synthesis stage, and
  its change will rebuild a build folder from synthesis.
