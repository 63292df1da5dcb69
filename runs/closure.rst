Closing the test-net slew and the ground drop
=============================================

Two checks of the whole sign-off still failed on the routed slice: transitions
on ``scan_en`` and ``test_mode``, and static drop on VSS. Both were mended in
the flow, checked by partial runs (electrical, ir and slack) on each new
layout, and then confirmed by a whole run with ``--record``.

Slew on scan_en and test_mode
-----------------------------

The placement stage buffers both nets with their case analysis lifted and
keeps the trees from later sizing. A partial run on that layout still found
the SE pins of clock gates and scan flops over the 100 ps limit::

   fail slew/func/SS: 292 pins over; worst u_pending.g_entry[9].u_outcome_gate.u_icg/SE 0.2153 ns (at most 0.1)

The gates had moved after the trees were built. The clock-tree stage places
each clock gate near its registers, and
``u_pending.g_entry[9].u_outcome_gate`` went from (195.3, 246.8) to (90.3,
225.2) um, 105 um west of the tree buffer that drives its SE pin. The tree
nets are kept from sizing, so no later repair touched them.

The global-route stage now repairs both trees once more after its own repairs
(``flow/test_nets_route.tcl``). The case analysis is lifted, every other
signal net is held for that call, and repair keeps a fifth of each limit in
hand. On the previous layout the extracted slew of these pins had read up to
6% above the global-route estimate near the limit, and up to 28% on lighter
nets. Only the new and resized cells are legalized, so the clock tree does not
move. The trees are then kept again and the constraints are read anew before
the stage writes its database. It added 62 buffers on 33 nets and resized 24
cells. The worst SE pin in the flow's own extraction fell to 85 ps.

Ground drop
-----------

With the feed points on strap crossings, VDD read 1.69% and VSS 2.48% (17.4 mV
at ``clkbuf_1_0_0_clk``, 119.3, 211.1 um). The drop map showed 15 to 17 mV
over the two replacement register files and the gap between them, and under 10
mV elsewhere. The two files draw 11 mW side by side (4.4 mW each from their
Liberty views and 1 mW each of assumed macro power). The nearest VSS feed
point was 28 um from the middle of the pair, and between them the current ran
along 1.6 um M8 and M9 straps at 25 um pitch, which have 0.25 ohm per um at
the 0.4 ohm per square that sign-off uses. The nearest VDD point was 11 um
away, which is why VDD stayed under the limit.

The M8 and M9 mesh now has a strap of each rail every 12.5 um, 2.0 um wide
(the widest that M8 allows). That gives each rail 2.5 times the conductance on
both layers. M8 and M9 carry no signals, so routing is not affected. The power
grid step placed the feed points again at strap crossings, 50 um apart for
each rail, and ``[power]`` in ``signoff/rac_slice.toml`` took the new points.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Trees repaired
     - New mesh
   * - pins over 100 ps at SS (func and shift)
     - 292
     - 0
     - 0
   * - worst pin of the test trees at SS (ps)
     - 215
     - 88 (flow extraction)
     - 85 (flow extraction)
   * - static drop VDD (%)
     - 1.69
     - 1.69
     - 1.49
   * - static drop VSS (%)
     - 2.48
     - 2.48
     - 1.43
   * - setup, func SS (ps)
     - +59.4
     - +60.9
     - +32.6
   * - hold, func FF (ps)
     - +8.0
     - +8.0
     - +8.0

Each column is a partial run, and the figures marked as flow extraction come
from the flow's own parasitics. The repair of the trees cost no
setup. The rebuild with the new mesh placed some cells differently, and setup
fell to +32.6 ps on ``u_pending.scrub[46]`` to ``u_pending.c0_scrub``, which
still meets.

The whole run on this layout (``make signoff SIGNOFF_FLAGS=--record``) gave
SIGNOFF PASS with 28 checks passed (``runs/excerpts/signoff_final.txt``). Of
the project's own checks that followed, the clock-layer check failed with 36
findings of clock wiring below M5 on nets above the final buffer level, the
longest 20.1 um on ``clknet_leaf_1_clk`` and 17.0 um on the ``pclk`` root. The
router's clock layer range binds only nets that reach no register or macro
pin, so these nets were routed on the lower layers. It stays open in
``signoff/pending``.
