Aging on the clock, and the clock figures
=========================================

Aged launch clock
-----------------

The constraints put the aging derate on late data delays only, so at SS a
launch clock branch carried 5% OCV and no aging. The P0 path from the
home-agent queue head to ``stage_entry`` shows the effect, because its launch
flop hangs below ``clkbuf_1_0_0_clk`` and its capture flop below
``clkbuf_1_1_0_clk``, with ``clkbuf_0_clk`` as the common point. With the
aging derate on clock cells as well (``2d8092b``), the launch clock pin of
``u_intake.g_queue[0].slot[0][6]`` moved from 291.0 to 303.3 ps on the same
layout, and the path lost 11.2 ps::

   before   291.0 ^ u_intake.g_queue[0].slot[0][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             97.9   slack (MET)
   after    303.3 ^ u_intake.g_queue[0].slot[0][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             86.7   slack (MET)

The same late derate delays the capture clock of a hold check, so hold at SS
lost 5.8 ps. FF hold is timed without aging and did not move. Run ``aged-sdc``
is a partial sign-off (``signoff run signoff/rac_slice.toml --only
slack,electrical``) of the routed layout of ``review2`` with the new
constraints, and the first column is the same command with the old ones. Run
``aging`` rebuilt every stage from synthesis with the new constraints and the
ECO stage (``39efb9e``, ``make final NUM_CORES=6``), and was judged by the same
command (``build/signoff/flow_slack``).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - review2, old constraints
     - aged-sdc
     - aging
   * - setup, func SS
     - +33.1
     - +20.4
     - +34.6
   * - hold, func SS
     - +28.9
     - +23.1
     - +28.8
   * - hold, func FF
     - +8.4
     - +8.4
     - +9.8
   * - setup, shift SS
     - +524.2
     - +524.2
     - +469.6
   * - P0 queue head to ``stage_entry``, worst path
     - +97.9
     - +86.7
     - +116.3
   * - mean ``clk`` arrival at SS
     - 272.3
     - 278.6
     - 281.7
   * - slew, capacitance, port buffers
     - pass
     - pass
     - pass

Setup on the aged constraints stays positive, so no closure work followed. The
worst setup path of run ``aging`` is the link-layer input ``ll_rsp_ready`` into
``u_merge.ahead[2][2]``, whose input delay counts from the mean clock arrival.
The P0 and mean-arrival figures come from an STA session of our own on
sign-off's SS parasitics, with sign-off's helper for the mean. The insertion-delay
check no longer adds clock aging by hand, since the constraints carry it.

Clock figures
-------------

The two clock figures count differently (see the specification, Timing
targets). Sign-off's mean arrival takes the mean of the early and late arrival
at each rising-edge register clock pin, with clock gates and macros left out.
The insertion-delay check takes the late arrival at every register clock pin
and at the SRAM and register-file clock pins, and holds the worst to 350 ps.
Both include the driving cell at the ``clk`` port.

The check had read 221 ps mean and 246 ps worst on the ``review2`` layout,
below sign-off's mean, although its late arrival can only be later than the
mean of early and late. The SPEF that it extracted was identical to sign-off's
on the trunk nets (``clknet_1_0_0_clk`` 7.95 fF, 979 ohm in both), but the
check timed the parasitics as annotated by the extractor, and there
``clkbuf_1_0_0_clk`` took 18.5 ps against 36.0 ps from the SPEF. The check now
writes its SPEF and reads it back, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Insertion-delay check (ps)
     - review2, before
     - review2, SPEF read back
     - final, SPEF read back
     - aging
   * - register mean
     - 221.4
     - 307.0
     - 366.6
     - 309.4
   * - worst sink
     - 246.2
     - 325.8
     - 386.9
     - 324.8
   * - verdict (cap 350)
     - pass
     - pass
     - FAIL
     - pass

The corrected check fails the layout of run ``final``, which had passed
sign-off and the old check. The layouts of ``review2`` and ``aging`` meet the cap with
about 25 ps to spare and miss the 300 ps target.

Mean arrival from final to review2
----------------------------------

Run ``final`` (``38a5dd2``) was rebuilt in a scratch checkout, and it read the
same figures as its record (setup +32.6 ps, SS hold +26.6 ps, mean arrival
327.0 ps). The tree settings of both runs are the same. The tree builder's
summaries are kept in ``tools/logs/clock_tree.txt``, and the clock buffers were
counted in each final DEF.

.. list-table::
   :header-rows: 1

   * - Tree of ``clk``
     - final
     - review2
   * - sinks
     - 11,694
     - 11,748
   * - clock buffers (builder)
     - 1,540
     - 1,128
   * - leaf buffers
     - 1,120
     - 892
   * - buffers driving one or two loads
     - 95
     - 20
   * - levels from root to register
     - 9 to 10
     - 8 to 11
   * - BUFx4 / BUFx8 / BUFx12f in the DEF
     - 721 / 472 / 363
     - 367 / 558 / 208
   * - clock wire (um)
     - 51,398
     - 42,256
   * - latency by the builder (ps)
     - 329.5 to 351.9
     - 272.3 to 295.6
   * - root cell, distance from the ``clk`` pin
     - BUFx8, 5.4 um
     - BUFx12f, 2.4 um

The root sits beside the pin in both runs and the depth is about the same, so
neither causes the drop. The cause is the topology. For the ``review2`` netlist
the tree builder reported that it built the upper tree in its mode for deep
trees, joining far-apart cells in twos to fours, and it did not do so for
``final``. The ``final`` tree reached its far sinks through chains of small
repeaters (95 buffers with one or two loads, 46% of all buffers BUFx4) and
carried 22% more clock wire. The ``review2`` tree uses larger cells with more
fanout, which took 57 ps off the builder's latency and 55 ps off sign-off's
mean. The choice is made inside the tree builder from the placed sinks, and no
setting of the flow fixes it, so a later netlist can fall back to the chained
tree and break the 350 ps cap as ``final`` does.

Not checked
-----------

Only slack and electrical were run at sign-off on run ``aging``, not the whole
sign-off. Of the own checks, insertion delay, Vt mix and clock layers were run
on its layout (all pass). The scan flush, the unknown-output check and the
utilization check were not run again.
