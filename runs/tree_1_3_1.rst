Clock tree of release 1.3.1
===========================

The RTL of release 1.3.1 (``862ef0f``) adds 49 flops and about 620 cells to
release 1.3. Its first layout, built with the flow of release 1.3 (``make
final NUM_CORES=8``), passed slack at sign-off (``--only slack,electrical``:
setup +37.3 ps at SS, hold +10.9 ps at FF), but failed electrical on two clock
gate pins that the post-route repair had left over the 60 ps clock limit::

   fail slew/func/SS: 2 pins over; worst clockgate$_436/CLK 0.06044 ns (at most 0.06), clockgate$_435/CLK 0.06041 ns (at most 0.06)

The insertion-delay check failed as well, by 10.7 ps::

   register    13097    287.7    313.5    360.7  u_pending.g_entry[47].was_clean_field$_DFFE_PP_/CLK
   CHECK insertion-delay: FAIL over the cap: register mean 313.5 ps, worst register 360.7 ps, worst sink 360.7 ps; target 300 ps (missed), cap 350 ps

The repair had buffered six gated clock nets whose branches run about 70 um
on M6 from the gate's side of the logic region to flops of the same pending
entry on the other side. Each such buffer adds a stage that the rest of the
tree does not have, so its flops are the latest sinks, 25 to 45 ps behind the
register mean. The two failing pins were on a net that the repair had judged
under the limit before its reroute.

The repair now picks clock load pins from 58 ps and leaves driver pins out
(``flow/eco.tcl``). It then buffered 14 nets and left no pin over a limit
(sign-off ``--only slack,electrical,clocks``: all passed, setup +35.5 ps), but
the latest sink stayed at 359.4 ps. The tree itself was the cause: its
register mean had risen from 293.8 ps in release 1.3 to 313.5 ps, and the path
to an ungated flop ran through ten buffers, the root a ``BUFx4`` at 35 ps.

Every trial below was built from the same placement, from the clock tree on,
with the repair picking pins from 58 ps. Insertion is the own check's worst
sink and register mean at SS with OCV and aging, and leakage is ``make
census`` at SS (goal at most 1.10 mW).

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, worst / mean (ps)
     - Leakage (mW)
     - Post-route clock buffers, pins over after
   * - flow of release 1.3 (clock repair from 60 ps)
     - 360.7 / 313.5
     - 1.038
     - 6, 2 pins
   * - repair from 58 ps
     - 359.4 / 313.6
     -
     - 14, none
   * - repair upsizes a failing net's driver to ``BUFx16f`` first
     -
     -
     - 5, pins still over
   * - repair reroutes failing nets at twice the width and spacing
     -
     -
     - none, 45 pins over
   * - tree aimed at 50 ps slew (``-max_slew 50``)
     - 352.4 / 308.4
     -
     - 16, none
   * - non-default rule on every tree level (``-apply_ndr full``)
     -
     -
     - 16, pins still over
   * - no ``BUFx4`` in the buffer list
     - 341.0 / 293.4
     - 1.139
     - 5, none
   * - the same, aimed at 50 ps slew
     - 342.8 / 291.3
     -
     - 7, none (hold at FF +6.8 ps in the flow)
   * - cluster drivers forced to SLVT ``BUFx4``
     - over the cap
     - 1.056
     - 5, pins still over (74 ps at a register after the tree)
   * - the first six levels upsized to ``BUFx16f`` after the tree
     - 347.2 / 300.3
     - 1.054
     - 16, 1 pin
   * - no ``BUFx4``, cluster drivers LVT ``BUFx8`` (kept)
     - 335.1 / 283.6
     - 0.986
     - 3, none

Without ``BUFx4`` the builder used larger cells in the upper levels and the
whole tree came about 20 ps earlier, but the SLVT ``BUFx8`` that then drove the
register clusters leaked 0.15 mW more than LVT ones do. With LVT ``BUFx8`` as
cluster drivers (``-sink_clustering_buffer``) the standard cells leaked less
than release 1.3's 1.012 mW, the tree had 1,873 cells (1,066 LVT, 807 SLVT), and the
largest slew at a register after the tree was 48.5 ps. The flow's setup floor
before the Vt recovery fell from about 120 ps to 61.9 ps, and the recovery
left it at 35.7 ps against its 35 ps margin, as in the other trials. Its hold
at FF was +7.8 ps.

``flow/cts.mk`` now lists ``BUFx8``, ``BUFx12f`` and ``BUFx16f`` (SLVT) and
names LVT ``BUFx8`` as the cluster driver. The whole sign-off of this layout
is run ``release-1.3.1`` (:doc:`release`).

Not checked: the trials other than the kept one were not timed by sign-off,
and their hold and setup are the flow's own figures.
