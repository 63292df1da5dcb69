Synthesis levers for release 1.2
================================

The RTL of release 1.1 synthesizes to 58,830 cells in 8,631.7 um2, with
13,307 flops, 179 clock gates (the ``rac_clock_gate`` instances) and 11,940
inverters. Release 1.2 must bring the routed layout to at most 72,000 standard
cells and 10,900 um2, and standard-cell power at sign-off's workload 15% below
release 1.1's. Four changes to synthesis were tried against that netlist:
inferred clock gating, removal of the inverters behind the flops' ``QN``
outputs, register copies and fanout limits for the high-fanout selects, and
clock gating chosen by the workload's activity.

Every variant was synthesized from a copy of ``tools/synth.tcl`` with one
setting changed (4 threads) and run through the flow to the clock tree with
``make cts NUM_CORES=4``, with its netlist given as ``NETLIST``. The tools'
own lines behind this record are kept in ``tools/logs/levers_synthesis.txt``.
Synthesis figures are from ``cells.txt`` and a count of the netlist by cell
name. Figures after the clock tree are a count of
``4_cts.odb`` (standard cells without taps, fill and macros) and the ``clk``
row of the flow's own ``timing_cts.rpt``. Clock buffers are the tree builder's
``clkbuf`` and ``clkload`` cells, and hold buffers the ``hold`` cells of the
repairs. Run ``base`` is the unchanged script.

Clock gating
------------

Clock gating in synthesis replaces the feedback multiplexers of every set of
register bits that share an enable, down to a minimum set size, by one
``ICGx1_ASAP7_75t_L``, the cell that ``rac_clock_gate`` instantiates. Only that
cell is freed from the dont-use list of synthesis. The flow's ``DONT_USE_CELLS``
still bars ``ICG*``. The repairs therefore neither insert nor resize gates,
and every gate reaches the routed netlist. At a minimum of four bits,
synthesis puts 1,254 gates on 7,073 bits. It leaves the multiplexers on 192
bits in smaller sets and on 483 bits whose enable arrives late or is untimed.

Synthesis ties ``SE`` of the inferred gates low. ``flow/scan_swap.tcl`` now
moves every such pin onto ``scan_en`` after the floorplan and removes the tie
cells that the floorplan's tie repair had placed for them (``FLW-0916``, 1,254
gates in run ``cg4``). Without that step the gates would stop the clock in
shift.

.. list-table:: Synthesis
   :header-rows: 1

   * - Run
     - Minimum set
     - Cells
     - Inverters
     - Flops
     - Clock gates
     - Area (um2)
   * - base
     - off
     - 58,830
     - 11,940
     - 13,307
     - 179
     - 8,631.7
   * - cg2
     - 2
     - 48,309
     - 7,588
     - 13,307
     - 1,481
     - 7,875.5
   * - cg4
     - 4
     - 48,835
     - 7,991
     - 13,307
     - 1,433
     - 7,882.4
   * - cg8
     - 8
     - 48,961
     - 8,073
     - 13,307
     - 995
     - 7,852.5
   * - cg16
     - 16
     - 52,627
     - 10,309
     - 13,307
     - 487
     - 8,048.3
   * - cg32
     - 32
     - 55,701
     - 11,857
     - 13,307
     - 289
     - 8,260.6

.. list-table:: After the clock tree
   :header-rows: 1

   * - Run
     - Cells
     - Inverters
     - Area (um2)
     - Clock buffers
     - Hold buffers
     - Setup (ps)
     - Hold, SS / FF (ps)
   * - base
     - 83,639
     - 21,511
     - 11,713.4
     - 1,010
     - 5,150
     - +54.6
     - +24.2 / +10.0
   * - cg2
     - 77,955
     - 15,337
     - 11,515.5
     - 2,106
     - 9,802
     - +56.7
     - +25.8 / +10.0
   * - cg4
     - 75,732
     - 15,492
     - 11,123.2
     - 1,910
     - 7,892
     - +66.8
     - +15.9 / +10.0
   * - cg8
     - 76,318
     - 15,425
     - 11,274.1
     - 1,948
     - 8,093
     - +53.4
     - +23.0 / +10.0
   * - cg16
     - 78,619
     - 18,384
     - 11,334.5
     - 1,267
     - 7,445
     - +23.2
     - +23.1 / +10.0

A minimum of four bits gave the fewest cells and the least area after the
clock tree, and is kept. Smaller sets save a little more at synthesis but
need more hold buffers and clock buffers, and larger sets leave more
multiplexers. The gated netlist costs the clock tree about 900 more buffers,
because the tree builder puts a buffer behind 1,067 of the 1,433 gates, even
where a gate drives four flops. It also costs about 2,700 more hold buffers,
nearly all on the ``SI`` pins of the scan chains. The chains are stitched by
location, and neighbours in a chain often sit behind different gates, whose
clocks arrive up to one gate delay apart.

``make eq`` proved the netlist of run ``cg4`` equal to the RTL in 25 s, once
the equivalence job allowed a library clock gate to stand for the enable of its
registers. The runner of ``make eq-placed`` proved the placed netlist of the
same run too (2 threads).

Run ``cg4`` was then taken to the routed layout (``make final NUM_CORES=4``)
and compared with run ``base`` built the same way.

.. list-table:: Routed layout
   :header-rows: 1

   * - Figure
     - base
     - cg4
   * - standard cells
     - 84,989
     - 77,336
   * - cell area (um2)
     - 11,844.9
     - 11,319.1
   * - inverters / buffers
     - 21,511 / 17,224
     - 15,492 / 21,421
   * - clock buffers / hold buffers
     - 1,010 / 6,381
     - 1,910 / 9,399
   * - setup, func SS (flow's ECO report)
     - +49.6 ps
     - +95.2 ps
   * - hold, func SS / FF (flow's ECO report)
     - +27.0 / +8.4 ps
     - +18.6 / +3.8 ps
   * - standard-cell leakage at SS (flow's final report)
     - 1.128 mW
     - 1.203 mW

On the layout of run ``cg4``, ``make scan-flush`` passed (8 chains, 4,354
shift cycles, 21,525 bits compared), and ``signoff run signoff/rac_slice.toml
--only equiv,rtl -j 2`` passed both checks (equiv 6 of 6 items, rtl 7 of 7).
As in release 1.1, 7 of the 41,074 compare points of the rtl check rest on
20,000 random cycles (``u_pending.freed_late``). ``--only power -j 2`` gave::

   PASS  power        5 of 5 items passed, 820 s
   figures: power_mw=76.683

of which 67.73 mW are the macros. The standard cells take 8.95 mW (clock
network 3.20, sequential 3.37, combinational 2.38), about 4% below release
1.1's 9.3 mW. The flops behind the new gates no longer see every clock edge,
but the 1,254 gates and the 900 buffers behind them take back most of that
in the clock network. Leakage rose as well, by 0.16 mW in the clock network
alone, because the added clock buffers are SLVT and every gate leaks, which
takes the layout further from the 1.10 mW target at SS.

Register outputs
----------------

The kit's scan-compatible flops have only ``QN``, so a register whose value is
read in its own polarity needs an inverter. In run ``cg4``, 5,244 of the 7,991
inverters sit on a ``QN`` output. Of these, 2,500 drive the ``D`` pin of
another flop (a register copied into the next stage), and most of the rest the
data inputs of the ``AO32`` and ``AO22`` cells of read multiplexers. 3,217
flops drive both an inverter and logic of their own polarity.

Dropping the rule that registers keep the RTL's polarity gave a netlist
identical to run ``cg4``, because the register policy that keeps registers as
written already holds that polarity. A register stored inverted would need the
free register policy, under which registers may be joined or dropped and no
longer pair by name with the RTL for sign-off's rtl check, so that was not
tried. A price on signals read in both polarities, in the layout estimate of
synthesis (run ``cg4_wp05``), removed only 332 inverters and added 1,239 cells
and 240 um2. The highest synthesis effort but one (run ``cg4_efforthigh``)
removed 697 inverters and 1,000 cells at synthesis, but after the clock tree it
had 76,094 cells, 11,300.1 um2, 2,107 clock buffers and +46.7 ps of setup. It
did not beat the default effort. No setting of synthesis was found that
absorbs these inverters while registers keep their names and polarity, and
the script stays as it is.

High-fanout selects
-------------------

Through buffers and inverters, 310 nets of the ``cg4`` netlist reach more than
64 pins. The largest data nets are the set-index bits
``u_tag_pipe.stage_request[1][3]`` to ``[13]`` (167 to 198 pins each), the
victim tag bits ``u_tag_pipe.p4_victim_tag``, ``u_tag_pipe.p4_frame_valid``
(161) and decoded write selects of up to 199 pins. In ``4_cts.odb`` of that
run, the data buffers and inverters were traced back to their first driver
that is not a buffer. Of the 25,507, the ``scan_en`` tree holds 1,613, the
core reset bypass 113, and each of the registers above 19 to 28. The 100
roots with the most buffers have 3,708 of them, and the other 10,887 roots
share the rest. The high-fanout selects therefore account for a few hundred
buffers, not thousands.

Copies of every register above a fanout of 48 (run ``cg4_copy48``) gave no
copy at all. Synthesis refused 114 registers, the set-index bits among them,
because they stand before a clock, set or clear pin or where clocks meet, and
62 more (``u_tag_pipe.p4_request`` and others) because they have no reset and a
copy could power up differently. Copies would in any case add registers that
sign-off's rtl check cannot pair by name. A fanout limit of 24 given to
synthesis alone, not in the constraints (run ``cg4_mf24``), added 1,141 cells
at synthesis and ended with 76,316 cells, 11,199.8 um2, 1,977 clock buffers and
+33.1 ps after the clock tree, worse than run ``cg4`` on all three. Neither is
kept.

Clock gating by activity
------------------------

A VCD of the workload test (``+test=workload``, 4,423 measured cycles) was
dumped by the simulator from the RTL and read by synthesis as the activity of
the design's ports, with a weight on power equal to that on area. Synthesis
then chooses the gated sets, the sizes and the thresholds by that activity.
Run ``act_p1`` had 48,443 cells, 7,855.5 um2 and 649 clock gates at
synthesis, and almost no SLVT (0.1%, against 4.6% in run ``cg4``). After the
clock tree it had 76,278 cells, 11,234.3 um2 and +27.1 ps of setup, and the
routed layout 78,774 cells and 11,501.6 um2, with 11,977 hold buffers.
Sign-off's power check on that layout (``--only power -j 2``) gave 76.122 mW,
of which 67.73 mW are the macros. The standard cells take 8.39 mW (clock
network 2.72, sequential 3.37, combinational 2.29), 6% below run ``cg4`` and
about 10% below release 1.1. Nearly all of the gain is in the clock network,
which has 649 gates and 1,680 clock buffers against 1,433 and 1,910. The
routed layout has 1,438 more cells and 182 um2 more than run ``cg4``, and the
flow's report after routing shows +74.4 ps of setup and +8.5 ps of hold at
FF, and its final report 1.108 mW of standard-cell leakage at SS. The
runner of ``make eq`` proved its netlist as well (22 s).

The lever is left out for now. It pays in power but moves cells and area
further from their targets, and synthesis would then depend on a simulation
of the testbench. Most of its gain comes from fewer and larger gated sets in
the clock network. It is worth taking up again once the tree builder no longer
puts a buffer behind each gate.

Checks on the layout of run cg4
-------------------------------

Beside the scan flush, equivalence and power above, these were run on the
routed layout of run ``cg4``:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - slack, electrical
     - ``signoff run signoff/rac_slice.toml --only slack,electrical -j 2``
     - pass, setup +103.8 ps, hold +10.0 ps
   * - clocks, structure, crossings
     - ``signoff run signoff/rac_slice.toml --only clocks,structure,crossings -j 2``
     - clocks pass (22 of 22, in 35 minutes), structure passes (7 of 7),
       crossings fails (8 of 9, below)
   * - Vt mix
     - ``make vt-mix``
     - pass, SLVT 8.1% of logic cells
   * - clock layers
     - ``make clock-layers``
     - pass, 1,504 trunk nets on M5 to M7
   * - insertion delay
     - ``make insertion-delay``
     - pass, register mean 283.0 ps, worst 297.0 ps

The flow's own report after routing had shown +3.8 ps of hold at FF, against
+8.4 ps in run ``base``, where sign-off reads +10.0 ps. Global routing ended
with 4 tracks of overflow on 4 gcell edges, and detailed routing with no
violation.

The crossings check fails on two paths from ``pclk`` registers
(``u_apb_regs.slice_enable``, ``u_apb_regs.carve_base_written``) into
``u_apb_regs.cfg_enable`` on ``clk``. Those registers came with the enable of
release 1.1, folded into the RTL at ``b58a72b``, and no ``[[crossing]]`` entry
of the sign-off configuration names them. The check was not run on run
``base``, and the configuration was left as it is.

Not checked
-----------

- The whole sign-off, gatesim and the own checks other than those above were
  not run on any layout here. Sign-off's leakage at SS was not run.
- Runs ``base`` and ``act_p1`` were judged by the flow's own timing, and
  ``act_p1`` also by sign-off's power check. Neither had sign-off's slack run.
- Each layout was built once, with the flow's one seed. Placements of other
  variants moved the hold-buffer count by up to 2,000, and differences of a
  few hundred cells between runs lie within that spread.
- Release 1.2's targets are not met by synthesis alone. The routed layout of
  run ``cg4`` is 5,336 cells and 419 um2 above them, its standard-cell power
  is 1.05 mW above 85% of release 1.1's, and its leakage at SS is over the
  limit in the flow's report.
