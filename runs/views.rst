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
