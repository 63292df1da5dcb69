First placements of the real netlist
====================================

place-1
-------

The first run of the real netlist through global route used the stand-in's
floorplan settings. Placed setup missed by 56 ps on ``clk``, and global route
overflowed on 64 gcell edges.

::

   clock  setup_wns  setup_tns  failing  hold_slow  hold_fast
   clk        -56.3     -286.3       13       36.2       -4.7
   -56.3  35 levels  u_pending.c1_writeback_hit -> u_pending.free_count[6]
   -38.9  38 levels  u_intake.g_queue[1].slot[3][13] -> u_tag_pipe.stage_entry[1][2]

The overflow sat at x 140 to 150 um, y 210 to 240 um, on the pin edge of the
east deferred-queue SRAM, where about 200 pins reach one 22 um edge inside the
pending-table logic. The two worst paths are logic depth (33 to 40 levels) in
the pending table's free count and in the P0 queue-head selection, with under
60 ps of wire.

place-2
-------

A placement clearance of 4.32 um beyond the keep-out on the pin edge of both
deferred-queue SRAMs was added to the floorplan. A wider keep-out that covered
the end caps failed legalization (``DPL-0033``), and lowering the router's
capacity along the SRAM pin edges made the overflow worse (257 edges), so both
were dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - placed WNS, clk (ps)
     - -56.3
     - -17.3
   * - placed WNS, dfi_clk (ps)
     - met
     - -12.6
   * - worst 1% routing estimate
     - 0.974
     - 0.929
   * - global-route overflow (edges)
     - 64
     - 16
   * - WNS after clock tree and repair (ps)
     -
     - +64.4
   * - WNS at global route (ps)
     -
     - +46.8

Placed setup is within the 62 ps (5% of the period) allowed at this stage on
both clocks, so the RTL's long paths were left for the flow's repair, which
closed them after the clock tree. The remaining 16 edges of overflow, one
track over on M6 at the same SRAM edge, were left to the next run.

place-3
-------

The reset bypass became one instantiated AO22 in ``1496b06``, and the flow
barred RVT and SLVT flops in ``5434154``. The placed figure then regressed to
-175 ps on ``clk`` (TNS -1,662 ps, 141 endpoints), past the 62 ps allowed at
this stage, although the layout closes after the tree (+39.8 ps) and at
sign-off.

::

   clock       setup_wns  setup_tns  failing  hold_slow  hold_fast
   clk            -175.0    -1662.0      141       23.8      -15.1
   -175.0  33 levels  u_core_reset.rst_n_second -> u_merge.space_at_least[0][2]
   -151.0  33 levels  u_core_reset.rst_n_second -> u_merge.space_at_least[0][3]

Every failing path starts at the core reset synchronizer. Synthesis had
merged the bypass into the logic of each register before, and now the reset
reaches 5,000 registers through one cell and a tree that placement only
estimates, and enters the response-queue room logic at the top of a
33-level cone. Putting the reset's gate at each register's data pin
(synthesis's reset-gate setting, as written in the RTL) should shorten these
paths to one gate; it was not tried in this run.
