Review of the register enables of release 1.3
=============================================

Release 1.3 gives six modules clock gates on registers that release 1.2 loaded
on every clock (``git diff 83dc57e -- rtl/``). A gated register keeps its last
value where release 1.2 took a new one, so every reader of such a register was
worked through to see whether it can read the held value where it read a fresh
one. The runs below, on the merged RTL of ``dcb2323``, found no such read. No
RTL was changed.

Runs
----

The lockstep runs (``make bench-lockstep``, see :doc:`../doc/verification`)
compare every output of the slice with the slice of release 1.2 on the bench's
inputs. The comparisons of ``rac_defer`` and ``rac_async_fifo`` with their
release 1.2 copies (``make equiv-crossing``) pair their registers and outputs
by name and prove each pair over one clock step, with the gates written as
enables, as ``make equiv-pending`` does for the pending table. The SRAMs of
the deferred queue are replaced by a function of their pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make bench-lockstep``
     - 12 of 12 runs, 0 mismatches
   * - lockstep at seeds 3 to 6 of ``random``, ``reset_core``,
       ``reset_dram`` and ``collisions``
     - 16 of 16 runs, 0 mismatches
   * - ``make bench-lockstep-case``
     - told apart, 27 mismatches on ``ha_rsp_data``
   * - ``make equiv-crossing``
     - ``rac_defer`` 2,499 pairs proven, ``rac_async_fifo`` 554 pairs proven
       with ``scan_en`` low
   * - ``make equiv-crossing-cases``
     - ``defer_pop_dropped`` told apart (``list_nonempty`` and
       ``free_slots`` unproven)
   * - the twelve runs in Verilator 5.046, built from ``tb/files.f``
     - 12 of 12 pass, ``retired_per_kcycle`` 624, ``hit_command_cycles`` 7.26
   * - four-state sweeps of ``reset_core``, ``reset_dram`` and
       ``reset_apb``, seeds 1 to 8
     - 24 of 24 pass
   * - the twelve runs with ``rac_slice`` started from a random state
       (two seeds), each release
     - every run ends in BENCH PASS in both releases

Nine copies of the RTL, each with one term dropped from a gate enable, were run
through the twelve four-state runs. Every copy fails at least one run. The
narrowest are ``repair_vector`` in ``flag_load``, which only
``test=reset_dram`` catches, and ``queued_link_vector`` and the record
release, which only the second random run and ``test=collisions`` catch.

Findings
--------

The crossing's words differ from release 1.2 in two ways that no reader sees.
Before the first reset, an unknown push opens each word gate on an unknown
enable, and the four-state simulator writes partly known words where release
1.2 kept unknown ones. Every lockstep run counts such differences on
``dc_cmd_data`` while ``dc_cmd_valid`` is low, none in known bits::

   lockstep: 202636 samples, 0 mismatches, 5212 differences in words not offered (7186 ps to 3073136 ps), 0 of them in known bits alone

With ``scan_en`` high every word loads ``write_data``, because the word blocks
have no condition of their own. With ``scan_en`` free, the comparison leaves
all 384 storage bits unproven, and ``make equiv-crossing`` therefore holds it
low. A one-cycle ``scan_en`` pulse in mid-traffic changes two offered command
words in ``test=collisions``, but the same pulse fails the bench and the
pending table's assertions in both releases, and ``scan_en`` is tied low in
functional operation.

From a random start both releases fire the crossing's pointer-step assertions
and several bound assertions at 0.6 ns, before the resets act, in the same
places. This is not a change of release 1.3.

Not checked
-----------

- Setup of the new gate enables and the clock latency that the gates add on
  the P0 and P3 paths and on the crossing words, because the layout flow was
  not run.
- The four-state check of control outputs on a netlist, and the sign-off's
  gate-level runs, coverage and mutants on release 1.3.
- A state loaded by scan is covered only by the random starts above, each
  followed by the bench's resets.
