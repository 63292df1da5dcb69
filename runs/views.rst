Clock insertion of the timing models
====================================

Run ``views`` rebuilt the hand-off views of release 1.0 from its routed
database with ``make handoff`` and checked them with ``make check-views``
against the clock figures of a partial sign-off run on the same layout
(``signoff run signoff/rac_slice.toml --only clocks --out
build/signoff/views_clocks``). That run passed its 22 items in 2,822 s and
reported the same mean arrivals as run ``release-1.0``. The flow stamps
matched the copied build, so no stage of the flow ran again.

Cause
-----

The SS model of release 1.0 put the latest ``clk`` sink at 242.4 ps for an
ideal edge at the pin, where static timing of the same views with the SS
constraints gave 266.3 ps. Two things were wrong.

The model writer leaves every derate out of the clock tree paths, although the
constraints reach it. In one session with the hand-off parasitics the sinks
read 186.2 to 266.3 ps, while the written tables held 196.0 to 242.4 ps. With
all derates removed, the data arcs of the model changed and its tree tables
did not. With the derates given again by ``set_timing_derate -clock`` the
tables still did not move. The SDC read and the corner variables were
therefore right, and only the writer drops them. Timed without derates, the
register sinks equal the writer's tables at every transition of the template
(242.43 ps at an ideal edge and 255.11 ps at 99.7 ps).

The hand-off parasitics also differed from sign-off's. The technology LEF
gives the cuts no resistance, so OpenRCX took every via as a short. The total
capacitance matched sign-off's (94.55 pF in release 1.0), but the
clock trees read 7 ps early. The model session's mean ``clk`` arrival, with
the port's driving cell, came to 233.8 ps against sign-off's 240.8 ps. With
sign-off's SPEF it came to 240.7 ps.

Fix
---

The model session times each clock tree table again after the writer, at the
transitions of its own template and with the derates, and writes the values
over the writer's (``handoff/timing_model.tcl``). The extraction gives each cut
the via resistance of the platform's wire settings before it runs
(``handoff/extract.tcl``), and the SS SPEF now equals sign-off's apart from its
date line. The same session then applies the driving cell that the view
constraints leave out and writes the clock figures that the view check holds
the model to. The shift models at SS and FF are written by the same session
from the ``shift`` constraints.

::

   clock tree path: clk max rise, writer 249.5 ps, with derates 273.67 ps at the least transition
   clock tree path: clk min rise, writer 203.34 ps, with derates 193.18 ps at the least transition
   clock clk earliest 193.176 latest 273.673 driven 202.476 286.281 mean 240.718 registers 13046
   clock dfi_clk earliest 56.518 latest 82.656 driven 72.358 102.063 mean 84.269 registers 162
   clock pclk earliest 87.341 latest 113.641 driven 94.445 122.534 mean 108.550 registers 107

Of the 31.3 ps by which the latest ``clk`` sink at SS moved, the via
resistance gave 7.1 ps (writer's table 242.4 to 249.5 ps) and the derates
24.2 ps. The latest ``clk`` sink with the driving cell, 286.3 ps, is the
figure of the insertion-delay check (``make insertion-delay``, 286.3 ps worst
register).

Results
-------

The table gives the models' shortest and longest clock tree path for a rising
edge at an ideal transition, in ps. Before is the release 1.0 model, after is
run ``views``. The shift models give the after figures at SS and FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Before
     - After
     - Sign-off mean arrival
   * - ``clk``
     - SS
     - 196.0 to 242.4
     - 193.2 to 273.7
     - 240.8
   * - ``clk``
     - TT
     - 149.5 to 185.6
     - 148.3 to 203.5
     - 179.9
   * - ``clk``
     - FF
     - 123.8 to 160.2
     - 124.5 to 177.4
     - 149.8
   * - ``dfi_clk``
     - SS
     - 57.9 to 73.5
     - 56.5 to 82.7
     - 84.3
   * - ``dfi_clk``
     - TT
     - 44.4 to 54.9
     - 43.7 to 59.4
     - 62.3
   * - ``dfi_clk``
     - FF
     - 36.9 to 44.9
     - 36.6 to 49.7
     - 51.0
   * - ``pclk``
     - SS
     - 90.2 to 101.0
     - 87.3 to 113.6
     - 108.6
   * - ``pclk``
     - TT
     - 68.7 to 76.6
     - 66.9 to 83.2
     - 80.7
   * - ``pclk``
     - FF
     - 56.6 to 64.1
     - 55.5 to 70.0
     - 66.9

Sign-off's mean arrival includes the port's driving cell and the models do
not. The session's mean arrivals differ from sign-off's by 0.052 ps at most
(``dfi_clk`` at SS), over all three clocks, corners and both modes, so
``dfi_clk`` and ``pclk`` meet the 1 ps tolerance as ``clk`` does. The view
check passed::

   insertion clk func SS 193.2 to 273.7 ps, mean 240.8 ps
   insertion clk shift FF 124.5 to 177.4 ps, mean 149.8 ps
   CHECK handoff-views: PASS 606 port bits alike in the LEF, 5 Liberty models (466, 466, 466, 463, 463
   ports with arcs; insertion on clk, dfi_clk, pclk within 1 ps of the sinks and sign-off's mean arrival)
   and both netlists (166673 physical-only cells); 608 LEF pins match the DEF; 87696 nets annotated in
   each of 3 SPEF files; GDS top cell rac_slice on the die

Given a model from the writer alone, with the earlier parasitics, the check
refused it::

   CHECK handoff-views: FAIL 6 findings, first: insertion differs: clk latest func SS is 242.43 ps in
   /tmp/views_exp/probe_a.lib, 273.67 ps in build/handoff/work/clocks_rac_slice_SS.txt

``make check-views-cases`` refuses a tree table 24 ps early (``underated_tree``)
and a model whose mode the sign-off report lacks (``missing_figure``), and
passes the good set.

Not checked
-----------

The whole ``make signoff`` was not run, and neither was ``make check-cases``
beyond its view cases. Only the clocks group of sign-off ran on this build,
so slack and the other timing checks stand as run ``release-1.0`` left them.
The shift models' arcs at the scan ports were not compared with flat timing,
and no model was read by a chip-level flow. The sizes of the GDS, DEF, LEF and
netlists did not change. The total capacitance of the new SPEF files was not
compared again.

Run ``views2``: TT shift model and dropped exceptions
=====================================================

Run ``views2`` rebuilt the hand-off views of release 1.0 from the same routed
database with ``make handoff-views`` and checked them with ``make
check-views``, against sign-off's report of release 1.0. The synthesis inputs
of the checkout are release 1.1's, so ``make handoff`` would have rebuilt the
flow. The view targets were therefore run directly, with the flow's last
stamp held old (``-o build/flow/stamps/final.done``), and no stage of the flow
ran. With two jobs the views took 2 min 54 s and the port timing sessions
1 min 16 s.

TT shift model
--------------

No reason for leaving out the shift model at TT was recorded. Shift models
came in with the derated clock tree tables, at SS and FF only and for the
chip's scan timing, and the insertion check that followed took its list of
models from there. Nothing in the session or the check needed a change for TT. Sign-off times mode ``shift`` at TT as well and
reports ``clock_arrival_clk_shift_TT_ns``. The TT shift model is now written by
the same session as the others, and its insertion meets the 1 ps tolerance::

   clock tree path: clk max rise, writer 193.77 ps, with derates 203.46 ps at the least transition
   clock clk earliest 148.339 latest 203.459 driven 154.994 212.019 mean 179.942 registers 13046
   clock dfi_clk earliest 43.683 latest 59.419 driven 54.449 72.183 mean 62.330 registers 162
   clock pclk earliest 66.883 latest 83.150 driven 71.663 88.977 mean 80.698 registers 107

.. list-table::
   :header-rows: 1

   * - Clock
     - Shift model at TT (ps)
     - Session mean (ps)
     - Sign-off mean (ps)
   * - ``clk``
     - 148.3 to 203.5
     - 179.942
     - 179.925
   * - ``dfi_clk``
     - 43.7 to 59.4
     - 62.330
     - 62.329
   * - ``pclk``
     - 66.9 to 83.2
     - 80.698
     - 80.711

Over all six models the session means lie within 0.052 ps of sign-off's
(``dfi_clk`` of ``func`` at SS, as in run ``views``).

Dropped exceptions
------------------

Each model session warns that the writer leaves out exceptions with
``-through`` or ``-to``. The constraints hold nine, all on the crossings
between ``clk`` and ``dfi_clk`` or ``pclk``. To find what the models lose, the
SS ``func`` model was written again from copies of the view constraints
without the nine. It came out byte for byte the same as the delivered model.
The ports and the paths within each clock were then timed in each mode and
corner with the committed constraints and with copies that lack the nine.
Only the paths of the exceptions themselves moved, and those are register to
register inside the block. The worst of them without its exception would be
the ``dfi_clk`` to ``clk`` hold check at -127.5 ps (``func``, SS), which the
block takes out as a false path. The view check now makes this comparison and
requires each such exception to be listed in :doc:`../doc/integration`, which
gives the figures.

Before the list was written the check refused the views::

   CHECK view-exceptions: FAIL 9 findings, first: exception not listed in doc/integration.rst:
   constraints/common.sdc:119 set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks dfi_clk]

With the list in place both checks passed::

   CHECK handoff-views: PASS 606 port bits alike in the LEF, 6 Liberty models (466, 466, 466, 463, 463, 463
   ports with arcs; insertion on clk, dfi_clk, pclk within 1 ps of the sinks and sign-off's mean arrival)
   and both netlists (166673 physical-only cells); 608 LEF pins match the DEF; 87696 nets annotated in
   each of 3 SPEF files; GDS top cell rac_slice on the die
   CHECK view-exceptions: PASS 9 exceptions with -through or -to, each listed; 603 data ports and every
   clock's own paths time alike without them in 6 modes and corners

``make check-views-cases`` refuses an exception with ``-through`` that the
list lacks (``unlisted``) and a port whose hold slack moves without the
exceptions (``port_moved``), and passes the good set.

Not checked
-----------

No sign-off command ran on this build, and neither did ``make check-cases``
beyond the view cases. The exception figures come from the project's own
sessions with the hand-off parasitics, not from sign-off's reports. Only the
SS ``func`` model was written again without the exceptions. The views are
release 1.0's, because the database of release 1.1 was not used here, and no
model was read by a chip-level flow.
