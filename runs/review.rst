Second plan review: RTL, clock layers and port buffers
=====================================================

The second review of the plan (R10 to R15 in :doc:`../doc/design_review`)
changed the RTL in four places: the DFI command port, the line refusal after a
RETRY, the check bits of reserved ways and the configuration reload after a
core reset. The same series closed the clock-layer check that run ``final``
had left open. Each change was judged at placement or on a partial sign-off
run, and the whole run ``review2`` was made on a clean checkout at the end.

DFI command word
----------------

With the port register gone, the first placement of the new RTL (``place-4``,
``35b36bf``) missed the DRAM controller's output budget on the command word::

   clock       setup_wns  setup_tns  failing
   dfi_clk        -122.5    -2411.9       48
   -122.5  20  647.6  u_dfi_bridge.u_command_fifo.read_binary[1]/QN -> dc_cmd_data[5]

The read pointer in the south strip selected the word from the FIFO storage in
the spine, about 150 um north, and the word then ran back south to the pins,
all within 690 ps. The word now goes through a register in the south strip
that loads the head of the crossing at every edge but while a command waits
for ready (``895a0cc``), while ``dc_cmd_valid`` still follows the second
synchronizer stage. ``dfi_clk`` setup went to +145 ps at placement.

Placed setup on ``clk`` was -78.7 ps before the tree, on the P0 path from the
home-agent queue head through the set hazard, the arbiter and the pending CAM
to ``stage_entry`` (38 levels), and +43.3 ps after it. The reset paths that
had set the placed figure at -175 ps before were at -73 ps.

Clock layers
------------

The router's clock layer range binds only clock nets that reach no register
clock pin, and it counts the ``CLK`` pin of a clock gate as one, because the
Liberty view marks it as a clock with setup checks on ``ENA`` and ``SE``. All
45 trunk nets with runs below M5 in the global routes of run ``final`` fed a
clock gate (740 um on M2 to M4). A step before global routing now finds the
613 nets above the final buffer level by query (``flow/clock_trunks.tcl``) and
gives each of them M5 to M7 by name. The database keeps the range for
detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - final
     - layers
   * - clock-layer findings
     - 36
     - 0
   * - trunk wiring on M2 / M3 / M4 (um)
     - 110.3 / 145.7 / 199.1
     - 27.0 / 12.4 / 43.5 (pin access)
   * - trunk wiring on M5 / M6 / M7 (um)
     - 1,880.9 / 15,276.0 / 7,847.7
     - 2,093.3 / 15,536.1 / 7,890.9
   * - setup, func SS (ps)
     - +32.6
     - +53.5
   * - hold, func FF (ps)
     - +8.0
     - +8.3

Run ``layers`` is a partial sign-off (slack, electrical and clocks) of the
RTL of ``final`` with the new step.

Port buffers
------------

A partial run (crossings, structure, slack, electrical) on the new RTL
(``875dd08``) failed one electrical item::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: ha_rsp_ready, ll_prb_valid

Global placement's timing repair had wired both ports into AND gates beside
their port buffers (``ha_rsp_ready`` drove ``rebuffer23462`` and
``_058131_``). Keeping the port nets untouched from global placement on came
too late, because the repair inside global placement had already made the
change, and it cost 85 ps of placed setup. The last repair step, behind global
routing, now gives every port that meets logic a buffer of its own
(``a0227f8``): 13 ports took one, and on the routed layout no signal port
meets logic. The crossing check passed on the new structures (the command
word register and the configuration request).

Hit latency
-----------

The pointer's flight from ``write_gray`` to the first synchronizer stage was
timed on the routed layout of ``a0227f8`` at SS: 117 ps from the clock pin of
the pointer flop to the data pin of the first stage, against a bound of
1,250 ps. With the stage's setup this is about 0.11 of a cycle, which is the
time that silicon adds to the bench's figure near the worst phase.

Whole run
---------

The whole run ``review2`` (``make signoff SIGNOFF_FLAGS=--record``) was made
on a clean checkout of ``3a1ccb8`` and rebuilt every stage from the RTL. It
gave SIGNOFF PASS with 28 checks passed, and every own check passed after it
(``runs/excerpts/signoff_review2.txt``)::

   SIGNOFF PASS rac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   CHECK clock-layers: PASS 404 trunk nets, 16772.1 um on M5-M7, 59.6 um of pin access below, 8277 generated limits no looser than the kit's
   CHECK insertion-delay: PASS register mean 221.4 ps, worst register 246.2 ps, worst sink 246.2 ps; target 300 ps (met), cap 350 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - final (``38a5dd2``)
     - review2 (``3a1ccb8``)
   * - setup, func SS / FF (ps)
     - +32.6 / +259
     - +33.1 / +249.5
   * - setup, shift SS (ps)
     - +516
     - +524.2
   * - hold, SS / FF (ps)
     - +26.6 / +8.0
     - +28.9 / +8.4
   * - clock mean arrival, ``clk`` SS (ps)
     - 327
     - 272
   * - clock-layer findings
     - 36
     - 0
   * - static drop, worst rail (%)
     - 1.49
     - 1.42
   * - synthesized cells
     - 52,129
     - 53,290
   * - ``retired_per_kcycle``
     - 628
     - 632
   * - ``hit_command_cycles``
     - 8.00 (idle hits only)
     - 8.00 (one lost arbitration included; idle 6.04 to 7.00)
   * - mutants caught, all / control
     - 28 of 30 / 14 of 20
     - 28 of 30 / 15 of 20
   * - power, workload at TT (mW)
     - 76.4
     - 76.5

The clock's mean arrival fell from 327 to 272 ps. Run ``layers``, on the old
RTL with the trunk step, still read 328 ps, so the change comes with the new
netlist's placement and tree and not with the trunk layers; the tree settings
did not change. The run took 62 minutes of sign-off on 8
jobs after 9 minutes of synthesis and layout.

