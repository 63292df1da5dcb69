Hand-off views
==============

Run ``handoff1`` built the hand-off views for chip integration with
``make handoff`` on commit ``425db4d``, whose flow inputs are those of the
signed-off database, and checked them with ``make check-views``. The flow
stamps did not match the copied build, so the flow ran again from synthesis to
GDS and gave the same final DEF (100,699,211 bytes), the same clock trunks and
the same extracted capacitance. A first attempt was stopped at placement to
hold it to two cores, and the second went on from there (5 minutes from
placement to GDS, then 2.5 minutes for the views). Slack, clocks, power and drop were then judged by a
partial sign-off run on the same database
(``signoff run signoff/rac_slice.toml --only slack,clocks,power,ir``).

Extraction
----------

The first timing model was written from the router's own extraction, with the
kit's rules. Against sign-off's extraction of the same layout it read 9.4% more
capacitance::

   router    [INFO RCX-0045] Extract 79864 nets, 915600 pieces of metal, 457943 ccs
             79,864 D_NET, 99.1756 pF
   openroad  [INFO RCX-0045] Extract 80188 nets, 570505 rsegs, 570505 caps, 974063 ccs
             79,750 D_NET, 90.6184 pF (sign-off's parasitics/SS.spef: 79,750, 90.6184 pF)

The views would then not have shown what sign-off timed, so the parasitics are
extracted by OpenRCX in openroad with the same rules, which gives sign-off's
figures exactly. The timing models are still written by the router, from that
SPEF.

.. list-table::
   :header-rows: 1

   * - Figure of the SS model (``clk``)
     - router's extraction
     - OpenRCX
   * - longest clock tree path, rise, ideal edge
     - 286.2 ps
     - 276.4 ps
   * - shortest clock tree path, rise, ideal edge
     - 238.5 ps
     - 231.8 ps
   * - minimum period
     - 1,179.0 ps
     - 1,164.5 ps

Results
-------

::

   CHECK handoff-views: PASS 606 port bits alike in the LEF, 3 Liberty models (466, 466, 466 ports
   with arcs; insertion delay on clk, dfi_clk, pclk) and both netlists (159526 physical-only cells);
   608 LEF pins match the DEF; 79750 nets annotated in each of 3 SPEF files; GDS top cell rac_slice
   on the die
   CHECK clock-layers: PASS 404 trunk nets, 16772.1 um on M5-M7, 59.6 um of pin access below,
   8277 generated limits no looser than the kit's

The partial sign-off run gave the figures of run ``review2`` again::

   PASS  power        5 of 5 items passed, 1067 s
   PASS  slack        36 of 36 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  clocks       22 of 22 items passed, 2600 s
   SIGNOFF PARTIAL rac_slice (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``review2``
     - ``handoff1``
   * - setup slack, SS
     - +33.1 ps
     - +33.1 ps
   * - hold slack, FF
     - +8.4 ps
     - +8.4 ps
   * - mean ``clk`` arrival
     - 272 ps
     - 272 ps
   * - static drop, VDD and VSS
     - 1.33%, 1.42%
     - 1.33%, 1.42%
   * - power
     - 76.45 mW
     - 76.45 mW

The mode constraints name as reference register of each port budget the one
that the router's session finds nearest the mean arrival. Sign-off's own
session for func at SS chose other registers (``u_tag_pipe.write_queue[2][3]``
in place of ``u_tag_pipe.write_queue[3][11]`` for ``clk``), and a third
session in openroad chose a third, because many registers lie at the mean. Their
arrivals differ by 0.9 ps at most (287.3 and 286.5 ps late on ``clk``, 116.5
and 116.4 ps on ``dfi_clk``, 99.6 and 99.4 ps on ``pclk``).

The check's bad inputs (``make check-views-cases``) are a timing model whose
``data`` bus is 3 bits wide against 4 in the netlist, refused with "ports
differ: data is 4 bits", and a SPEF without the net ``sum[1]``, refused with
"1 of 6 nets with a driver and a load are not annotated". A good set of the
same small views passes.

Not checked
-----------

The whole ``make signoff`` was not run on this build, so DRC, LVS, routing,
the bench and the logic checks stand as run ``review2`` left them. The views
were not read by a chip-level flow. The timing models leave out exceptions
with ``-through`` or ``-to`` (LPN-0006 in each session's log), and were not
compared with flat timing.
