Integration
===========

``rac_slice`` is one flat hardened block on ASAP7, 236.304 um wide and
306.72 um tall, with 12 SRAM macros and 49,001 cells after synthesis of the
release 1.3.1 RTL. It is timed at 800 MHz on ``clk`` and ``dfi_clk`` and
100 MHz on ``pclk``, and it is checked as a single level. What is seen at its
ports and registers is given in :doc:`interface`, and its plan in
:doc:`specification`. This page gives what the chip level needs to place,
connect, clock, power and test the block.

The views that ``make handoff`` builds are those of release 1.3.1, built from
the RTL in a clean checkout (runs ``release-1.3.1-record`` and
``release-1.3.1``, :doc:`../runs/release`). Release 1.3.1 keeps release 1.2's
outline and every pin's shape, edge and order, which sign-off's ``[frozen]``
check holds against ``flow/frozen/rac_slice_1.2.def``, so the chip level keeps
release 1.2's LEF outline and pins; the macros, the cells and the wiring inside
are new. The supply pattern and its feed points are those of the earlier
releases. The figures below are release 1.3.1's unless a row or sentence names
an earlier run: setup +36.1 ps and hold +32.2 and +10.5 ps at SS and FF, a mean
``clk`` arrival of 257.0 ps at SS, and 335.1 ps at the latest ``clk`` sink in
the insertion-delay check. The views of run ``release-1.3.1-record`` passed the
view check, with each model's insertion within 1 ps of the sinks and of
sign-off's mean arrival, and the TT shift model is written beside SS and FF.

Outline and pins
----------------

The die is a rectangle with its origin at (0, 0), 236.304 um by 306.72 um,
set in release 1.2 and kept in release 1.3.1. The 606 signal pins lie on
the die edge, on M4 on the west and east edges and on M5 on the north and
south edges. Port budgets are input and output delays that count from the mean
clock arrival at the block's registers, and the same budgets are held in both
modes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
     - Bits in, out
     - Clock
     - Budget
   * - ``ha_req_*``, ``ha_rsp_*`` (home agent)
     - west
     - M4
     - y 0.8 to 305.9
     - 98, 98
     - ``clk``
     - 500 ps
   * - ``ll_prb_*``, ``ll_rsp_*`` (link layer)
     - east
     - M4
     - y 0.8 to 305.9
     - 98, 98
     - ``clk``
     - 680 ps
   * - ``dc_cmd_*``, ``dc_cpl_*`` (DRAM controller)
     - south
     - M5
     - x 58.2 to 178.1
     - 34, 74
     - ``dfi_clk``
     - 560 ps
   * - ``dfi_clk``, ``dfi_rst_n``, ``scan_in[6]``, ``scan_out[6]``
     - south
     - M5
     - x 86.9 to 93.7
     - 3, 1
     -
     -
   * - ``apb_*`` (APB)
     - north
     - M5
     - x 0.8 to 92.7
     - 47, 35
     - ``pclk``
     - 5 ns
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``,
       other ``scan_in`` and ``scan_out``
     - north
     - M5
     - x 90.3 to 170.9
     - 13, 7
     -
     -

Each scan port has a fifth of its chain's clock period as its budget. The
three resets are asynchronous and get a bound of 1.25 ns in place of a budget.
The unused request, probe, completion and write-data bits and the constant
command bits 71 to 48 have no timing arcs in the timing models, and neither
have ``scan_en`` and ``test_mode``, which are held constant in each mode.

The abstract blocks M1 to M7 over the whole die. On M8 and M9 it blocks only
the supply straps, each 2 um wide, one strap of each rail every 12.5 um, so
4.25 um between neighbouring straps is left free. M8 straps run east to west
across the core, the first VSS strap at y = 3.16 um and the first VDD strap at
y = 9.41 um. M9 straps run south to north from y = 2.151 um, the first VSS
strap at x = 3.16 um and the first VDD strap at x = 9.41 um. The M9 straps are
the ``VDD`` and ``VSS`` pins (``USE POWER`` and ``USE GROUND``), 18 of ``VDD``
and 19 of ``VSS``, because the mesh ends at the east edge with a VSS strap
(x = 228.16 to 230.16 um).
Chip-level routes over the block must keep to the free M8 and M9 tracks
between the straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Tree
     - Insertion SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 1.25 ns
     - logic region and channel tops, trunks on M5 to M7
     - 205.7 to 322.3
     - 159.7 to 239.0
     - 133.5 to 203.2
   * - ``dfi_clk``
     - 1.25 ns
     - local, south strip
     - 67.3 to 93.0
     - 51.6 to 66.2
     - 42.4 to 54.1
   * - ``pclk``
     - 10 ns
     - local, APB area
     - 56.2 to 78.0
     - 42.6 to 56.9
     - 35.2 to 47.5

Insertion delays are the timing models' shortest and longest clock tree paths
from the pin to a rising-edge register, for a rising edge with an ideal
transition at the pin (the models give them against the transition). They
carry the derates of the constraints at each corner: 0.95 on early delays, 1.05
on late delays, and at SS the aged 1.1025 on late cell delays. They come from
the views of run ``release-1.3.1`` (``make handoff``), and the shift models
give the same figures as the functional ones at each corner.

The port budgets count from the mean clock arrival at the registers, which
sign-off reports for each clock and corner (``clock_arrival_clk_func_SS_ns``
and the like). It is taken midway between the early and late arrival of each
rising-edge register clock pin and averaged over the pins, with the port's
driving cell (``BUFx2``) at the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 257.0
     - 192.3
     - 160.5
   * - ``dfi_clk``
     - 96.3
     - 69.9
     - 56.4
   * - ``pclk``
     - 83.6
     - 60.9
     - 49.2

The specification's cap of 350 ps binds the latest ``clk`` sink, which the
insertion-delay check (``checks/insertion_delay.py``) puts at 335.1 ps at SS
with aging, and 283.6 ps on average over its 13,097 register sinks (run
``release-1.3.1-record``). Sign-off measured 66.5 ps of clock skew
(``clock_skew_ns``), and the ``clk`` port registers lie within 15.4 ps of the
mean arrival at SS (``port_skew_ns``).

Each timing model is held to two figures at its own mode and corner, both
within 1 ps:

- its latest and earliest clock tree paths must equal the latest and earliest
  rising-edge register sink of flat timing with the same parasitics and
  derates, for an ideal edge at the pin;
- the mean arrival of that flat timing, with the port's driving cell added,
  must equal sign-off's mean arrival (``clock_arrival_clk_func_SS_ns`` and
  the like).

The latest sink is what the cap binds and what a chip-level tool reads from
the model. Sign-off reports only the mean, and a Liberty model has no place
for it, so the second figure ties the timing that wrote the model to
sign-off's parasitics, derates and variables. The tolerance lies well below
the 31 ps by which the SS model of release 1.0 put the latest ``clk`` sink
early (24 ps from the missing derates and 7 ps from the missing via
resistance), and well above the 0.05 ps by which run ``views`` differed from
sign-off (the tables are written to 0.01 ps). ``dfi_clk`` and ``pclk`` meet
the same tolerance in every model, and the view check holds them to it as
well.

The home agent and the link layer share ``clk`` with the slice without
synchronizers. The chip-level tree must therefore deliver ``clk`` to the
slice's pin early by the slice's mean clock arrival, so that the slice's
registers are clocked with the home agent's and the link layer's. A tool that
balances on the model's longest path must be given the mean in its place,
because the latest sink lies 78.1 ps after the mean at SS, both with the
port's driving cell. Skew left between them comes out of the 500 ps and
680 ps budgets. ``dfi_clk`` and ``pclk`` are asynchronous to ``clk`` and have
their own short trees inside the block. ``dfi_clk`` must be balanced against
the DRAM controller's registers in the same way.

Resets
------

Each clock domain has its own active-low reset, synchronized by two flops in
the block and used synchronously, so its clock must run while it is asserted.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Core state is cleared and requests in flight are dropped without a
       response. A sweep then writes every tag INVALID and every tree zero
       (2,048 ``clk`` cycles). Both crossings are reset. The DRAM side drops
       the commands that it has not sent, and keeps ``dc_cpl_ready`` high for
       the completions of those that it has sent, which it discards. A command
       already offered on ``dc_cmd_valid`` can still be taken up to seven
       ``dfi_clk`` cycles after ``rst_n`` falls. The core then reloads its copy
       of the configuration from the APB registers. The request ports stay not
       ready until the sweep has ended, the DRAM side reports no command
       outstanding and the copy has arrived, and ``ha_req_ready`` also until
       the copy's enable is set.
   * - ``dfi_rst_n``
     - Both crossings are reset. Commands sent before the reset are taken as
       lost, and every request that waits for one is answered ERROR with
       cause 1. The request ports stay not ready until the DRAM side is out
       of reset.
   * - ``presetn``
     - The APB registers return to their defaults and a transfer in progress
       is dropped, and ``CTRL.enable`` reads 0. Traffic goes on with the core's
       copy of the configuration.

At power-up, all three clocks must run before any reset is released, and each
reset must be held low for at least two edges of its own clock, which its
synchronizer needs to pass it on. ``rst_n`` must also stay low until
``presetn`` has been low for three rising ``pclk`` edges. Until the APB side is
in reset its registers hold their power-up values, and a core that leaves reset
first can take a configuration copy from them, with the enable set. The request ports open only once all three
resets are high, because the core needs its sweep, the DRAM side must be out of
reset, and the configuration reload after a core reset needs ``pclk`` running
and ``presetn`` high. A configuration write completes only when the core has
taken it, so a write made while ``rst_n`` is low holds ``apb_pready`` low until
the core has left reset.

The power-up order is then:

#. Release the three resets with all clocks running.
#. Wait until ``STATUS.sweep_done`` and ``STATUS.dram_ready`` read 1.
#. Write ``CARVE_BASE``, and ``INJECT`` if it is used.
#. Write ``CTRL`` with ``enable`` set (and ``irq_enable`` as wanted).

The link layer may send probes from the first step on, and the home agent may
offer requests at any time. ``ha_req_ready`` stays low until both writes have
reached the core. After ``presetn`` alone the slice goes on with its copy, and
software writes ``CARVE_BASE`` (the base in use) and ``CTRL`` again. New READs
and WRITEBACKs wait or are answered RETRY between the two writes. After
``presetn`` and then ``rst_n`` without those writes, the home-agent port stays
closed until they are made. To move the carve-out, software clears the
enable, resets the core and writes the new ``CARVE_BASE`` before setting the
enable again, because the core keeps its base from the first enable until its
next reset.

``presetn`` must not be asserted while a configuration write waits for the
core (``apb_pready`` low after the setup phase of a write to ``CTRL``,
``CARVE_BASE`` or ``INJECT``), nor during the reload that follows a core reset
(``STATUS`` cannot show its end, so keep ``presetn`` high for 64 ``pclk``
cycles after ``rst_n`` rises). The core samples the APB registers across the
clock domains while the request is up, and an APB reset in that window can
give it a mix of old and reset bits.

With ``test_mode`` high each reset bypasses its synchronizer, and the domain is
in reset at every clock edge at which its pin is low.

Neighbours
----------

Requests, responses, commands and completions are valid/ready transfers. The
sender holds valid and its data until the transfer, and the slice may drop a
ready output at any edge.

The home agent must:

- send exactly one FILL for each MISS, without waiting for any later READ or
  WRITEBACK to its line to be accepted. A later request can wait behind the
  miss's entry or be refused for as long as the FILL is held back, and while
  the slice is disabled it is answered RETRY every time, so a home agent that
  keeps its FILL behind it never completes the miss. The rule holds for
  release 1.0 too, which did not state it;
- once it takes a RETRY for a line, send no further READ or WRITEBACK to that
  line until every READ and WRITEBACK to it that it has sent is answered, and
  then send the refused ones again, unchanged and in the order in which it
  first sent them;
- expect one response for each request, RETRY included, except for the
  requests that a core reset drops.

The link layer gets one response for each probe, with the same exception.
Probes are never refused.

A lookup enters only when its response queue has room, so a home agent or
link layer that holds its response ready low stops its own requests. A DRAM
completion is taken whatever the response queues hold, and a response that
finds no room is kept by its entry until the port has room, so an answer on
one port never waits for the other port's ready. A home agent that holds
``ha_rsp_ready`` low until a probe is answered, or a link layer that holds
``ll_rsp_ready`` low until a home-agent request is answered, must meet the
conditions that :doc:`interface` gives under Order and hazards (for the home
agent, among others, at most one READ, WRITEBACK or FILL unanswered to the
probe's line, for that probe and every earlier unanswered one). Under those
conditions neither held ready can deadlock the slice.

The DRAM controller must return exactly one completion for each command, in
any order, with the command's ``tag``, also for commands taken before a core
reset. At most 48 commands are outstanding.
It must hold ``dc_cpl_valid`` and its data until ``dc_cpl_ready`` is high,
which the slice lowers when its tag write queue lacks room or its DRAM side is
in reset.

Test
----

Full scan uses eight chains, stitched by location and then ordered down the
clock tree, each keeping its flops and both ends. In shift mode the tester
drives all three clock pins at 100 MHz with ``scan_en`` and ``test_mode``
high, and holds the three resets high. In functional operation ``scan_en`` and
``test_mode`` must be tied low. The scan flops have only an inverting output,
and some links of a chain pass through inverters as well. The table gives the
inversions from ``scan_in`` to ``scan_out`` in release 1.3.1
(``make scan-flush`` in run ``release-1.3.1-record``). Their number is odd on
chains 1 to 5 and 7, whose data therefore leaves inverted. The 64 spare flops
are on no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inversions
     - Ports
   * - 0 to 5
     - ``clk``
     - 2,180, 2,181, 2,181, 2,181, 2,181, 2,181
     - 2,254, 2,357, 2,659, 2,415, 2,289, 2,225
     - ``scan_in[0]`` to ``[5]``, ``scan_out[0]`` to ``[5]``, north
   * - 6
     - ``dfi_clk``
     - 162
     - 162
     - ``scan_in[6]``, ``scan_out[6]``, south
   * - 7
     - ``pclk``
     - 109
     - 111
     - ``scan_in[7]``, ``scan_out[7]``, north

The longest chain takes 2,181 shift cycles, 21.8 us at 100 MHz.

Spare cells
-----------

Release 1.3.1 holds 768 spare cells for a later fix in metal only: 16 groups of
48, about 1.1% of the 69,936 standard cells. Each group holds four scan flops
(``SDFHx1``, LVT), four two-way AND-OR cells to serve as multiplexers
(``AO22x1``), two ``AOI22x1``, four ``NAND2x1``, four ``NOR2x1``, two each of
``AND2x2``, ``OR2x2``, ``NAND3x1``, ``NOR3x1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1`` and ``XNOR2x1``, four ``INVx2``, two ``BUFx2``, two ``BUFx4`` (RVT
unless named) and the ``TIELOx1`` cells that tie their inputs. Outputs are
unconnected, and each spare flop's clock pin is tied low as well, so no spare
loads the clock tree and none is on a scan chain. ``flow/spare_cells.tcl``
places the groups after global placement, one at the centre of the logic of
each of the 16 tiles (of 6 by 8 over the core) that hold the most cells;
detailed placement legalizes them, and every spare but the flops is held
dont-touch. Their names begin with ``spare_NN_``. The census counts them as a
class of their own, and no check of sign-off refused them. The table gives each
group's bounding box in run ``release-1.3.1-record``
(``build/flow/results/spares.txt``, in um from the die's origin); the README's
layout picture frames them.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Lower left (x, y)
     - Upper right (x, y)
   * - ``spare_00``
     - 48
     - 61.2, 210.6
     - 69.3, 214.4
   * - ``spare_01``
     - 48
     - 101.7, 247.9
     - 109.5, 251.9
   * - ``spare_02``
     - 48
     - 174.2, 209.3
     - 182.6, 213.0
   * - ``spare_03``
     - 48
     - 93.7, 212.8
     - 101.4, 216.0
   * - ``spare_04``
     - 48
     - 97.6, 281.9
     - 105.1, 285.7
   * - ``spare_05``
     - 48
     - 140.1, 211.4
     - 147.3, 215.2
   * - ``spare_06``
     - 48
     - 133.7, 248.1
     - 140.6, 251.9
   * - ``spare_07``
     - 48
     - 134.7, 282.2
     - 142.6, 285.9
   * - ``spare_08``
     - 48
     - 54.6, 240.3
     - 61.8, 244.6
   * - ``spare_09``
     - 48
     - 175.9, 247.1
     - 184.1, 251.1
   * - ``spare_10``
     - 48
     - 29.9, 243.0
     - 38.2, 247.1
   * - ``spare_11``
     - 48
     - 30.8, 212.0
     - 38.1, 216.0
   * - ``spare_12``
     - 48
     - 142.9, 57.2
     - 147.0, 61.8
   * - ``spare_13``
     - 48
     - 91.0, 24.3
     - 93.0, 30.8
   * - ``spare_14``
     - 48
     - 91.4, 54.5
     - 116.3, 61.3
   * - ``spare_15``
     - 48
     - 74.6, 289.4
     - 82.1, 293.5

Groups 12, 13 and 14 lie in the channels of the macro band and the DFI strip
in the south, the others in the logic region in the north.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, reached only through the
M9 straps. Sign-off fed the grid at 30 points a rail on the M9 straps, 50 um
apart, each where an M9 strap crosses an M8 strap of its rail. These stand for
the assumed package bump pattern and are listed under ``[power]`` in
``signoff/rac_slice.toml``. The drop below was computed with these points held
at the supply, so the chip grid's own drop down to them adds to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop
     - Budget
     - Run
   * - ``VDD``
     - 1.33% (9.3 mV)
     - 2%
     - ``release-1.3.1``
   * - ``VSS``
     - 1.46% (10.2 mV)
     - 2%
     - ``release-1.3.1``

The drop was computed at the workload's power at the typical corner
(74.2 mW), with 4 mW added for each 2048x39 SRAM and 1 mW for each other
macro, so it is an estimate. The specification gives the whole 2% to the
block, because the slice is a single level. In a chip hierarchy
the drops of the levels add, so the chip grid's drop down to the feed points
must fit in the 0.67% of the supply that the block leaves on VDD and the 0.54%
that it leaves on VSS. Release 1.0 read 1.50% and 1.49% at 76.9 mW (run
``release-1.0``).

Views
-----

``make handoff`` builds every view into ``build/handoff/`` from the routed
database, after bringing the flow up to date, and ``make signoff`` builds
them too and checks them with ``checks/handoff_views.py`` (``make
check-views``). The inputs are the flow's final results, each named by one
make variable (``HANDOFF_ODB``, ``HANDOFF_DEF``, ``HANDOFF_GDS`` and
``HANDOFF_NETLIST``). The check holds the models' clock insertion to the
sign-off report named by ``HANDOFF_SIGNOFF_REPORT``, by default
``build/signoff/rac_slice/report.json``, which ``make signoff`` writes. A
layout handed off after an ECO is checked against the report of its own
sign-off run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Size in run ``release-1.3.1``
   * - ``rac_slice.gds``
     - layout merged with the kit's cells
     - 108.9 MB
   * - ``rac_slice.def``
     - routed layout
     - 98.8 MB
   * - ``rac_slice.lef``
     - abstract: outline, pins, M9 supply pins, obstructions
     - 0.1 MB
   * - ``rac_slice.v``, ``rac_slice_physical.v``
     - netlist without and with fill, decap and tap cells
     - 8.9 MB, 15.2 MB
   * - ``lib/rac_slice_{SS,TT,FF}.lib``
     - timing models of mode ``func``, one session a corner
     - 1.3 MB each
   * - ``lib/rac_slice_shift_{SS,TT,FF}.lib``
     - timing models of mode ``shift``, one session a corner
     - 1.3 MB each
   * - ``spef/rac_slice_{SS,TT,FF}.spef``
     - parasitics at each corner
     - 130.2 MB each
   * - ``sdc/rac_slice_{func,shift}_{SS,TT,FF}.sdc``
     - constraints of each mode as sign-off reads them, port budgets included
     - 0.26 to 0.28 MB each
   * - ``tech_report.txt``
     - every clock net above the final buffer level with its wiring per
       layer, and every generated limit against the kit's
     - 1.2 MB

The technology report of run ``release-1.0`` is kept in the repository as
``doc/technology_report.txt``, as ``checks/clock_layers.py`` wrote it. Every
clock net above the final buffer level is on M5 to M7 outside pin access, and
every one of the 8,277 generated limits is no looser than the kit's.

The parasitics are extracted by OpenRCX with the kit's rules and with each via
given the resistance of the platform's wire settings, as sign-off extracts
them. The SS file of run ``views`` equals sign-off's apart from its date line.
The kit has one set of rules, so the three files hold the same values.

The timing models are written from the committed constraints without their
``set_driving_cell`` lines, with the variables that sign-off sets for the mode
and corner. The SS models therefore carry the 5% on-chip variation and the
aging derate on every cell, clock cells included, and the FF models the fast
corner's clock-to-output times. The model writer leaves the derates out of the
clock tree paths alone, so these tables are timed again with the derates in
the same session and written over the writer's values. The chip level adds
its own drivers. The shift models are written in the same way from the
``shift`` constraints, with ``scan_en`` and ``test_mode`` high and the resets
held inactive, and give the scan ports' checks and clock-to-output times at
the tester's 100 MHz. As for ``func``, there is one shift model for each
corner.

The SRAM and register-file views are typical only, and every corner times
them with a 10% derate, so paths through the macros inside the block, the
block's own slack and its minimum periods in the models are estimates. The
GDS holds the macros as empty cells, so their layouts must be added at the
chip level.

Exceptions left out of the models
---------------------------------

The model writer leaves out every path exception with ``-through`` or
``-to``. The constraints hold nine, all on the crossings between ``clk`` and
the two clocks that are asynchronous to it, and each of them covers only
register-to-register paths inside the block. No data port and no path within
one clock lies on those paths, so every port arc and minimum period of the
models is the same with or without the nine. The models are therefore neither
tighter nor looser than the block on any arc, and the SS ``func`` model
written from constraints without them was identical to the delivered one.
The paths themselves have no place in a Liberty model. They are timed by the
block's sign-off, and a flat timing at the chip level gets them from the mode
constraints in ``sdc/``, which carry all nine.

The table gives each exception with the worst slack of its paths in mode
``func``, with setup at SS and hold at FF, once with the committed constraints
and once with the exception left out, as a tool that dropped it would time
those paths. The figures come from run ``views2`` (:doc:`../runs/views`), on
the routed database of release 1.0, in
sessions that read the constraints as sign-off reads them, with the hand-off
parasitics. A hold row counts the endpoints that the false path takes out
of the check, and every count is the same in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - Exception
     - Check
     - Endpoints
     - With it (ps)
     - Without it (ps)
   * - ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks dfi_clk]``
     - setup
     - 59
     - +136.3
     - +662.3
   * - ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks dfi_clk] -to [get_clocks clk]``
     - setup
     - 67
     - +406.8
     - +489.5
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks dfi_clk]``
     - hold
     - 59
     - not checked
     - +118.0
   * - ``set_false_path -hold -from [get_clocks dfi_clk] -to [get_clocks clk]``
     - hold
     - 67
     - not checked
     - -101.3
   * - ``set_max_delay -ignore_clock_latency 250 -from $pointer_flops -to $pointer_first_stage``
     - setup
     - 4
     - +136.3
     - +907.0
   * - ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]``
     - setup
     - 56
     - +1,018.8
     - +660.0
   * - ``set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]``
     - setup
     - 71
     - +677.8
     - +726.6
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - hold
     - 56
     - not checked
     - +83.5
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - hold
     - 71
     - not checked
     - -71.0

The command write pointer's own bound of 250 ps binds the worst
``clk`` to ``dfi_clk`` path, so the first and fifth rows share it. In mode
``shift`` every clock runs at 100 MHz, and the setup rows read +136.3 to
+1,018.9 ps with the exceptions and +9,239 ps or more without them.

``make check-views`` times every data port and the paths within each clock,
in each mode and corner, once with the committed constraints and once with
copies that lack the exceptions with ``-through`` or ``-to``. It fails when a
setup or hold slack of a port or clock differs by more than 0.01 ps between
the two, or when such an exception in ``constraints/`` is missing from the
table above, or the table names one that the constraints do not hold.

Open points
-----------

- The models have not been read by a chip-level flow, so which of the longest
  and shortest clock tree paths a chip tool balances on was not tried.
