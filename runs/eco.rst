Post-route ECO stage
====================

The flow ended at routing, so a timing or electrical miss found on the routed
layout could only be mended by a new run from an earlier stage. The ECO stage
(``flow/eco.tcl``, ``make eco``) now runs between routing and the final stage.
It reads the router's database, extracts it and reads the SPEF for each
corner, and times setup, hold, slew, capacitance and fanout in both modes. When
nothing fails it copies the database unchanged. Otherwise it takes the fill
out, repairs what fails, legalizes only new and resized cells, removes the
wires of every net whose pins changed, reroutes those nets globally and in
detail, puts the fill back and writes a report of what changed.

Run aging
---------

In run ``aging`` nothing failed, and the stage copied the database::

   func   slow   setup      26.4 ps
   func   fast   hold       6.6 ps
   shift  slow   setup      461.9 ps
   func          electrical 0 pins over slew, capacitance or fanout limits
   nothing fails, so nothing was repaired and the routed database passes through unchanged

``5_route.odb`` was byte for byte equal to ``5_3_fillcell.odb``. The stage took
10 s. The flow times both corners in one session with aging, so its FF hold
(+6.6 ps) is more pessimistic than sign-off's (+9.8 ps).

Repair path
-----------

The repair path was exercised once on a copy of the same routed database, with
a copy of the script that counted func hold as failing. The hold repair, with
the flow's 10 ps margin, brought FF hold from +6.6 to +10.9 ps::

   2302 cells added, 689 resized, 0 moved by legalization, 5770 nets rerouted

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - setup, func slow (ps)
     - +26.4
     - +26.2
   * - hold, func slow (ps)
     - +28.5
     - +35.1
   * - hold, func fast (ps)
     - +6.6
     - +10.9
   * - pins over slew or capacitance limits
     - 0
     - 0
   * - router violations
     -
     - 0

No cell already placed was moved. The detailed router started from 146
violations and ended with none after six passes, in 4 s. That layout was not taken further or
judged by sign-off, and the repair of 19 endpoints with a 10 ps margin cost
2,302 hold buffers, which a real ECO should weigh against a smaller margin.
Neither the second routing attempt for a net without access points nor the
antenna loop was reached. The kit has no antenna rules.
