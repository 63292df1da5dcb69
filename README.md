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

<img src="doc/layout.png" width="240" alt="routed layout of release 1.3: logic region north, eight tag SRAMs in a band, DFI strip south; the 16 spare groups framed in yellow">

## Status

This is release 1.3 of the slice. Its RTL gives the pipeline stages that
loaded on every clock in release 1.2 (`u_tag_pipe`, `u_pending`,
`u_dfi_bridge`, `u_defer`) enables behind clock gates, to meet the power goal
that release 1.2 missed. What the ports show does not change: each changed
module is proved equal at its outputs to its release 1.2 version
([doc/verification.rst](doc/verification.rst)), and the locked bench passes.
The list of every register group that loaded on every clock, with its reader,
the condition under which its value is used and its enable or the reason it
keeps loading, is in [doc/specification.rst](doc/specification.rst)
(Register loading), and its review is R36 to R48 of
[doc/design_review.rst](doc/design_review.rst). The layout keeps release
1.2's outline and every pin's shape, edge and order, which sign-off's
`[frozen]` check holds against `flow/frozen/rac_slice_1.2.def`, and adds 768
spare cells in 16 groups over the logic region for metal-only fixes
([doc/integration.rst](doc/integration.rst)).

**Release 1.3 is signed off: SIGNOFF PASS under `--release`.** From a clean
checkout with an empty build folder, run `release-1.3-record` (`make signoff
SIGNOFF_FLAGS=--record` on `b50e811`) built the slice from the RTL and
recorded its figures in `runs/signoff.csv` (commit `88c1d7b`); run
`release-1.3` (`make signoff SIGNOFF_FLAGS=--release` on the release commit
`9c5a5b3`, same build) passed every check under the release bars, and `make
handoff` passed. The flow did not run again between the two, so both read the
same layout. Every own check passed on the layout (scan flush, four-state
check, insertion delay, clock layers, Vt mix, utilization, hold cells, census,
stage outputs), and the hand-off views passed their check. The figures below
come from those runs; excerpts are in
[runs/excerpts/signoff_release-1.3.txt](runs/excerpts/signoff_release-1.3.txt)
and the record in [runs/release.rst](runs/release.rst).

Releases 1.0, 1.1 and 1.2 stay buildable from their commits, `333a24f`
(run `release-1.0`), `9e363f7` (run `release-1.1b` on `9f101b9`) and
`d21c7ce` (run `release-1.2`); [runs/release.rst](runs/release.rst) gives
their sums and how to rebuild them. The views for chip integration are those
of release 1.3 ([doc/integration.rst](doc/integration.rst)); the chip level
keeps release 1.2's LEF outline and pins. The runs and their records are in
[runs/](runs/index.rst).

| Target | Limit | Release 1.2 (`release-1.2`) | Release 1.3 (`release-1.3`) |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 (+25 ps kept) | +52.7 ps | +38.6 ps |
| Setup, func, FF / shift, SS | >= 0 | +188.7 ps / +123.7 ps | +185.3 ps / +108.7 ps |
| Hold, SS (aged capture clock) / FF | >= 0 (+5 ps kept) | +26.6 ps / +7.6 ps | +33.0 ps / +11.1 ps |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (aim 300) | 308.7 ps (own check); 263.1 ps mean arrival | 335.3 ps (own check); 267.3 ps mean arrival |
| Clock skew / port-register skew | | 41.2 ps / 19.2 ps | 57.9 ps / 11.7 ps |
| Clock slew | <= 60 ps | 31.9 ps | 31.5 ps |
| Clock nets above the final buffer level on M5 to M7 | all | all 1,008 (own check) | all 1,074 (own check) |
| SLVT share of logic cells | <= 25% | 3.9%, 2,610 of 66,751 (own check) | 4.4%, 2,955 of 67,441 (own check) |
| Static IR drop | <= 2% per rail | 1.52% (worst rail) | 1.40% (VSS; VDD 1.31%) |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| Scan flush, 8 chains | pass | pass, 2,172 to 2,173 flops on chains 0 to 5 (own check) | pass, 2,172 to 2,173 flops on chains 0 to 5, spares left out (own check) |
| Retired requests per kcycle | >= 600 | 624 | 624 |
| Hit to DRAM command, every covered hit | <= 8 cycles | 7.26 | 7.26 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 27 of 30, 17 of 20 |
| Gate-level runs | all pass | 24 of 24 | 24 of 24 |
| Equivalence (sign-off) | pass | pass (6 of 6 items) | pass (6 of 6 items) |
| Outline and pins kept from release 1.2 (`[frozen]`) | pass | (new outline) | pass (4 of 4 items) |
| Cells, synthesized / routed | about 48,000 synthesized | 48,944 / 66,864 standard cells, with 12 SRAM macros | 48,377 / 67,658 standard cells (768 spare), with 12 SRAM macros |
| Outline | 70,000 to 74,500 um2, 52%, 1.3:1 | 72,479 um2 (236.304 x 306.72 um), 51.70%, 1.298 | the same outline, 51.68%, 1.298 |
| Power (workload, TT) | | 76.3 mW, of which the standard cells 8.585 mW | 74.3 mW, of which the standard cells 6.533 mW |

The flow's own post-route timer now extracts with OpenRCX as sign-off does
([runs/flow_timer.rst](runs/flow_timer.rst)): on release 1.3's layout it read
+36.3 ps after the Vt recovery, where sign-off read +38.6 ps (release 1.2:
+32.4 against +52.7 ps).

Goals of release 1.3, unchanged from release 1.2 and derived in
[runs/power_area.rst](runs/power_area.rst):

| Goal | Release 1.2 | Goal | Release 1.3 |
|---|---|---|---|
| Standard-cell power, workload at TT (`power_mw` less `macro_power_mw`) | 8.585 mW, missed | at most 7.911 mW | 6.533 mW |
| `cell_area_um2` | 10,489.7 | at most 10,900 | 10,639.2 |
| Standard cells in the routed netlist, spares included (`make census`) | 66,864 | at most 72,000 | 67,658 |
| Hold buffers (`make census`, `make hold-buffers`) | 1,023 | at most 1,500 | 1,261 |
| Standard-cell leakage at SS, 100 C (`make census`) | 0.983 mW | at most 1.10 mW | 1.012 mW |

Every goal is met, so `tb/pending` lists nothing. The saving is not a fit to
the workload: on the random test with seed 2, whose activity chose nothing,
the standard cells draw 5.654 mW from an unknown start and 5.804 mW from a
random one, against 7.937 and 8.066 mW for release 1.2
([runs/power_random.rst](runs/power_random.rst)). Each group's enable and its
effect are in [runs/power_area.rst](runs/power_area.rst).

What stays open: the core clock insertion misses its 300 ps aim by more than
release 1.2 did (335.3 ps at the latest sink, under the 350 ps cap), because
the new gates add a level to the gated branches. Of the six mutant survivors,
two are proved harmless and four rest on written arguments (survivors 21,
102, 103 and 109 in [doc/verification.rst](doc/verification.rst)); the
`phase` reset mutant of release 1.2 is proved on an 8-entry table only. The
proofs of the changed modules start from a state of zeros, and the proof of
`rac_dfi_bridge` (`make equiv-dfi`, about 30 minutes) is not part of `make ci`;
on the release RTL its PDR engine was undecided at 1,500 s, and the bridge
passed by ABC's `dprove` on the same model, which the target now runs in that
case ([runs/enables_dfi.rst](runs/enables_dfi.rst)).
The P1 stage data of `u_tag_pipe`, `u_pending.refuse_waiters` and
`u_dfi_bridge.command_data` keep loading, for the reasons in the
specification, and the latency of the gates on the crossing words was not
timed apart from sign-off's slack (R45). A home agent or link layer that
holds its response ready while it waits for the other port must meet the
conditions of [doc/interface.rst](doc/interface.rst); `presetn` must not be
asserted while a configuration write or reload is in flight (R33, not
tested). The SRAM timing views are typical only, so paths through the
macros, power and IR drop are estimates. The chain table of
[doc/integration.rst](doc/integration.rst) gives release 1.3's chains.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys with SymbiYosys (for the mutant proofs in
`tb/formal`), OpenROAD and KLayout's Python module; `make model` also needs
rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the mutant proofs, the forced and link-pair bench runs, the proofs of the modules changed in release 1.3 against release 1.2 (but `rac_dfi_bridge`), the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the post-route repair stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | the slice from a clean checkout to GDS, the whole sign-off, the own checks on the layout, and the hand-off views with their check |
| `make handoff` | the views of the routed layout for chip integration (GDS, DEF, LEF, Liberty in both modes, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-force` | the bench runs that force a register file read or a counter inside the design |
| `make bench-link-pairs` | the census of the link-queue cycle that the seed-1 random run's link bursts must reach |
| `make bench-lockstep` | every bench run in the four-state simulator with release 1.2's RTL (`tests/cases/release-1.2/`) in lockstep beside the slice, their outputs compared in every cycle (the data words while either offers them) |
| `make equiv-tagpipe`, `make equiv-pending`, `make equiv-crossing` | the proofs that each module changed in release 1.3 equals its release 1.2 version at its outputs (part of `make ci`) |
| `make equiv-dfi` | the same proof for `rac_dfi_bridge` with both crossings (about 27 minutes, not part of `make ci`) |
| `make mutant-proofs` | the proofs that sign-off's surviving mutants that can be proved harmless are |
| `make stage-outputs` | every file that a flow stage recorded in its stamp is present and unchanged |
| `make census` | cells, area, hold buffers and SS leakage of the routed netlist by class and cause (spares as their own class), held to the goals |
| `make power-split POWER_RUN=build/signoff/rac_slice` | sign-off's workload power split by clock network, registers, logic and inserted-buffer cause, with the flops' power by register group in `groups.tsv` |
| `make power-activity POWER_RUN=DIR POWER_TEST='+test=random +seed=2'` | the same split on the activity of one bench test, simulated on the routed netlist of the sign-off run in `DIR` (`POWER_START=random` for a random start state) |
| `make hold-report` | hold cells by what their strings end at, with slack by mode and corner |
| `make doc/layout.png` | the README's layout picture with the spare groups framed |

`build/` holds every output; it may be a link to a cache folder.
