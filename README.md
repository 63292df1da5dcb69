# rac_slice

`rac_slice` is one slice of the remote access cache tag controller in the node
controller of a scale-up server chipset. The cache keeps remote 128 B lines in a
carve-out of local DRAM; each of eight address-interleaved slices holds tag, state
and tree pseudo-LRU for 2,048 sets of eight ways in SRAM, looks up one request
per cycle, and sends the DRAM controller the frame reads and writes that follow.
The block is one flat level on ASAP7 at 800 MHz, with 12 SRAM macros and about
49,000 standard cells after synthesis, for a ten-year long-life grade. Its interface is in
[doc/interface.rst](doc/interface.rst) and its plan in
[doc/specification.rst](doc/specification.rst).

<img src="doc/layout.png" width="240" alt="routed layout of release 1.2: logic region north, eight tag SRAMs in a band, DFI strip south">

## Status

This is release 1.2 of the slice. Its RTL is that of release 1.1: release 1.0
with `CTRL.enable`, which keeps the home-agent port closed until software has
written `CARVE_BASE` and set the enable. Release 1.1 added the enable as a
functional ECO on the routed database of release 1.0; release 1.2 holds it in
`rtl/` and `tb/` and implements the slice again from the RTL, to recover the
power and area that release 1.1 spent on repair. The ECO's scripts and
patches are gone from this branch (they remain at `9e363f7`), and the next
change to the RTL is built through the flow. The enable was reviewed before
its RTL (R28 to R35 in [doc/design_review.rst](doc/design_review.rst)),
model-checked ([doc/models.rst](doc/models.rst)) and tested by the bench,
which now also checks that `ha_req_ready` is low from the first cycle the
enable rules require ([doc/verification.rst](doc/verification.rst)).

**Release 1.2 is not signed off: sign-off is OPEN on one goal.** Run
`release-1.2` (`make signoff SIGNOFF_FLAGS=--record`, then `make handoff`, on
a clean checkout of commit `d21c7ce`) passed 27 checks, every target of the
specification among them, and left open only the power goal that `tb/pending`
lists (SIGNOFF OPEN). Because a goal is pending, the release bars
(`--release`) were not run, and the run recorded its figures instead
(`runs/signoff.csv`); excerpts are in
[runs/excerpts/signoff_release-1.2.txt](runs/excerpts/signoff_release-1.2.txt)
and the run's record in [runs/release.rst](runs/release.rst).
Every own check passed on the layout after sign-off (scan flush, four-state
check, insertion delay, clock layers, Vt mix, utilization, hold cells and the
census; the utilization check was run again because the run's copied build
lacked the placed DEF), the hand-off views passed their check, and `make
handoff` passed.

Releases 1.0 and 1.1 stay signed off at their own commits, `333a24f` (run
`release-1.0`) and `9e363f7` (run `release-1.1b` on `9f101b9`), and
[runs/release.rst](runs/release.rst) gives their sums and how to rebuild them.
The views for chip integration are those of release 1.2
([doc/integration.rst](doc/integration.rst)). The runs and their records are
in [runs/](runs/index.rst).

| Target | Limit | Release 1.1 (`sign-1.1b-record`) | Release 1.2 (`release-1.2`) |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 (+25 ps kept) | +22.2 ps (1.0: +56.5 ps) | +52.7 ps |
| Setup, func, FF / shift, SS | >= 0 | +193.6 ps / +136.4 ps | +188.7 ps / +123.7 ps |
| Hold, SS (aged capture clock) / FF | >= 0 (+5 ps kept) | +26.3 ps / +8.9 ps | +26.6 ps / +7.6 ps |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (aim 300) | 286.9 ps (own check); 241.7 ps mean arrival | 308.7 ps (own check); 263.1 ps mean arrival |
| Clock skew / port-register skew | | 36.4 ps / 10.8 ps | 41.2 ps / 19.2 ps |
| Clock slew | <= 60 ps | 37.9 ps | 31.9 ps |
| Clock nets above the final buffer level on M5 to M7 | all | all 417 (own check) | all 1,008 (own check) |
| SLVT share of logic cells | <= 25% | 7.6%, 6,761 of 88,575 (own check) | 3.9%, 2,610 of 66,751 (own check) |
| Static IR drop | <= 2% per rail | 1.51% (worst rail) | 1.52% (worst rail) |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| Scan flush, 8 chains | pass | pass (own check) | pass, 2,172 to 2,173 flops on chains 0 to 5 (own check) |
| Retired requests per kcycle | >= 600 | 624 | 624 |
| Hit to DRAM command, every covered hit | <= 8 cycles | 7.26 | 7.26 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | 27 of 30, 16 of 20 |
| Gate-level runs | all pass | 24 of 24 | 24 of 24 |
| Equivalence (sign-off) | pass | pass (6 of 6 items) | pass (6 of 6 items) |
| Cells, synthesized / routed | about 48,000 synthesized | 58,830 / 88,686 standard cells | 48,944 / 66,864 standard cells, with 12 SRAM macros |
| Outline | 70,000 to 74,500 um2, 52%, 1.3:1 | 73,657 um2 (1.0's, frozen) | 72,479 um2 (236.304 x 306.72 um), 51.70%, 1.298 |
| Power (workload, TT) | | 77.0 mW | 76.3 mW, of which the standard cells 8.585 mW |

Release 1.0's figures are in [runs/release.rst](runs/release.rst) and
[runs/cells.rst](runs/cells.rst). The floorplan is sized from the netlist, so
release 1.2's outline is smaller than that of 1.0 and 1.1. Every pin keeps its
side (102 north, 112 south, 196 east, 196 west), but the order along each side
and the coordinates are new, as are the macros' places within the same band;
the chip level takes the new LEF.

Goals of release 1.2, against release 1.1 (run `sign-1.1b-record`), derived in
[runs/power_area.rst](runs/power_area.rst):

| Goal | Release 1.1 | Goal | Release 1.2 |
|---|---|---|---|
| Standard-cell power, workload at TT (`power_mw` less `macro_power_mw`) | 9.307 mW | at most 7.911 mW | 8.585 mW, **missed** (pending) |
| `cell_area_um2` | 12,093.5 | at most 10,900 | 10,489.7 |
| Standard cells in the routed netlist (`make census`) | 88,686 | at most 72,000 | 66,864 |
| Hold buffers (`make census`, `make hold-buffers`) | 7,729 | at most 1,500 | 1,023 |
| Standard-cell leakage at SS, 100 C (`make census`) | 1.363 mW | at most 1.10 mW | 0.983 mW |

The levers behind these figures are recorded with their before and after in
[runs/levers_flow.rst](runs/levers_flow.rst) (scan swap of the netlist, clock
tree, placement density, the response slots' RTL, threshold-voltage recovery),
[runs/levers_scan.rst](runs/levers_scan.rst) (chain order down the clock tree,
planned test trees) and [runs/levers_synthesis.rst](runs/levers_synthesis.rst)
(clock gating, by enable and by the workload's activity, and the levers left
out).

What stays open: the power goal is missed by 0.67 mW after three attempts; the
2,312 flops that the RTL loads on every clock (pipeline stages of
`u_tag_pipe`, `u_pending`, `u_dfi_bridge` and `u_defer`) draw 2.36 mW, and a
fourth attempt would give them enables in the RTL (`tb/pending`). The core
clock insertion misses its 300 ps aim (308.7 ps at the latest sink, under the
350 ps cap), because the gated sets add a level to the tree. Four mutant
survivors rest on written arguments (one more, the `phase` reset value, is
proved harmless on an 8-entry table only); a home agent or link layer that
holds its response ready while it waits for the other port must meet the
conditions of [doc/interface.rst](doc/interface.rst); `presetn` must not be
asserted while a configuration write or reload is in flight (R33). The SRAM
timing views are typical only, so paths through the macros, power and IR drop
are estimates. The chain table of [doc/integration.rst](doc/integration.rst)
gives release 1.2's chains.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys with SymbiYosys (for the mutant proofs in
`tb/formal`), OpenROAD and KLayout's Python module; `make model` also needs
rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the post-route repair stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | the slice from a clean checkout to GDS, the whole sign-off, the own checks on the layout, and the hand-off views with their check |
| `make handoff` | the views of the routed layout for chip integration (GDS, DEF, LEF, Liberty in both modes, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-force` | the bench runs that force a register file read or a counter inside the design |
| `make bench-link-pairs` | the census of the link-queue cycle that the seed-1 random run's link bursts must reach |
| `make census` | cells, area, hold buffers and SS leakage of the routed netlist by class and cause, held to the goals of release 1.2 |
| `make power-split POWER_RUN=build/signoff/rac_slice` | sign-off's workload power split by clock network, registers, logic and inserted-buffer cause |
| `make power-activity POWER_RUN=DIR POWER_TEST='+test=random +seed=2'` | the same split on the activity of one bench test, simulated on the routed netlist of the sign-off run in `DIR` (`POWER_START=random` for a random start state) |
| `make hold-report` | hold cells by what their strings end at, with slack by mode and corner |

`build/` holds every output; it may be a link to a cache folder.
