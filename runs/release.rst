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

Run ``release-1.0`` was ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of ``e0b18bc``, which holds that record, with a new build folder, so
the flow ran again from synthesis. @RELEASE@

.. list-table::
   :header-rows: 1

   * - Figure
     - review2
     - signoff-3
     - release-1.0
   * - setup, func SS (ps)
     - +33.1
     - +56.5
     - @SETUP@
   * - hold, SS / FF (ps)
     - +28.9 / +8.4
     - +26.6 / +8.3
     - @HOLD@
   * - mean ``clk`` arrival at SS (ps)
     - 272
     - 241
     - @ARRIVAL@
   * - insertion delay, worst sink, own check (ps)
     - 246.2 (read low, see ``aging``)
     - 286.3
     - @INSERTION@
   * - static IR drop, worst rail
     - 1.42%
     - 1.50%
     - @IR@
   * - synthesized cells
     - 53,290
     - 59,313
     - @CELLS@
   * - die area (um2)
     - 72,347
     - 73,657
     - @DIE@
   * - ``retired_per_kcycle``
     - 632
     - 624
     - @RETIRED@
   * - ``hit_command_cycles``
     - 8.00 (no flight time)
     - 7.26 (flight and setup included)
     - @HIT@
   * - power, workload at TT (mW)
     - 76.45
     - 76.89
     - @POWER@

Not run in either: ``make model`` (run on ``c4239e1``, all pass, see
:doc:`../doc/models`) and the CI of the release commit, which ran separately.
