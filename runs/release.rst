Sign-off of the reviewed RTL and release 1.0
============================================

Run ``signoff-3`` was the whole sign-off (``make signoff
SIGNOFF_FLAGS=--record``, ten jobs, ``NUM_CORES=8``) on a clean checkout of
``8238902``, the merged RTL of the hit-bound, response-port and crossing-reset
changes with the SLVT clock tree and the aged clock constraints. The flow took
under three minutes from synthesis to GDS, and the sign-off 28 minutes. Every
check passed but two::

   ERROR mutants      0 of 1 items passed, 884 s
           error run: with no mutant on, run test=reset_core of rac_slice_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1 errors, after: 200000.000 ns ERROR watchdog
   FAIL  gatesim      22 of 24 items passed, 1469 s
           fail synth/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors, after: 200000.000 ns ERROR watchdog

Both stopped in ``r5_core_reset_with_three_commands_waiting``. The random
traffic before that case had left a line held after its RETRY, and the bench's
home agent keeps a held line's requests until the earlier ones are answered,
which the case's blocked DRAM port withholds. The bench then waited for its own
queue to drain and ran into the watchdog. The RTL simulation in Verilator took
another traffic and passed. The case now waits at most 300 cycles for the
queue (``54788de``) and still requires a command waiting at the DRAM port
before the reset. The run wrote ``runs/signoff.csv``, and its own checks all
passed (``runs/excerpts/signoff_signoff-3.txt``).

A first release run on ``e0b18bc``, with that fix as a 300-cycle bound on the
wait for the whole queue, was stopped after sixteen checks had passed, because
a CI run of the same commit failed the mutant runs' reference simulation in
the same case: the bounded wait let the earlier commands complete before the
reset, and the case's check that a completion arrives during the reset failed.
The case now waits only for its own three READs (``10c13d5``), and
``signoff run signoff/rac_slice.toml --only lock,design,bench,mutants,gatesim``
then passed (gate-level 24 of 24, mutants 27 of 30 and 16 of 20 in control).

Run ``release-1.0`` was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of ``333a24f``, which holds the record of ``signoff-3``, with a new
build folder, so the flow ran again from synthesis. It gave SIGNOFF PASS with 29 checks
passed and the record check within its bounds, and every own check and the
check of the hand-off views passed after it (``runs/excerpts/signoff_release-1.0.txt``).
Its synthesized netlist, DEF and final netlist are byte for byte those of
``signoff-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - review2
     - signoff-3
     - release-1.0
   * - setup, func SS (ps)
     - +33.1
     - +56.5
     - +56.5
   * - hold, SS / FF (ps)
     - +28.9 / +8.4
     - +26.6 / +8.3
     - +26.6 / +8.3
   * - mean ``clk`` arrival at SS (ps)
     - 272
     - 241
     - 241
   * - insertion delay, worst sink, own check (ps)
     - 246.2 (read low, see ``aging``)
     - 286.3
     - 286.3
   * - static IR drop, worst rail
     - 1.42%
     - 1.50%
     - 1.50%
   * - synthesized cells
     - 53,290
     - 59,313
     - 59,313
   * - die area (um2)
     - 72,347
     - 73,657
     - 73,657
   * - ``retired_per_kcycle``
     - 632
     - 624
     - 624
   * - ``hit_command_cycles``
     - 8.00 (no flight time)
     - 7.26 (flight and setup included)
     - 7.26
   * - power, workload at TT (mW)
     - 76.45
     - 76.89
     - 76.89

Not run in either: ``make model`` (run on ``c4239e1``, all pass, see
:doc:`../doc/models`) and the CI of the release commit, which ran separately.

Database of release 1.0
-----------------------

The ECO of release 1.1 starts from this database, so its files are identified
by content. ``make final NUM_CORES=8`` in a checkout of ``5cf4269``,
whose flow inputs are those of ``333a24f``, with an empty build folder, gave
these files (build ``rebuild-1.0``, 2.5 minutes from synthesis to GDS):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``build/synth/rac_slice.v`` (synthesized netlist)
     - ``b339fb0828c106c0baad2a5eb235222b59cd4296224deeb8d65a8c45a305a026``
   * - ``build/flow/results/final.v`` (final netlist)
     - ``40fea9ee2424c11ab053b5f05637af61b8c25c0312c80c4cd56d8e4394445406``
   * - ``build/flow/results/final.def``
     - ``a05bb443e16f38f9051e18b6a8b2700e0c6c95fcc589f9887d7b23d0bc7cedd1``
   * - ``build/flow/results/final.gds``
     - ``6905b2bce56974ec045b35c3625620e020d4e16365df96c9c9600faa2a8616b3``

The build folder of run ``release-1.0`` was not kept, so these sums were not
compared with that run's files. The flow had given byte-identical netlists and
DEF in ``signoff-3`` and ``release-1.0``.

Release 1.1
-----------

Run ``release-1.1`` was ``make signoff SIGNOFF_FLAGS=--record`` (twelve jobs,
``NUM_CORES=8``) on a clean checkout of ``5cbeb5c`` with an empty build folder.
It built release 1.0 from synthesis, whose synthesized netlist, final netlist
and DEF matched the sums above, then the ECO of release 1.1 on that database,
whose DEF and netlist matched those of run ``sign-1.1-record`` byte for byte.
Sign-off of release 1.0 gave SIGNOFF PASS with 28 checks. Sign-off of the ECO's
configuration gave SIGNOFF OPEN: 28 checks passed, and the equivalence check
failed only on the item that ``signoff/pending`` lists, the free-entry sum
that the ECO keeps from release 1.0 (see :doc:`eco_functional`). The run wrote
the figures of both configurations to ``runs/signoff.csv``. ``--release`` was
not run, because its bars allow no open item. Excerpts are in
``runs/excerpts/signoff_release-1.1.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - release-1.1 (ECO layout)
   * - setup, func SS / FF, shift SS (ps)
     - +56.5 / +193.6 / +136.4
     - +51.5 / +193.6 / +136.4
   * - hold, SS / FF (ps)
     - +26.6 / +8.3
     - +26.0 / +9.5
   * - mean ``clk`` arrival at SS (ps)
     - 241
     - 243
   * - static IR drop, worst rail
     - 1.50%
     - 1.51%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - mutants, all / control
     - 27 of 30 / 16 of 20
     - 28 of 30 / 17 of 20
   * - ``retired_per_kcycle`` / ``hit_command_cycles``
     - 624 / 7.26
     - 624 / 7.26
   * - power, workload at TT (mW)
     - 76.89
     - 77.03
   * - equivalence
     - pass
     - open (tool item); ``make eco-eq`` inconclusive after one hour

Release 1.1, second release run
-------------------------------

The free-entry sum that run ``release-1.1`` left undecided is rebuilt in the
final layout of the ECO (:doc:`eco_functional`, Final layout). Its record run,
``sign-1.1b-record``, was ``signoff run signoff/rac_slice_eco.toml --record
-j 12`` on a clean checkout of ``cbd79ea`` with a copy of release 1.0's build,
in which the ECO was built again from release 1.0's database (start sums as
above): SIGNOFF PASS with 29 checks, the figures written to
``runs/signoff.csv`` and committed as ``9f101b9``. The sign-off command takes
``--record`` and ``--release`` only in runs of their own, since a release run
compares its figures with the record.

Run ``release-1.1b`` was ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_CONFIGS=signoff/rac_slice_eco.toml`` (twelve jobs, ``NUM_CORES=8``),
then ``make handoff``, on a clean checkout of ``9f101b9`` with a copy of the
record run's build folder. The registers step ran again, because a comment
of its script had changed, and gave the same list, so the ECO's layout was
not built again. Sign-off gave SIGNOFF PASS under the release bars with 30
checks, the record check comparing 17 figures with ``runs/signoff.csv``
(``runs/excerpts/signoff_release-1.1b.txt``). After it the own checks passed
on both layouts, ``make eco-eq`` proved the ECO's final netlist equal to the
patched RTL in 17 s, and the views of the ECO's layout passed their check.
``make signoff`` exited 0 after 54 minutes, and ``make handoff`` exited 0.
The figures of release 1.1 are those of the record run, in
:doc:`eco_functional` and the README. These are the sums of its files:

.. list-table::
   :header-rows: 1

   * - File of release 1.1
     - sha256
   * - ``build/eco/synth/rac_slice.v`` (patched synthesized netlist)
     - ``7b92edf2e97ddfb3ad5b0cb68c7cc55f7207e2a0baf13b9aef625227ff25313a``
   * - ``build/eco/results/final.v`` (final netlist)
     - ``78497219fd529ce3c118111fe3fc364b2b4fe0d8cca3d1a850a458cb42362906``
   * - ``build/eco/results/final.def``
     - ``a46cbc6a0d3ecb96920d2a240a9e20cde575186420698e24a36231bc27e9ddbd``
   * - ``build/eco/results/final.gds``
     - ``36b91eb90048d2a9b1905622efd1af0f125ba151767705dfeea4e578047d066d``

Rebuilding releases 1.0 and 1.1
-------------------------------

Release 1.2 folds the enable into ``rtl/`` and builds the slice from there,
so releases 1.0 and 1.1 are rebuilt from their own commits. Release 1.0 is
commit ``333a24f``. Release 1.1 is built by the last commit before the fold,
``9e363f7``, whose flow inputs are those of ``9f101b9`` (run
``release-1.1b``); its ECO scripts and patches are gone from later commits.

Build ``rebuild-1.1`` was ``make final eco-layout NUM_CORES=4 ECO_THREADS=4``
on a clean checkout of ``9e363f7`` with an empty build folder (23.5 minutes).
It built release 1.0 from synthesis and the ECO of release 1.1 on that
database. Every netlist and DEF equals the sums above byte for byte. The GDS
files do not, because the stream writer puts the time of writing into each
library and structure record. ``checks/gds_digest.py`` hashes the streams
without those dates, and gives the same digest for the rebuilt files and for
the files of runs ``release-1.1`` (release 1.0) and ``release-1.1b`` (release
1.1):

.. list-table::
   :header-rows: 1

   * - Release
     - Build
     - GDS digest without dates
   * - 1.0
     - ``git checkout 333a24f && make final``
     - ``c280183eaeb5f74ecad4ecc94bc4ca22380bb800f934debc824e460514a367a2``
   * - 1.1
     - ``git checkout 9e363f7 && make final eco-layout``
     - ``8500a8cea03e14eac22821e067143fb837d8f52280000230bfa8ba51c4373c77``

Sign-off was not run again on the rebuilt files; ``make signoff`` at either
commit does so.

Release 1.2
-----------

Release 1.2 is built from the RTL with the enable of release 1.1 folded in,
with the levers of :doc:`power_area`. Run ``release-1.2`` was ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 NUM_CORES=8``, then ``make handoff``,
on a clean checkout of ``d21c7ce`` with a copy of the build of run
``levers-act-slvt``, whose flow inputs are those of that commit, so no stage of
the flow ran again. Sign-off gave SIGNOFF OPEN: 27 checks passed, and the
goals check failed only on the standard-cell power that ``tb/pending`` lists
(8.585 mW against 7.911). A run under the release bars cannot pass with a
pending row, so the run recorded its figures in ``runs/signoff.csv`` instead,
and ``--release`` was not run. Excerpts are in
``runs/excerpts/signoff_release-1.2.txt``::

   PASS  slack        36 of 36 items passed, 243 s
   PASS  gatesim      24 of 24 items passed, 1429 s
   PASS  mutants      2 of 2 items passed, 1803 s
   OPEN  goals        5 of 6 items passed, 0 s
   figures: ... synth_cells=48944 die_area_um2=72479 cell_area_um2=10490 power_mw=76.317 setup_slack_ns=0.052723 hold_slack_ns=0.007597 cell_power_mw=8.585
   SIGNOFF OPEN rac_slice (not signed off): 27 passed; open: goals

After sign-off the own checks ran. The utilization check stopped because the
copied build lacked ``build/flow/results/place.def``, which the placement hook
writes and which a build from synthesis has, so ``make signoff`` exited 2.
The file was copied from the build in which the copied placement was made
(its ``3_place.odb`` is equal byte for byte) and ``make -k checks`` was run
again: the scan flush, the four-state check, the insertion delay (308.7 ps at the latest sink), the clock layers, the Vt mix (SLVT 3.9%), the utilization, the hold-cell count (1,023) and the census (66,864 cells, 0.983 mW at SS) all passed. The views passed their check (six models, insertion within
1 ps of the sinks and of sign-off's mean arrival, the TT shift model among
them) and the exception check, and ``make handoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - File of release 1.2
     - sha256
   * - ``build/synth/rac_slice.v`` (synthesized netlist)
     - ``0c3203c9582934d73937b51c191cc983c6d8c43a67f534b4f5872b8946f95072``
   * - ``build/flow/results/final.v`` (final netlist)
     - ``2062206e939dbcd2d8c208bbe6a3b62cecf2536f4006a640a172934ccec88c2d``
   * - ``build/flow/results/final.def``
     - ``a3e5e00d7b493f31e0585a04fcac0bfa6590a302d6dbe6bd23aa1d1a2fab100c``
   * - ``build/flow/results/final.gds``, digest without dates
     - ``8375817b72704ca94ed37970a725c80a6ad9f014b89d1d543283992781cc7dd3``

The build of the run was made in steps (the builds of :doc:`power_area`).
Build ``rebuild-1.2``, ``make final NUM_CORES=8`` on a clean checkout of
``d21c7ce`` with an empty build folder, gave the same four sums in 5 minutes
from synthesis to GDS. Synthesis there read the workload test's activity
that the simulator wrote again from the RTL with its fixed seed, and the dump
equals the run's byte for byte.

Release 1.3
-----------

Release 1.3 gives the free-running pipeline stages enables in the RTL
(:doc:`power_area`), adds spare cells and keeps release 1.2's outline and
pins. It was built and signed off in one clean clone of the repository with
an empty build folder:

#. Run ``release-1.3-record``: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6
   SIGNOFF_FLAGS=--record`` on ``b50e811``. The flow ran from synthesis to GDS
   in 22 minutes and sign-off in 91 minutes, beside a CI run on the same
   machine. 28 checks passed, ``[frozen]`` among them (4 of 4 items), and the
   goals check failed on one item only: standard-cell power met its goal
   (6.533 mW against 7.911), so sign-off asked for the pending row of
   ``tb/pending`` to be removed. The own checks, the stage outputs and the
   views passed after it, and ``make signoff`` exited 2 because of the goals
   check alone. The utilization check passed with a note that the floorplan
   check's census of chains had refused the 64 spare flops as scan registers
   on no chain; ``f11fe33`` leaves spare flops out of that census, as the
   scan flush does, and run ``release-1.3`` passed it clean.
#. Commit ``88c1d7b`` recorded the run's figures in ``runs/signoff.csv`` and
   emptied ``tb/pending``. The commits after it up to the release commit
   ``9c5a5b3`` change the floorplan check's census of chains (spare flops), the
   order of ``make ci``, the power split's group table and the README's
   picture, none of them an input of the flow.
#. Run ``release-1.3``: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
   SIGNOFF_FLAGS=--release`` on ``9c5a5b3`` in the same clone and build. The
   stamps of every stage matched their inputs, so no stage ran again and
   sign-off read the same layout. It gave SIGNOFF PASS: 30 checks passed,
   the goals (6 of 6 items) and the record (18 of 18 figures equal to
   ``runs/signoff.csv``) among them, in 73 minutes, with four not applicable
   (antenna, rebuilt, levels, faults). The own checks and the stage outputs
   passed after it.
#. ``make handoff`` on the same build, which exited 0. The views had passed
   their check and the exception check at the end of ``make signoff``: six
   Liberty models with insertion within 1 ps of the sinks and of sign-off's
   mean arrival, 608 LEF pins equal to the DEF's, and every data port and
   clock timing alike without the nine exceptions that the models leave
   out.

Excerpts of both runs are in ``runs/excerpts/signoff_release-1.3.txt``.

.. list-table::
   :header-rows: 1

   * - File of release 1.3
     - sha256
   * - ``build/synth/rac_slice.v`` (synthesized netlist)
     - ``67e4b638e9b599a910c1affd389305be8b053f92c08d0bc74729d8c13001a3e7``
   * - ``build/flow/results/final.v`` (final netlist)
     - ``88b418f405635de847078105127d6f84ec9e1cfea4eecb843362d13af51f305b``
   * - ``build/flow/results/final.def``
     - ``ef202b5e8bf5a774bfa799ea36ef0b84ac40dea12722221f1623128e5e86a119``
   * - ``build/flow/results/final.gds``, digest without dates
     - ``be0ed84498bacdb42b186eeda1a033caeba65f89ac77d1c1cdba353a31109128``
   * - ``flow/frozen/rac_slice_1.2.def`` (the ``[frozen]`` start, committed)
     - ``413395590c3eff47f472d7a52ba11b899e84612ff1c60cf819d026d2db89dedc``

The faults of release 1.2's run are mended in this one. The run started from
an empty build folder, and each stage's stamp now records the sha256 of every
file it writes that a later step reads (``place.def`` and ``spares.txt`` of the
placement among them); ``make stage-outputs``, part of ``make checks``, found
all eight stages' files present and unchanged. ``runs/signoff.csv`` no longer
holds the rows of the configuration ``rac_slice-eco`` of release 1.1's ECO,
which is gone from this branch; they stand in the file at ``9e363f7``. Release
1.2 is rebuilt from ``d21c7ce`` as the section above gives; the release 1.3
commits do not change that checkout.

Release 1.3.1
-------------

Release 1.3.1 mends three faults of release 1.3 in ``rac_intake`` and
``rac_pending`` (commits ``8461310`` and ``862ef0f``, whose messages give each
fault and its cause), builds the clock tree from larger upper-level buffers
with LVT cluster drivers (``7342acb``, :doc:`tree_1_3_1`), and lets the
phase-reset mutant proof fall back to ABC's ``dprove`` (``c92fe0a``). It was
built and signed off in one clean clone of the repository with an empty build
folder:

#. Run ``release-1.3.1-record``: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=10
   SIGNOFF_FLAGS=--record`` on ``7342acb``. A first call with both
   ``--record`` and ``--release`` built the slice from synthesis to GDS in 14
   minutes and then stopped at sign-off's start, which refuses to record in a
   release run; the call with ``--record`` alone used that build, and
   sign-off took 35 minutes. It gave SIGNOFF PASS: 28 checks passed, with
   lock (no copy of the locked files beside the clone), antenna, rebuilt,
   levels, faults and record not applicable. The own checks, the stage
   outputs and the views passed after it.
#. Commit ``1bc2068`` recorded the run's figures in ``runs/signoff.csv``.
#. Run ``release-1.3.1``: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
   SIGNOFF_FLAGS=--release`` on ``1bc2068`` in the same clone and build, with
   the locked files beside it. No stage ran again, so sign-off read the same
   layout. It gave SIGNOFF PASS: 30 checks passed, the goals (6 of 6 items)
   and the record (18 of 18 figures equal to ``runs/signoff.csv``) among
   them, in 27 minutes, with four not applicable (antenna, rebuilt, levels,
   faults). The own checks, the stage outputs and the views passed after it.
#. ``make handoff`` on the same build, which exited 0, and ``make
   doc/layout.png`` for the README's picture.

Excerpts of both runs are in ``runs/excerpts/signoff_release-1.3.1.txt``.
The figures that the interface and the README state were measured again on
this RTL: 624 requests retired per thousand cycles on the workload with 48
entries (``bench_retired_per_kcycle``), 7.26 cycles from a covered hit's
handshake to its command (``bench_hit_command_cycles``, bound 8), and at most
10 cycles between a probe held off by tag writes and an idle one
(``age_turn_probe_bound``, bound 11).

.. list-table::
   :header-rows: 1

   * - File of release 1.3.1
     - sha256
   * - ``build/synth/rac_slice.v`` (synthesized netlist)
     - ``f61dfffb1dfeeaa481e2d66950603051d734b8eaca7ed4929d6af841bf8295c7``
   * - ``build/flow/results/final.v`` (final netlist)
     - ``c39047cb15ea8ed30eb63a0883d85b5d4d7060c6de76e61ef56fd1de948a363a``
   * - ``build/flow/results/final.def``
     - ``895ac28bdc92a18374368c6a75b1b5c998958ea0eb2f1baa0c3c3144998fc6ea``
   * - ``build/flow/results/final.gds``, digest without dates
     - ``fb4e7aee17c5c847fff756860d7ccdadd6f9ecc399b2dd5f9820d308f7b5ed47``

The kept trial of :doc:`tree_1_3_1`, built in another checkout from
``862ef0f`` with the same flow settings, gave the same synthesized netlist,
DEF and final netlist byte for byte. A CI run of ``c92fe0a`` from a clean
clone with an empty ``HOME`` passed in 12 minutes. Release 1.3 is rebuilt
from ``9c5a5b3``.
