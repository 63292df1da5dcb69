First whole sign-off runs
=========================

full
----

The first whole sign-off ran on the routed layout of the flow of ``29750a3``
(before its commit) and the RTL of ``b6cea5e``. It reached GDS and a complete
report in both modes at every corner in 45 minutes, with 9.5 GB in its largest
process, and gave SIGNOFF FAIL with 19 checks passed. DRC, LVS, routing,
placement, equivalence, the RTL comparison, power and goals passed.

::

   FAIL  crossings  fail reset/rst_n: rst_n reaches u_apb_regs.g_counter[0].u_counter_gate.u_icg.ENA,
                    which is no flip-flop ... and 1642 more
   FAIL  slack      fail output_setup/shift/SS: -4.1207 ns, presetn to apb_pready
   FAIL  electrical fail slew/func/SS: 3068 pins over; worst u_pending.g_entry[27].u_request_gate.u_icg/SE 0.3151 ns
   FAIL  ir         fail drop/VDD: 2.4359 %; fail drop/VSS: 4.5191 % at u_plru.u_bank0.u_macro
   FAIL  gatesim    fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... after: 0.626 ns
                    ERROR home-agent response with no request outstanding

Causes and fixes, each landed before the second run:

- crossings: synthesis mapped the core reset's test-mode bypass into an OA222
  with a consensus term, so test_mode low no longer cut the raw pin
  structurally. The bypass became one instantiated AO22 (``1496b06``).
- slack in shift: with test_mode high the bypass makes presetn to apb_pready
  combinational, against a 5 ns output budget. Shift mode now holds the reset
  pins inactive by case analysis, as the tester does (``82042ea``).
- gatesim: the bench judged outputs from time zero, before any reset had
  reached the flops of a random start. Its checks now open once each reset has
  been low for 8 edges (``cc5b288``).
- structure: the interface's unused request, probe, completion and write-data
  bits and the zero command bits were listed with their reasons.
- bench, coverage and mutants failed only because the bench was being edited
  during the run.

full2
-----

The second run used the RTL of ``1496b06`` and the flow of ``29750a3`` (the
flow changes were then in the working tree). It gave SIGNOFF FAIL with 25 checks
passed; bench, coverage, mutants (28 of 30 and 14 of 20) and gate simulation
(24 of 24) passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - full
     - full2
   * - setup, func SS (ps)
     - +76
     - +47
   * - setup, shift SS (ps)
     - -4,121
     - +539
   * - hold, worst (ps)
     - +8.3
     - +6.7
   * - clk mean insertion at SS (ps)
     - 300
     - 256
   * - clock skew (ps)
     - 28
     - 31
   * - IR drop VDD / VSS (%)
     - 2.44 / 4.52
     - under 2 / 4.39
   * - pins over the slew limit at SS
     - 3,068
     - 2,489
   * - synthesized cells
     - 53,061
     - 52,129
   * - power (mW)
     - 76.8
     - 76.2

Still failing: ``crossings`` (an entry for the reset pins in shift mode, which
the new case analysis left without a crossing, removed in ``88ed441``),
``electrical`` (scan_en and test_mode are constant under case analysis in both
modes, so no repair saw their slew), ``ir`` (the VSS feed points lay about
10 um along the thin M9 strap from the nearest VSS M8 strap, against 2 um for
VDD) and ``record`` (no ``runs/signoff.csv`` yet).
