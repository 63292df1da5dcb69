Standard-cell power on a random bench run
=========================================

Sign-off judges standard-cell power (``power_mw`` less ``macro_power_mw``) on
the workload test at TT, and the goal is 7.911 mW or less. Release 1.2 chose
its clock gates and cell sizes from the workload's own activity, and release
1.3 adds enables on the pipeline registers. Both releases were therefore also
measured on a bench run whose activity chose nothing,
``+test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry``, one of the
bench runs in ``design.json``.

Method
------

``make power-activity`` simulates the routed netlist of a sign-off run
(``layout/final.v``) under ``rac_slice_bench`` at gate level, without cell
delays, and writes the switching of ``tb.dut`` alone as SAIF. OpenROAD reads it
onto ``layout/final.odb`` with the TT libraries of ``build/tech/lib``, the
run's ``parasitics/TT.spef``, ``power/ports.sdc`` and ``power/macro*.lib``, and
``checks/power_split.py`` splits the result as ``make power-split`` does. The
netlist runs in four states from X unless ``POWER_START=random`` starts the
slice in two states from random values.

The inputs were copies of sign-off's own folders, taken into
``build/runs/rel12`` (release 1.2, run ``release-1.2``) and
``build/runs/rel13`` (release 1.3, the power run ``power13`` on a trial
layout). Every run was made from commit ``7735bd4`` like this one:

.. code-block:: sh

   make power-activity POWER_RUN=build/runs/rel12 POWER_START=unknown \
       POWER_TEST='+test=random +seed=2 +dfi_phase_ps=600 +offer_across_retry' CHECKS_THREADS=3

Every one of the eight runs passed the bench and annotated every pin (259,222
pins in release 1.2, 259,422 in the trial layout of release 1.3). The bench's closing counters
were the same for both releases in each test. The random test ran for
22,505.626 ns and the workload for 12,443.126 ns.

Check on the workload
---------------------

On the workload the method comes within 2.0% to 2.8% of sign-off's figure for
both releases, below it from an unknown start and above it from a random one:

.. list-table:: Standard-cell power on ``+test=workload`` at TT (mW)
   :header-rows: 1

   * - Activity
     - Release 1.2
     - Release 1.3
     - Change
   * - sign-off's own run
     - 8.585
     - 6.488
     - -24.4%
   * - gate-level simulation, unknown start
     - 8.375 (-2.45%)
     - 6.304 (-2.83%)
     - -24.7%
   * - gate-level simulation, random start
     - 8.759 (+2.03%)
     - 6.663 (+2.70%)
     - -23.9%

Two causes were found, and their shares were not separated. The first is the
values that the simulation does not know. From X, a net counts no toggle while
it is unknown. The register outputs of release
1.2 were unknown for half of the run on average, and the SRAM read data for two
thirds of it, because the memory models drive X on every cycle that does not
read and on words never written. Toggles on register outputs came out 3.8%
below sign-off's and on SRAM read data 87% below. From a random start the same
nets toggle as drawn values, and register outputs toggle 14% more than under
sign-off. Most of that excess is in the 1,536 response slots of ``u_merge``,
whose entries beyond the queue's count shift with whatever they hold (1.9 times
sign-off's toggles). These ratios come from a comparison of the SAIF of
release 1.2 with sign-off's own activity file, made by hand and not kept in the
project.

The second is the traffic. The bench's closing counters on release 1.2 were
1,613 hits, 1,119 misses and 713 retries in these runs, against 1,646, 1,102
and 742 under sign-off, and the run ended 159 ns sooner. A run by hand from a
start at zero, as sign-off's own activity run starts, gave 8.884 mW (+3.48%),
so the start state alone does not account for the gap. Where the traffic first
parts was not traced. Clock network power matches sign-off's within 0.2%
(2.863 against 2.860 mW on release 1.2).

Random test
-----------

.. list-table:: Standard-cell power on the random test at TT (mW)
   :header-rows: 1

   * - Start
     - Release 1.2
     - Release 1.3
     - Change
   * - unknown
     - 7.937
     - 5.660
     - -28.7%
   * - random
     - 8.066
     - 5.787
     - -28.3%

On the random test release 1.3 saves 28.3% to 28.7%, more than the 24% to 25%
it saves on the workload, and it stays below the goal of 7.911 mW from either
start. Release 1.2 is above the goal on this test as well. The saving is
in the registers and their clock. These lines are from the two reports from an
unknown start (cells, then internal, switching, leakage and total power in
mW):

.. code-block:: text

   release 1.2
   clock network                    2274    1.2156    1.4710    0.0549    2.7416
   registers                       13307    3.0449    0.0546    0.0379    3.1374
     registers, free clock          2312    2.2831    0.0310    0.0059    2.3201
   release 1.3
   clock network                    2284    1.0972    1.0912    0.0590    2.2473
   registers                       13307    1.4041    0.0464    0.0384    1.4889
     registers, free clock           429    0.4185    0.0112    0.0011    0.4308

Combinational logic and placement buffering fell by 0.03 and 0.06 mW. The
reports are in ``build/checks/power_activity/RUN/START/TEST/report.txt``.

On the layout of the release
----------------------------

Run ``power-random-1.3`` measured the same four cases on the layout of
release 1.3 as released, from a copy of the sign-off folder of run
``release-1.3-record`` (the layout that run ``release-1.3`` signed off), with
``make power-activity`` at ``9c5a5b3``. Every run passed the bench and
annotated all 259,314 pins.

.. list-table:: Standard-cell power of release 1.3 as released, at TT (mW)
   :header-rows: 1

   * - Test and start
     - Release 1.2
     - Release 1.3
     - Change
   * - workload, sign-off's own run
     - 8.585
     - 6.533
     - -23.9%
   * - workload, unknown start
     - 8.375
     - 6.354 (-2.74% from sign-off's)
     - -24.1%
   * - workload, random start
     - 8.759
     - 6.720 (+2.86% from sign-off's)
     - -23.3%
   * - random test, unknown start
     - 7.937
     - 5.654
     - -28.8%
   * - random test, random start
     - 8.066
     - 5.804
     - -28.0%

The trial layout's figures above differ from these by 0.1% to 0.9%. The lines
of the report on the random test from an unknown start:

.. code-block:: text

   clock network                    2324    1.0628    1.0976    0.0567    2.2171
   registers                       13307    1.4036    0.0480    0.0384    1.4900
     registers, free clock           429    0.4187    0.0122    0.0011    0.4319

Not checked
-----------

The runs carry no cell delays, so glitch power is left out, as in sign-off.
Macro power rests on the abstract SRAM models and is an estimate. Only seed 2
of the random test was run. The figures of the first sections rest on sign-off
run ``power13``, which ran its frozen-item and power checks only on a trial
layout; those of the last section rest on the released layout.
