# rac_slice

`rac_slice` is one slice of the remote access cache tag controller in the node
controller of a scale-up server chipset. The cache keeps remote 128 B lines in a
carve-out of local DRAM; each of eight address-interleaved slices holds tag, state
and tree pseudo-LRU for 2,048 sets of eight ways in SRAM, looks up one request
per cycle, and sends the DRAM controller the frame reads and writes that follow.
The block is one flat level on ASAP7 at 800 MHz, with 12 SRAM macros and about
59,000 standard cells, for a ten-year long-life grade. Its interface is in
[doc/interface.rst](doc/interface.rst) and its plan in
[doc/specification.rst](doc/specification.rst).

<img src="doc/layout.png" width="240" alt="routed layout: logic region north, eight tag SRAMs in a band, DFI strip south">

## Status

This is release 1.0 of the slice. Run `release-1.0` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit `333a24f`) gave
**SIGNOFF PASS** with 29 checks under the release bars, and every own check and
the check of the hand-off views passed after it. Its figures equal those of run
`signoff-3`, which recorded them in `runs/signoff.csv`, and an excerpt is in
[runs/excerpts/signoff_release-1.0.txt](runs/excerpts/signoff_release-1.0.txt).
Since the second sign-off the RTL was changed so that a hit never loses the
lookup stage or the command crossing (the hit bound now has margin with the
Gray pointer's flight time counted), and so that an answer on one response
port never waits for the other port's ready. Both changes were reviewed
(R16 to R27 in [doc/design_review.rst](doc/design_review.rst)) and
model-checked ([doc/models.rst](doc/models.rst)). The constraints now age clock
cells as well as data cells, the clock tree is built of SLVT buffers, and the
flow ends with a post-route ECO stage, which had nothing to repair. The runs
and their records are in [runs/](runs/index.rst), the verification results in
[doc/verification.rst](doc/verification.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). The technology
report of the release run, with every clock trunk's wiring per layer and every
generated limit against the kit's, is
[doc/technology_report.txt](doc/technology_report.txt), written by
`checks/clock_layers.py`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 | +56.5 ps | release-1.0 |
| Setup, func, FF / shift, SS | >= 0 | +193.6 ps / +136.4 ps | release-1.0 |
| Hold, slow and fast corners | >= 0 | +26.6 ps (SS, aged capture clock), +8.3 ps (FF) | release-1.0 |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (target 300) | 286.3 ps worst, 264.5 ps register mean (own check); 240.8 ps mean arrival (sign-off method) | release-1.0 |
| Clock skew / port-register skew | | 37.4 ps / 10.6 ps | release-1.0 |
| Clock slew | <= 60 ps | 31.0 ps | release-1.0 |
| Data transition | <= 100 ps | met | release-1.0 |
| Clock nets above the final buffer level on M5 to M7 | all | all 417, 63.6 um of pin access below M5 | release-1.0, own check |
| SLVT share of logic cells | <= 25% | 7.4%, 6,397 of 86,837 (flops LVT, clock trees SLVT) | release-1.0, own check |
| Static IR drop | <= 2% per rail | 1.50% (worst rail) | release-1.0 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | release-1.0 |
| Scan flush, 8 chains | pass | pass | release-1.0, own check |
| Retired requests per kcycle | >= 600 | 624 | release-1.0, bench workload |
| Hit to DRAM command, every covered hit, pointer flight and setup included | <= 8 cycles | 7.26 | release-1.0, bench latency |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | release-1.0 |
| Gate-level runs | all pass | 24 of 24 | release-1.0 |
| Cells (synthesis) | about 48,000 | 59,313 | release-1.0 |
| Outline | 70,000 to 74,500 um2, 52%, 1.3:1 | 73,657 um2, 51.95%, 1.301 | release-1.0, own check |
| Power (workload, TT) | | 76.9 mW | release-1.0 |

What stays open: the cell count is 24% over the plan's 48,000 (48 pending
entries and the owed-response storage), and a home agent or link layer that
holds its response ready while it waits for the other port must meet the
conditions that [doc/interface.rst](doc/interface.rst) gives. The SRAM timing
views are typical only, so paths through the macros, power and IR drop are
estimates.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys with SymbiYosys (for the mutant proof in
`tb/formal`), OpenROAD and KLayout's Python module; `make model` also needs
rumur.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the ECO stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off, the own checks, and the hand-off views with their check |
| `make handoff` | the views for chip integration (GDS, DEF, LEF, Liberty, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-force` | the bench runs that force a register file read or a counter inside the design |
| `make eco-layout` | release 1.1 as a functional ECO: the patched copy of the sources in `build/eco/src`, its synthesis, the changed registers and the patch on the routed database of release 1.0; see [runs/eco_functional.rst](runs/eco_functional.rst) |
| `make eco-checks`, `make eco-eq` | the own checks on the ECO's layout, and its final netlist proved equal to the patched RTL |

`build/` holds every output; it may be a link to a cache folder.
