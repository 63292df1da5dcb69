First routed layouts and sign-off
=================================

The flow was taken from global routing to GDS and the whole sign-off was run
twice, each time alone on the machine with eight jobs. Figures at SS include
OCV, aging and uncertainty.

Global-route overflow
---------------------

The first global route left 16 gcell edges one track over (15 on M6, 1 on M4),
all at the west pin edge of the east deferred-queue SRAM and just south of
it. The route guides showed M6 over that SRAM at 95 to 100% of its adjusted
capacity across the whole macro, not only at the edge. M1 to M4 are
obstructed there, so M6 is the only horizontal layer, and it is also the only
horizontal layer for clock trunks. The pending-entry clock gates sit at the
SRAM's south-west corner, because their registers lie on both sides of it,
and about 25 of their trunks cross it.

The upper layers carry no cell pin, so their spare share was cut from 0.25 to
0.15 on M5 and M7 and to 0.10 on M6. The overflow went to zero, and the
tightest area moved over the replacement register files.

Detailed routing then left 330 shorts and spacing faults, all on M4 and M5 at
the pin edge of the east register file. Its pins lay under one M5 track, and
the router stacked access vias on it. The west file's pins fall between M5
tracks and routed clean. The east file was moved half an M5 pitch east and
one M4 track up, and routing closed with no fault.

Flops and the DFI side
----------------------

The floorplan stage repairs timing before any stage bars cells, and it had
swapped 11,526 of the 11,955 flops to RVT. The flow now bars the RVT and SLVT
flops from that step too, and every flop stays LVT. The registers of the
dfi_clk domain, with the logic that only they and the DRAM controller ports
touch (249 cells), are fenced in the south strip across the span of the DRAM
controller pins. The dfi_clk slack after the tree rose from +97 to +172 ps.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup, func SS (ps)
     - +76
     - +47
   * - hold, func FF (ps)
     - +8.3
     - +6.7
   * - clk mean insertion, SS (ps)
     - 300
     - 256
   * - clock skew (ps)
     - 27.6
     - 31.1
   * - placed cells
     - 81,364
     - 77,701
   * - utilisation (%)
     - 56.9
     - 56.5
   * - slew over 100 ps, func SS (pins)
     - 3,068
     - 2,489
   * - static drop VDD (%)
     - 2.44
     - under 2
   * - static drop VSS (%)
     - 4.52
     - 4.39
   * - router faults, DRC markers
     - 0, 0
     - 0, 0

Slew. ``scan_en`` and ``test_mode`` are constant under case analysis in both
modes, so no repair sees their slew. The first run had SE pins at 315 ps. The
trees are now built after placement with the case analysis lifted, and kept
from later sizing. The trees still miss at the pending-entry clock gates,
which the clock-tree stage moves after the trees are built. An estimate on
the last layout shows about 230 SE pins of those gates at up to 253 ps. The
second run did not yet keep the trees. A second lifted repair after the
global-route repairs is the next step.

Drop. Drop on VSS was about four times that on VDD over the whole die. The
VSS feed points lay 10 um along the thin M9 strap from the nearest VSS M8
strap, and the VDD points lay 2 um from theirs. The feed points now sit where
an M9 strap crosses an M8 strap of its own rail. The second run still used
the old points, and gave 30.7 mV on VSS near the register files. The
register files got M5 straps every 2.16 um of their own, which brought VDD
under 2%. Drop with the new points has not been run.

The crossings check still fails on ``rst_n``, ``dfi_rst_n`` and
``presetn`` (no crossing entry takes them), and the record check wants a row
in ``runs/signoff.csv``. Neither is a layout matter.
