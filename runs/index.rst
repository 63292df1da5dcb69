Runs
====

Each row is one run of the flow or of the whole sign-off that decided
something. Slack is the worst at SS with OCV, aging and uncertainty, in ps, on
``clk`` unless noted; hold is the worst over the slow and fast corners.
Overflow is in global-route gcell edges. Area is the standard-cell area without
macros, in um2. From run ``aged-sdc`` on, aging covers clock cells as well as
data cells. Records of the runs that changed the design or the flow are beside
this page.

.. list-table::
   :header-rows: 1

   * - Run
     - Built from
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - sizing
     - ``e3868c1``
     - synthesis at 32 to 56 entries
     -
     -
     -
     -
     -
     - 7,715 at 48
     - :doc:`sizing`
   * - place-1
     - ``e3868c1``, first real netlist
     - global route
     - -56.3
     - -286.3
     - -4.7
     - 64
     -
     -
     - :doc:`place`
   * - place-2
     - ``8abf75b``
     - global route
     - -17.3 (place), +46.8 (global route)
     - -35.5 (place), 0
     - repaired, 2,425 buffers
     - 16
     -
     -
     - :doc:`place`
   * - full
     - ``b6cea5e``, flow of ``29750a3`` before its commit
     - sign-off, SIGNOFF FAIL
     - +76 (func), -4,121 (shift)
     - 0 (func)
     - +8.3
     - 0
     - 0
     - 11,013
     - :doc:`signoff_full`, :doc:`route_signoff`
   * - full2
     - ``1496b06``, flow of ``29750a3`` before its commit
     - sign-off, SIGNOFF FAIL
     - +46.8
     - 0
     - +6.7
     - 0
     - 0
     - 10,745
     - :doc:`signoff_full`, :doc:`route_signoff`
   * - place-3
     - ``5434154``
     - sign-off (see final)
     - -175.0 (place), +39.8 (tree)
     - -1,662 (place)
     - +10.0 after the tree
     - 2 to 3
     - 0
     -
     - :doc:`place`
   * - final
     - ``38a5dd2``
     - sign-off, SIGNOFF PASS (own clock-layer check fails)
     - +32.6
     - 0
     - +8.0
     - 2 to 3 edges, one track over; detailed routing clean
     - 0
     - 10,878
     - :doc:`closure`
   * - place-4
     - ``35b36bf``, RTL of the second review
     - placement
     - -33.2 (``clk``), -122.5 (``dfi_clk``)
     - -252.2, -2,411.9
     - -12.7 before the tree
     -
     -
     -
     - :doc:`review`
   * - place-5
     - ``895a0cc``
     - global route
     - -78.7 (place), +43.3 (tree)
     - -668.0 (place), 0
     - +10.0 after the tree
     - 1 edge, one track over
     -
     -
     - :doc:`review`
   * - layers
     - ``2ef447e`` with the clock trunk step
     - partial sign-off (slack, electrical, clocks), pass
     - +53.5
     - 0
     - +8.3
     - 0
     - 0
     -
     - :doc:`review`
   * - check3
     - ``875dd08``
     - partial sign-off, electrical fails (port buffers)
     - +64.9
     - 0
     - +8.0
     -
     - 0
     -
     - :doc:`review`
   * - review2
     - ``3a1ccb8``, clean checkout
     - sign-off, SIGNOFF PASS, every own check passes
     - +33.1
     - 0
     - +8.4
     - 0 after detailed routing
     - 0
     - 10,847
     - :doc:`review`
   * - aged-sdc
     - layout of ``review2``, constraints of ``2d8092b``
     - partial sign-off (slack, electrical), pass
     - +20.4
     - 0
     - +8.4
     -
     -
     - 10,847
     - :doc:`aging`
   * - final-rebuild
     - ``38a5dd2`` in a scratch checkout
     - final stage; own insertion-delay check fails (386.9 ps)
     - +32.6 (own STA)
     - 0
     - +26.6 at SS (own STA)
     - 1 edge, one track over; detailed routing clean
     - 0
     - 10,878
     - :doc:`aging`
   * - aging
     - ``39efb9e``
     - partial sign-off (slack, electrical), pass; the ECO stage changed nothing
     - +34.6
     - 0
     - +9.8
     - 1 edge, one track over; detailed routing clean
     - 0
     - 10,966
     - :doc:`aging`, :doc:`eco`
   * - eco-test
     - routed database of ``aging``, func hold counted as failing
     - ECO stage alone
     - +26.2 (flow timing)
     - 0
     - +10.9 at FF (flow timing)
     -
     - 0
     -
     - :doc:`eco`
   * - handoff1
     - ``425db4d``, flow inputs of ``review2``
     - hand-off views, view check passes; partial sign-off (slack, clocks,
       power, drop), pass
     - +33.1
     - 0
     - +8.4
     - 1 edge, one track over
     -
     -
     - :doc:`handoff`
   * - merged-lvt
     - ``da248be``
     - partial sign-off (slack, electrical), pass; own insertion-delay check fails (365.0 ps)
     - +27.2
     -
     - +9.9
     -
     -
     -
     - :doc:`tree`
   * - merged-slvt
     - ``71abd79``
     - partial sign-off (slack, electrical, clocks), pass; insertion delay 255.4 ps
     - +62.7
     - 0
     - +9.7
     - 1 edge, one track over
     - 0
     - 12,473
     - :doc:`tree`
   * - signoff-3
     - ``8238902``, clean checkout
     - whole sign-off, fail (gate-level and mutant runs stall in the bench); own checks pass
     - +56.5
     - 0
     - +8.3
     - 5 edges, one track each
     - 0
     - 11,934
     - :doc:`release`
   * - release-1.0
     - ``333a24f``, clean checkout
     - whole sign-off with the release bars, SIGNOFF PASS; own checks and view check pass
     - +56.5
     - 0
     - +8.3
     - 5 edges, one track each
     - 0
     - 11,934
     - :doc:`release`
   * - cells
     - build of ``release-1.0``, copied and read, nothing run again
     - every stage's database counted by master, name and cause
     - +50.6 (flow's own timing, final SPEF)
     - 0
     -
     -
     -
     - 11,934
     - :doc:`cells`
   * - views
     - hand-off views of ``2c36f21`` on the routed database of
       ``release-1.0``
     - hand-off views with shift models, view check passes; partial sign-off
       (clocks), pass
     -
     -
     -
     -
     -
     -
     - :doc:`views`
   * - views2
     - hand-off views of ``e727367`` on the routed database of
       ``release-1.0``
     - hand-off views with a TT shift model, view check and exception check
       pass
     -
     -
     -
     -
     -
     -
     - :doc:`views`
   * - eco_2
     - ``164f165``, functional ECO of the draft patch on the routed database
       of release 1.0
     - partial sign-off of the draft patch, fail (equiv undecided on two
       untouched registers, which the equivalence checker proves; power and
       drop wait for the bench patch)
     - +56.4
     - 0
     - +9.7
     -
     - 0
     - 12,064
     - :doc:`eco_functional`
   * - eco_3
     - layout of ``eco_2``
     - frozen, goals and decks; DRC and LVS pass, ``nets_rerouted`` over
       its bound (pending)
     -
     -
     -
     -
     - 0
     -
     - :doc:`eco_functional`
   * - sign-1.1-record
     - clean checkout of ``caaebf5`` with a copy of the build, reviewed patch
     - whole sign-off of the ECO's configuration with ``--record``, fail
       (gate-level runs on the power-up reset order, fixed in the bench;
       equivalence undecided on the free-entry sum, tool item); own checks
       pass
     - +51.5
     - 0
     - +9.5
     -
     - 0
     - 12,083
     - :doc:`eco_functional`
   * - release-1.1
     - clean checkout of ``5cbeb5c``, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 SIGNOFF PASS;
       release 1.1 SIGNOFF OPEN (equivalence, tool item); own checks, the
       ECO's proof and the view check after it
     - +51.5
     - 0
     - +9.5
     -
     - 0
     - 12,083
     - :doc:`release`
   * - eco_4
     - working tree on ``7d91f97``: free-entry sum rebuilt up to cut points,
       no depth rule
     - ECO layout; SS setup -297.0 ps after repair (layout step's timing),
       not judged further
     - -297.0
     -
     - +6.6
     -
     -
     -
     - :doc:`eco_functional`
   * - eco_5
     - as ``eco_4``, cut only where the release net is no deeper
     - ECO layout, 2,177 cone cells; +18.3 ps (layout step's timing)
     - +18.3
     -
     - +6.6
     -
     -
     -
     - :doc:`eco_functional`
   * - eco_6
     - as ``eco_4``, one logic level of slack (the rule of ``41ababa``)
     - ECO layout, 1,841 cone cells; ``--only equiv,slack,electrical``:
       equivalence 6 of 6 in 67 s, slack and electrical pass
     - +22.2
     -
     - +8.9
     -
     -
     -
     - :doc:`eco_functional`
   * - sign-1.1b-record
     - clean checkout of ``cbd79ea`` with a copy of release 1.0's build; the
       ECO built again from release 1.0's database
     - ``signoff run signoff/rac_slice_eco.toml --record``: SIGNOFF PASS, 29
       checks
     - +22.2
     - 0
     - +8.9
     -
     - 0
     - 12,094
     - :doc:`eco_functional`
   * - release-1.1b
     - clean checkout of ``9f101b9`` with a copy of the record run's build
     - ``make signoff SIGNOFF_FLAGS=--release`` for the ECO's configuration:
       SIGNOFF PASS, 30 checks; own checks, the ECO's proof and the view
       check pass; ``make handoff``
     - +22.2
     - 0
     - +8.9
     -
     - 0
     - 12,094
     - :doc:`release`
   * - power-area
     - copy of the build of ``release-1.1b``, read, nothing run again
     - census of the routed netlists of releases 1.0 and 1.1 and power split
       of release 1.1 on the sign-off workload (77.041 mW, as sign-off)
     -
     -
     -
     -
     -
     - 12,094
     - :doc:`power_area`
   * - scan-base
     - copy of ``6cd5825``
     - routed; the flow's timing and the own hold-cell count only
     - +49.6 (flow, extracted)
     - 0
     - +8.4
     - 2
     - 0
     - 12,216
     - :doc:`levers_scan`
   * - scan-final
     - ``3f07aac``: chains ordered down the tree, planned ``scan_en`` tree
     - routed; ``--only slack,clocks,electrical,crossings,equiv,routing``:
       five pass, crossings fails on two unlisted ``u_apb_regs`` crossings;
       626 hold cells, scan flush passes
     - +40.5
     - 0
     - +9.3
     - 4
     - 0
     - 11,661
     - :doc:`levers_scan`
   * - levers-base
     - ``6cd5825``, synthesis without inferred clock gates
     - routed (``make final NUM_CORES=2``); flow's timing after routing
     - +49.6
     - 0
     - +8.4
     -
     -
     - 11,845
     - :doc:`levers_synthesis`
   * - cg4
     - ``3639abf``, clock gates inferred on sets of four bits or more
     - routed; ``--only equiv,rtl``, ``--only slack,electrical``, clocks,
       structure and ``--only power`` pass (76.683 mW), crossings fails on
       two unlisted APB paths; own scan flush, Vt mix, clock layers and
       insertion delay pass
     - +103.8
     - 0
     - +10.0
     - 4
     - 0
     - 11,319
     - :doc:`levers_synthesis`
   * - act_p1
     - as ``cg4``, with the workload's activity and a weight on power in
       synthesis
     - routed; flow's timing after routing; ``--only power`` passes
       (76.122 mW)
     - +74.4
     - 0
     - +8.5
     -
     -
     - 11,502
     - :doc:`levers_synthesis`
   * - levers-1
     - ``e86c5b9``: LVT tree leaves, density 0.70, response-slot RTL, Vt
       recovery
     - routed; flow's timing after routing; ``--only power,goals``
       (76.616 mW, cells 8.881 mW)
     - +51.8 (before the Vt recovery)
     - 0
     - +8.6
     -
     -
     - 12,023
     - :doc:`levers_flow`
   * - levers-cg4
     - ``0eb5492`` with clock gating at four bits, chains ordered down the
       tree
     - routed; own checks pass; ``--only power,goals`` (76.601 mW, cells
       8.870 mW)
     - +47.0 (before the Vt recovery)
     - 0
     - +8.4
     -
     -
     - 10,570
     - :doc:`power_area`
   * - levers-act
     - ``c5c085c``, synthesis weighted for power on the workload
     - routed; own checks pass (insertion 344.1 ps); ``--only power,goals``
       (76.249 mW, cells 8.516 mW)
     - +96.9 (before the Vt recovery)
     - 0
     - +9.0
     -
     -
     - 10,478
     - :doc:`power_area`
   * - levers-act-slvt
     - ``b0c490d``, the SLVT clock tree with ``BUFx16f``
     - routed; census and insertion (308.7 ps) pass; ``--only power,goals``
       (76.317 mW, cells 8.585 mW); the build of release 1.2
     - +32.4 (before the Vt recovery)
     - 0
     - +7.1
     -
     -
     - 10,490
     - :doc:`power_area`
   * - release-1.2
     - ``d21c7ce``, clean checkout, build of ``levers-act-slvt``
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF OPEN, 27 passed,
       goals open on the power goal only; own checks, views and
       ``make handoff`` pass
     - +52.7
     - 0
     - +7.6
     - 0
     - 0
     - 10,490
     - :doc:`release`
   * - flow-timer
     - ``7aa6bc2``, ECO and final stages on a copy of the build of
       ``release-1.2``
     - ``--only slack,electrical`` pass; the flow read +36.5 after the Vt
       recovery, 3,866 cells swapped
     - +37.1
     - 0
     - +7.6
     -
     -
     - 10,490
     - :doc:`flow_timer`
   * - power-random
     - ``7735bd4``, copies of the sign-off folders of ``release-1.2`` and of
       release 1.3's ``power13``, read
     - ``make power-activity`` on the workload and on ``+test=random
       +seed=2``, from an unknown and a random start: standard cells
       7.937 mW (release 1.2) and 5.660 mW (release 1.3) on the random test
     -
     -
     -
     -
     -
     -
     - :doc:`power_random`
   * - release-1.3-record
     - ``b50e811``, clean clone, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``: flow from synthesis to GDS,
       28 checks pass, goals fail only to ask for the pending power row's
       removal (standard cells 6.533 mW); own checks and views pass
     - +38.6
     - 0
     - +11.1
     - 0
     - 0
     - 10,639
     - :doc:`release`
   * - release-1.3
     - ``9c5a5b3``, same clone and build
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``;
       SIGNOFF PASS, 30 passed; own checks, views and ``make handoff`` pass
     - +38.6
     - 0
     - +11.1
     - 0
     - 0
     - 10,639
     - :doc:`release`
   * - power-random-1.3
     - ``9c5a5b3``, a copy of the sign-off folder of ``release-1.3-record``
     - ``make power-activity`` on the workload and on ``+test=random
       +seed=2``, from an unknown and a random start: standard cells
       5.654 and 5.804 mW on the random test
     -
     -
     -
     -
     -
     -
     - :doc:`power_random`
   * - first-1.3.1
     - ``862ef0f``, flow of release 1.3
     - GDS; ``--only slack,electrical`` fails on two clock gate pins at
       60.4 ps; insertion own check 360.7 ps, over the cap
     - +37.3
     - 0
     - +10.9
     -
     -
     -
     - :doc:`tree_1_3_1`
   * - tree-1.3.1 trials
     - ``862ef0f``, the placement of ``first-1.3.1``, ten trials of the
       tree and the post-route clock repair
     - GDS each; worst sink 335.1 to 359.4 ps, the kept one 335.1 ps with
       0.986 mW of leakage at SS
     -
     -
     -
     -
     -
     -
     - :doc:`tree_1_3_1`
   * - release-1.3.1-record
     - ``7342acb``, clean clone, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``: flow from synthesis to GDS,
       SIGNOFF PASS with 28 checks passed; own checks and views pass
     - +36.1
     - 0
     - +10.5
     - 0
     - 0
     - 10,795
     - :doc:`release`
   * - release-1.3.1
     - ``1bc2068``, same clone and build
     - ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``;
       SIGNOFF PASS, 30 passed; own checks, views and ``make handoff`` pass
     - +36.1
     - 0
     - +10.5
     - 0
     - 0
     - 10,795
     - :doc:`release`
