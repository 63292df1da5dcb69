Cells added by the flow
=======================

Release 1.0 synthesizes to 59,313 standard cells and 12 SRAM macros, and its
routed netlist (``6_final.v``) holds 86,960 instances, which are 86,948
standard cells and the same 12 macros. The flow therefore adds 27,635 cells
(47%) after synthesis. The routed netlist has 21,412 inverters and 19,314
buffers, and by name 19,538 ``rebuffer`` and 7,729 ``hold`` cells. The fill,
decap, tap and endcap cells of the layout are not in the netlist.

The figures come from the build of run ``release-1.0``, copied unchanged to a
second build folder (final netlist sha256 ``40fea9ee2424c11a...``). No stage
was run again. Every database from ``1_synth.odb`` to ``6_final.odb`` was read,
and its instances were counted by master (inverter, buffer, logic, flop, clock
gate, tie, tap or endcap, fill or decap, macro) and by name. An instance that
first appears in a database is charged to the step of that stage's log that
inserts cells of its name and kind. The log lines are kept in
``tools/logs/cells.txt``. Leakage is the mean of each cell's Liberty leakage
states in the tightened SS libraries (100 C), without state probabilities. For
the routed cells it sums to 1.33 mW, against 1.15 mW in the final report at the
same corner.

Where the cells come from
-------------------------

Most of the growth comes from timing-driven global placement. That stage starts
from 72,196 instances, not from the floorplan's 59,467, because the tap step
adds 12,737 taps and endcaps and the scan stitch removes the 8 placeholder
buffers on ``scan_out``. It ends with 90,266, so placement itself adds 18,070
instances. It first removes all 1,055 buffers left by synthesis and by the
floorplan's repair (RSZ-0026), buffers the ports (RSZ-0027 and RSZ-0028, 463
cells), and then buffers and resizes twice while it spreads the cells
(GPL-0107, 804.7 and 594.3 um2, GPL-1013 +14.66%). These two passes insert
19,423 ``rebuffer`` cells (10,074 inverters and 9,349 buffers) and take out 611
inverters and 150 of the new port buffers. The log gives their area only, so a
comparison placement was made from the same database without timing-driven
mode, followed by one ``repair_design``. It inserted 9,014 buffers for 3,739
slew and 102 capacitance violations and left setup at -733.4 ps under ideal
clocks, where the flow's placement reported +27.4 ps at its last timing-driven
iteration (GPL-0106). About half of the placement's buffers therefore answer
the 100 ps transition limit and the rest setup. Neither Liberty nor the
constraints set a fanout limit, so no cell was added for fanout.

The same passes build most of the scan-enable trees. ``scan_en`` and
``test_mode`` reach the ``SE`` pins of every flop and clock gate (13,482) and
six logic pins, and 1,364 of the 1,635 buffers in their trees are ``rebuffer``
cells from global placement. ``flow/test_nets.tcl`` adds 231 at the resize step
and ``flow/test_nets_route.tcl`` 39 at global routing.

Hold repair adds 7,729 buffers. Of these, 7,520 lie between a flop's output and
the ``SI`` pin of the next flop in its chain, so they serve shift mode. They
hold up 5,845 ``SI`` pins (44% of the 13,303 flops), and 1,695 of them drive
another hold buffer, in strings of up to four. The remaining 209 sit in front
of ``D`` pins, SRAM inputs and logic. All but 10 were inserted under the func
constraints, because the func repair also times the ``SI`` hold checks
(RSZ-0046 names ``u_defer.next_slot[111][4]$_DFFE_PP_/SI`` first). The shift
pass that follows found two endpoints and added 10 buffers.

Setup repair behind the clock tree exchanged 4,267 buffers for 4,028 and
rebuilt 825 cones of logic (RSZ-9903), which put 1,112 ``remap`` cells in
place of 1,291 synthesized ones. The tree itself has 1,201 buffers (1,175 on
``clk``, 14 on ``dfi_clk``, 12 on ``pclk``). Routing, the ECO stage and the
final stage add no cell.

The 30,687 cells in the routed netlist that synthesis did not make take
2,545 um2 of the 11,934 um2 of standard cells (21%) and 755 uW of the
state-averaged SS leakage. The synthesized cells grew from 8,667 to 9,389 um2
through the scan swap and sizing. The largest single cost is global
placement's buffering (1,090 um2 and 299 uW on data nets). The hold buffers
are RVT ``BUFx2`` and ``BUFx4`` and take 635 um2 but only 18 uW, while the
SLVT clock tree takes 180 um2 and 289 uW.

Instances by stage
------------------

Standard cells exclude macros, taps, endcaps, fill and decap. Each database
not listed equals the one above it (``2_2``, ``2_4``, ``3_2``, ``3_5``,
``5_2``). There are 13,303 flops and 179 clock gates throughout.

.. list-table::
   :header-rows: 1

   * - Database
     - Instances
     - Standard cells
     - Inverters
     - Buffers
     - Logic
     - Ties
     - Cell area (um2)
     - Leakage, SS (uW)
   * - ``1_synth``
     - 59,325
     - 59,313
     - 12,247
     - 971
     - 32,612
     - 1
     - 8,667.2
     - 675.9
   * - ``2_1_floorplan``
     - 59,467
     - 59,455
     - 12,187
     - 1,063
     - 32,612
     - 111
     - 9,688.7
     - 542.2
   * - ``2_3_floorplan_tapcell``
     - 72,204
     - 59,455
     - 12,187
     - 1,063
     - 32,612
     - 111
     - 9,688.7
     - 542.2
   * - ``3_1_place_gp_skip_io``
     - 72,196
     - 59,447
     - 12,187
     - 1,055
     - 32,612
     - 111
     - 9,688.1
     - 542.1
   * - ``3_3_place_gp``
     - 90,266
     - 77,517
     - 21,650
     - 9,662
     - 32,612
     - 111
     - 11,003.2
     - 1,102.7
   * - ``3_4_place_resized``
     - 91,159
     - 78,410
     - 21,650
     - 10,555
     - 32,612
     - 111
     - 11,078.5
     - 1,116.2
   * - ``4_1_cts``
     - 97,839
     - 85,090
     - 21,412
     - 17,456
     - 32,629
     - 111
     - 11,752.6
     - 1,325.7
   * - ``5_1_grt``
     - 99,697
     - 86,948
     - 21,412
     - 19,314
     - 32,629
     - 111
     - 11,933.6
     - 1,332.6
   * - ``5_3_fillcell`` to ``6_final``
     - 253,633
     - 86,948
     - 21,412
     - 19,314
     - 32,629
     - 111
     - 11,933.6
     - 1,332.6

Cells by cause
--------------

Inserted is the count that the stage's log or a diff of the databases gives.
Routed counts what remains in ``6_final``. Hold buffers are split by what the
buffers behind them end at.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cause
     - Inserted
     - Routed
     - Area (um2)
     - Leakage, SS (uW)
   * - synthesis
     - netlist
     - 59,313
     - 56,262
     - 9,389.0
     - 577.3
   * - floorplan
     - tie cells
     - 111
     - 111
     - 4.9
     - 0.0
   * - floorplan
     - setup repair on wire-load estimates
     - 494
     - 97
     - 6.4
     - 2.3
   * - floorplan
     - hold, func constraints
     - 19
     - 0
     -
     -
   * - global placement
     - port buffers
     - 463
     - 254
     - 23.2
     - 2.4
   * - global placement
     - timing-driven buffering, data nets
     - 19,423
     - 14,457
     - 1,090.1
     - 298.9
   * - global placement
     - timing-driven buffering, ``scan_en`` and ``test_mode``
     - (above)
     - 1,364
     - 156.2
     - 13.6
   * - resize
     - slew and capacitance
     - 589
     - 390
     - 40.0
     - 18.9
   * - resize
     - buffers behind tie cells and SRAM pins (RSZ-9986)
     - 73
     - 73
     - 14.9
     - 5.5
   * - resize
     - ``scan_en`` and ``test_mode`` trees
     - 231
     - 231
     - 19.6
     - 0.6
   * - clock tree
     - clock buffers
     - 1,201
     - 1,201
     - 179.5
     - 289.0
   * - clock tree
     - setup repair, buffers and inverters
     - 4,028
     - 3,620
     - 260.2
     - 80.1
   * - clock tree
     - setup repair, rebuilt logic
     - 1,112
     - 1,112
     - 110.9
     - 25.6
   * - clock tree
     - hold, shift paths (``SI``)
     - 5,918
     - 5,837
     - 492.8
     - 14.3
   * - clock tree
     - hold, functional paths
     - (above)
     - 81
     - 6.7
     - 0.2
   * - global route
     - slew and capacitance
     - 5
     - 5
     - 0.4
     - 0.0
   * - global route
     - hold, shift paths (``SI``)
     - 1,811
     - 1,683
     - 125.0
     - 3.3
   * - global route
     - hold, functional paths
     - (above)
     - 128
     - 10.2
     - 0.3
   * - global route
     - ``scan_en`` and ``test_mode`` trees
     - 37
     - 39
     - 3.6
     - 0.2
   * - global route
     - port buffers
     - 5
     - 3
     - 0.3
     - 0.1
   * - detailed route, ECO, final
     - none
     - 0
     - 0
     -
     -
   * - all
     - standard cells
     -
     - 86,948
     - 11,933.6
     - 1,332.6
   * - tap step
     - taps and endcaps
     - 12,737
     - 12,737
     - 371.4
     -
   * - fill step
     - fill and decap
     - 153,936
     - 153,936
     - 27,380.6
     -

The synthesis row counts one buffer that ends up in the ``scan_en`` tree. Two
of the five ports buffered at global route are ``scan_en`` and ``test_mode``,
and they are counted with the trees.

Strings of buffers and inverters
--------------------------------

A string is a run of data buffers and inverters in which each drives exactly
one load, the next cell of the run. Clock buffers, hold buffers and the test
trees are left out. Of the 30,161 data buffers and inverters in the routed
netlist, 6,483 lie in strings of two or more, and 4,339 of those come from
global placement, 1,598 from the setup repair behind the tree.

.. list-table::
   :header-rows: 1

   * - Cells in the string
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Strings
     - 23,678
     - 2,163
     - 239
     - 156
     - 69
     - 21
     - 13
     - 15
     - 8
     - 4
     - 2
   * - of inverters only
     -
     - 1,534
     - 34
     - 21
     - 7
     - 2
     -
     -
     - 1
     - 2
     -

Strings of three or more are repeaters on long wires. Their median length from
driver to load is 83 um for three cells and over 200 um for five or more, and
the longest hop of a string is typically about 40 um. Pairs are shorter
(median 20 um, a third under 10 um), and 1,534 of them are two inverters in
place of one buffer.

The ``ll_rsp_ready`` paths are the second worst at SS in the flow's own timing
of the routed database with its SPEF (+53.4 ps, behind +50.6 ps on
``u_tag_pipe.stage_entry``). Behind the port buffer, four inverters from
global placement (``rebuffer2716``, ``rebuffer15361``, ``rebuffer2715``,
``rebuffer15362``) carry the signal from the east edge at x = 236 um to the
response merge at x = 100 um. The outer pair was inserted first (lower
numbers) and the inner pair between them later. Together they take 61.5 ps::

   Fanout  Delay   Time   Description
        1    2.1  946.5 v ll_rsp_ready (in)
        1   33.8  980.3 v port_buffer41359/Y (BUFx4_ASAP7_75t_L)
        1   14.4  994.7 ^ rebuffer2716/Y (INVx4_ASAP7_75t_SL)
        1   14.3 1009.0 v rebuffer15361/Y (INVx6_ASAP7_75t_SL)
        1   19.2 1028.2 ^ rebuffer2715/Y (INVx6_ASAP7_75t_SL)
        3   13.6 1041.8 v rebuffer15362/Y (INVx6_ASAP7_75t_SL)
        3   21.4 1063.1 v _069420_/Y (AND2x4_ASAP7_75t_SL)
        5   31.4 1094.6 v remap31126/Y (XOR2x1_ASAP7_75t_SL)
        5   25.5 1120.0 v rebuffer29864/Y (BUFx6f_ASAP7_75t_SL)
        ...
       10   35.5 1262.3 v rebuffer30199/Y (BUFx3_ASAP7_75t_SL)
             0.1 1343.0 ^ u_merge.g_response[1].slot[6][40]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                  53.4   slack (MET)

The string is a repeated wire, not a delay line, so removing it would not
shorten the path unless the merge logic moves towards the east edge.

Gray pointer bound at the floorplan
-----------------------------------

The scan swap rebuilds the pointer's registers, and the floorplan log shows
the 250 ps ``set_max_delay`` dropped (STA-3294, ``write_gray[3] ... is gone``)
and an exception left out of the written constraints (STA-3158). The 1.0 flow
does not lose the bound, however. Since ``5bfe67f``, ``flow/scan_swap.tcl``
reads ``constraints/func.sdc`` again as its last step, before the floorplan
writes ``2_1_floorplan.sdc``. That file, ``2_floorplan.sdc`` and every later
stage's constraints hold the exception on ``write_gray[0]`` to ``[3]``. Each
placement step reads ``2_floorplan.sdc``, the clock tree reads
``3_place.sdc``, and no later log repeats either warning. The STA-3158 line
concerns the copy whose registers had gone. The floorplan's own repair ran
before the swap, on ``1_synth.sdc``, which holds the bound. No stage therefore
timed without it. Timing ``3_place`` with its constraints shows the bound on
the pointer (``max_delay 250.0``, 91.4 ps of arrival with placement estimates).

Sign-off reads ``constraints/func.sdc`` itself and passed its exception
check. On the routed database of this build the pointer's worst bit arrives
86.8 ps after the clock pin at SS with aging, so it meets the 250 ps bound
with 135.3 ps of slack::

   Startpoint: u_dfi_bridge.u_command_fifo.write_gray[1]$_SDFFE_PP0P_
   Endpoint: u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage[1]$_DFF_P_
      0.0    0.0 ^ u_dfi_bridge.u_command_fifo.write_gray[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     69.1   69.1 v u_dfi_bridge.u_command_fifo.write_gray[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     17.4   86.4 ^ rebuffer5717/Y (INVx2_ASAP7_75t_SL)
      0.4   86.8 ^ u_dfi_bridge.u_command_fifo.u_write_pointer_sync.first_stage[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    250.0  250.0   max_delay
    -27.9  222.1   library setup time
                   135.3   slack (MET)

The 117 ps flight quoted elsewhere was measured on the layout of ``a0227f8``
(see :doc:`review`), not on this one. The flow stays as it is, since it builds
the released database, and nothing is left to fix here.

Not checked
-----------

- The split of global placement's buffers between transition limits and setup
  rests on the one comparison placement, not on a cause recorded for each
  cell.
- Leakage is the state average of the Liberty tables. Internal and switching
  power of the added cells were not split out.
- The sign-off excerpt gives no path, so it was not checked which path set its
  worst func slack of +56.5 ps. The slacks above come from the flow's own
  timing at SS with the final SPEF.
- The counts of 19,536 ``rebuffer`` cells and 21,410 inverters given for the
  routed netlist are two lower than the netlist holds (19,538 and 21,412).
- Whether the ``SI`` hold buffers could be fewer with another stitch order or a
  smaller hold margin was not tried, and no stage was run again with any
  setting changed.
