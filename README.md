# rac_slice

`rac_slice` is one slice of the remote access cache tag controller in the node
controller of a scale-up server chipset. The cache keeps remote 128 B lines in a
carve-out of local DRAM; each of eight address-interleaved slices holds tag, state
and tree pseudo-LRU for 2,048 sets of eight ways in SRAM, looks up one request
per cycle, and sends the DRAM controller the frame reads and writes that follow.
The block is one flat level on ASAP7 at 800 MHz, with 12 SRAM macros and about
48,000 standard cells after synthesis, for a ten-year long-life grade. Its interface is in
[doc/interface.rst](doc/interface.rst) and its plan in
[doc/specification.rst](doc/specification.rst).

<img src="doc/layout.png" width="240" alt="routed layout of release 1.3.1: logic region north, eight tag SRAMs in a band, DFI strip south; the 16 spare groups framed in yellow">

## Status

This is release 1.3.1 of the slice. Its pipeline stages load behind clock
gates wherever their values are read only under a condition known early in
the cycle, as the specification's Register loading gives, and each gated
module is proved equal at its outputs to its ungated release 1.2 version with
the fixes of release 1.3.1 applied ([doc/verification.rst](doc/verification.rst)).
Release 1.3.1 mends three faults of release 1.3 against
[doc/interface.rst](doc/interface.rst), in the age turn of a probe or replay
held by lookups of its own set, in the frame of a DIRTY victim's entry, and in
the line refusal after a RETRY, and the testbench has a case for each at the
end of three runs ([doc/verification.rst](doc/verification.rst), Release 1.3.1
cases). The
layout keeps release 1.2's outline and every pin's shape, edge and order,
which sign-off's `[frozen]` check holds against `flow/frozen/rac_slice_1.2.def`,
and holds 768 spare cells in 16 groups for metal-only fixes
([doc/integration.rst](doc/integration.rst)). The clock tree has SLVT
`BUFx8` and larger buffers in its upper levels and LVT `BUFx8` at the register
clusters ([runs/tree_1_3_1.rst](runs/tree_1_3_1.rst)).

**Release 1.3.1 is signed off: SIGNOFF PASS under `--release`.** From a clean
checkout with an empty build folder, run `release-1.3.1-record` (`make
signoff SIGNOFF_FLAGS=--record` on `7342acb`) built the slice from the RTL and
recorded its figures in `runs/signoff.csv` (commit `1bc2068`); run
`release-1.3.1` (`make signoff SIGNOFF_FLAGS=--release` on the release commit
`1bc2068`, same build) passed every check under the release bars, and `make
handoff` passed. The flow did not run again between the two, so both read the
same layout. Every own check passed on the layout (scan flush, four-state
check, insertion delay, clock layers, Vt mix, utilization, hold cells, census,
stage outputs), and the hand-off views passed their check. The figures below
come from those runs; excerpts are in
[runs/excerpts/signoff_release-1.3.1.txt](runs/excerpts/signoff_release-1.3.1.txt)
and the record in [runs/release.rst](runs/release.rst).

Releases 1.0 to 1.3 stay buildable from their commits, `333a24f`
(run `release-1.0`), `9e363f7` (run `release-1.1b` on `9f101b9`), `d21c7ce`
(run `release-1.2`) and `9c5a5b3` (run `release-1.3`);
[runs/release.rst](runs/release.rst) gives their sums and how to rebuild them.
The views for chip integration are those of release 1.3.1
([doc/integration.rst](doc/integration.rst)); the chip level keeps release
1.2's LEF outline and pins. The runs and their records are in
[runs/](runs/index.rst).

| Target | Limit | Release 1.3 (`release-1.3`) | Release 1.3.1 (`release-1.3.1`) |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 (+25 ps kept) | +38.6 ps | +36.1 ps |
| Setup, func, FF / shift, SS | >= 0 | +185.3 ps / +108.7 ps | +193.4 ps / +132.8 ps |
| Hold, SS (aged capture clock) / FF | >= 0 (+5 ps kept) | +33.0 ps / +11.1 ps | +32.2 ps / +10.5 ps |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (aim 300) | 335.3 ps (own check); 267.3 ps mean arrival | 335.1 ps (own check); 257.0 ps mean arrival |
| Clock skew / port-register skew | | 57.9 ps / 11.7 ps | 66.5 ps / 15.4 ps |
| Clock slew | <= 60 ps | 31.5 ps | 30.9 ps |
| Clock nets above the final buffer level on M5 to M7 | all | all 1,074 (own check) | all 1,025 (own check) |
| SLVT share of logic cells | <= 25% | 4.4%, 2,955 of 67,441 (own check) | 3.9%, 2,720 of 69,719 (own check) |
| Static IR drop | <= 2% per rail | 1.40% (VSS; VDD 1.31%) | 1.46% (VSS; VDD 1.33%) |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| Scan flush, 8 chains | pass | pass, 2,172 to 2,173 flops on chains 0 to 5, spares left out (own check) | pass, 2,180 to 2,181 flops on chains 0 to 5, spares left out (own check) |
| Retired requests per kcycle | >= 600 | 624 | 624 |
| Hit to DRAM command, every covered hit | <= 8 cycles | 7.26 | 7.26 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 |
| Gate-level runs | all pass | 24 of 24 | 24 of 24 |
| Equivalence (sign-off) | pass | pass (6 of 6 items) | pass (6 of 6 items) |
| Outline and pins kept from release 1.2 (`[frozen]`) | pass | pass (4 of 4 items) | pass (4 of 4 items) |
| Cells, synthesized / routed | about 48,000 synthesized | 48,377 / 67,658 standard cells (768 spare), with 12 SRAM macros | 49,001 / 69,936 standard cells (768 spare), with 12 SRAM macros |
| Outline | 70,000 to 74,500 um2, 52%, 1.3:1 | 72,479 um2 (236.304 x 306.72 um), 51.68%, 1.298 | the same outline, 51.75%, 1.298 |
| Power (workload, TT) | | 74.3 mW, of which the standard cells 6.533 mW | 74.2 mW, of which the standard cells 6.471 mW |

The age-turn bound of the interface, 11 cycles after a probe or replay first
lost the lookup stage, not counting the cycles in which the set hazard alone
holds it, was measured again on the RTL: a probe that only tag writes hold
off is answered at most 10 cycles later than an idle one
(`age_turn_probe_bound`), and a SHARE behind a stream of READ hits to its own
set is answered 47 cycles after its handshake, within the 57 that the rule
allows for eight lost cycles with their set hazards (`probe_behind_set_reads`).

The flow's own post-route timer extracts with OpenRCX as sign-off does
([runs/flow_timer.rst](runs/flow_timer.rst)): on release 1.3.1's layout it read
+35.7 ps after the Vt recovery, where sign-off read +36.1 ps.

Goals of release 1.3.1, unchanged from release 1.2 and derived in
[runs/power_area.rst](runs/power_area.rst):

| Goal | Release 1.3 | Goal | Release 1.3.1 |
|---|---|---|---|
| Standard-cell power, workload at TT (`power_mw` less `macro_power_mw`) | 6.533 mW | at most 7.911 mW | 6.471 mW |
| `cell_area_um2` | 10,639.2 | at most 10,900 | 10,794.9 |
| Standard cells in the routed netlist, spares included (`make census`) | 67,658 | at most 72,000 | 69,936 |
| Hold buffers (`make census`, `make hold-buffers`) | 1,261 | at most 1,500 | 1,243 |
| Standard-cell leakage at SS, 100 C (`make census`) | 1.012 mW | at most 1.10 mW | 0.986 mW |

Every goal is met, so `tb/pending` lists nothing. Each register group's enable
and its effect are in [runs/power_area.rst](runs/power_area.rst) (release 1.3).

What stays open: the core clock insertion misses its 300 ps aim (335.1 ps at
the latest sink, a flop of a pending entry behind its clock gate, under the
350 ps cap). Of the six mutant survivors, two are proved harmless and four
rest on written arguments (survivors 21, 102, 103 and 109 in
[doc/verification.rst](doc/verification.rst)); the `phase` reset mutant of
release 1.2 is proved on an 8-entry table only, by ABC's `dprove` where PDR is
undecided. The proofs of the changed modules start from a state of zeros, and
the proof of `rac_dfi_bridge` (`make equiv-dfi`, about 30 minutes) is not part
of `make ci`. The P1 stage data of `u_tag_pipe`, `u_pending.refuse_waiters`,
`u_pending.retry_queued` and `u_dfi_bridge.command_data` keep loading, for
the reasons in the specification, and the latency of the gates on the crossing
words was not timed apart from sign-off's slack (R45). A home agent or link
layer that holds its response ready while it waits for the other port must
meet the conditions of [doc/interface.rst](doc/interface.rst); `presetn` must
not be asserted while a configuration write or reload is in flight (R33, not
tested). The SRAM timing views are typical only, so paths through the macros,
power and IR drop are estimates. The chain table of
[doc/integration.rst](doc/integration.rst) gives release 1.3.1's chains.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys with SymbiYosys (for the mutant proofs in
`tb/formal`), OpenROAD and KLayout's Python module; `make model` also needs
rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the mutant proofs, the forced and link-pair bench runs, the proofs of the modules changed in release 1.3 against release 1.2 with the fixes of release 1.3.1 (but `rac_dfi_bridge`), the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the post-route repair stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | the slice from a clean checkout to GDS, the whole sign-off, the own checks on the layout, and the hand-off views with their check |
| `make handoff` | the views of the routed layout for chip integration (GDS, DEF, LEF, Liberty in both modes, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-force` | the bench runs that force a register file read or a counter inside the design |
| `make bench-link-pairs` | the census of the link-queue cycle that the seed-1 random run's link bursts must reach |
| `make bench-lockstep` | every bench run in the four-state simulator with release 1.2's RTL and the `rac_pending` fixes of release 1.3.1 (`tests/cases/release-1.2/`) in lockstep beside the slice, their outputs compared in every cycle (the data words while either offers them) |
| `make equiv-tagpipe`, `make equiv-pending`, `make equiv-crossing` | the proofs that each module changed in release 1.3 equals its release 1.2 version at its outputs, `rac_pending`'s with the fixes of release 1.3.1 (part of `make ci`) |
| `make equiv-dfi` | the same proof for `rac_dfi_bridge` with both crossings (about 27 minutes, not part of `make ci`) |
| `make mutant-proofs` | the proofs that sign-off's surviving mutants that can be proved harmless are |
| `make stage-outputs` | every file that a flow stage recorded in its stamp is present and unchanged |
| `make census` | cells, area, hold buffers and SS leakage of the routed netlist by class and cause (spares as their own class), held to the goals |
| `make power-split POWER_RUN=build/signoff/rac_slice` | sign-off's workload power split by clock network, registers, logic and inserted-buffer cause, with the flops' power by register group in `groups.tsv` |
| `make power-activity POWER_RUN=DIR POWER_TEST='+test=random +seed=2'` | the same split on the activity of one bench test, simulated on the routed netlist of the sign-off run in `DIR` (`POWER_START=random` for a random start state) |
| `make hold-report` | hold cells by what their strings end at, with slack by mode and corner |
| `make doc/layout.png` | the README's layout picture with the spare groups framed |

`build/` holds every output; it may be a link to a cache folder.
