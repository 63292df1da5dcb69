# rac_slice

`rac_slice` is one slice of the remote access cache tag controller in the node
controller of a scale-up server chipset. The cache keeps remote 128 B lines in a
carve-out of local DRAM; each of eight address-interleaved slices holds tag, state
and tree pseudo-LRU for 2,048 sets of eight ways in SRAM, looks up one request
per cycle, and sends the DRAM controller the frame reads and writes that follow.
The block is one flat level on ASAP7 at 800 MHz, with 12 SRAM macros and about
53,000 standard cells, for a ten-year long-life grade. Its interface is in
[doc/interface.rst](doc/interface.rst) and its plan in
[doc/specification.rst](doc/specification.rst).

<img src="doc/layout.png" width="240" alt="routed layout: logic region north, eight tag SRAMs in a band, DFI strip south">

## Status

Run `review2` (`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit `3a1ccb8`) gave **SIGNOFF PASS** with 28 checks passed in both modes at
every corner, and every own check passed after it. Its figures are recorded in
`runs/signoff.csv` and an excerpt of the run is in
[runs/excerpts/signoff_review2.txt](runs/excerpts/signoff_review2.txt). The RTL
changed after the first sign-off for a second review of the plan (R10 to R15 in
[doc/design_review.rst](doc/design_review.rst)), and the clock trunks now keep
to M5 to M7. Since then the constraints age clock cells as well as data cells at
SS, and the flow ends with a post-route ECO stage. Run `aging` rebuilt every
stage under the new constraints and passes slack and electrical at sign-off
([runs/aging.rst](runs/aging.rst)). The whole sign-off has not been run on it.
The runs and their records are in [runs/](runs/index.rst), and the verification
results in [doc/verification.rst](doc/verification.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 | +34.6 ps | aging |
| Setup, func, FF / shift, SS | >= 0 | +260.1 ps / +469.6 ps | aging |
| Hold, slow and fast corners | >= 0 | +28.8 ps (SS, aged capture clock), +9.8 ps (FF) | aging |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (target 300) | 324.8 ps worst, 309.4 ps register mean (own check); 281.7 ps mean arrival (sign-off method) | aging |
| Clock skew | | 31 ps | review2 |
| Clock slew | <= 60 ps | 29.7 ps | review2 |
| Data transition | <= 100 ps | met | review2 |
| Clock nets above the final buffer level on M5 to M7 | all | all 404, 50.8 um of pin access below M5 | aging, own check |
| SLVT share of logic cells | <= 25% | 4.6%, 3,697 of 79,601 (flops and clock cells LVT) | aging, own check |
| Static IR drop | <= 2% per rail | 1.33% VDD, 1.42% VSS | review2 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | review2 |
| Scan flush, 8 chains | pass | pass | review2, own check |
| Retired requests per kcycle | >= 600 | 632 | review2, bench workload |
| Hit to DRAM command, one lost arbitration included | <= 8 cycles | 8.00 (idle hits 6.04 to 7.00) | review2, bench latency |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | review2 |
| Gate-level runs | all pass | 24 of 24 | review2 |
| Cells (synthesis) | about 48,000 | 53,290 | review2 |
| Outline | 52%, 1.3:1 | 51.7%, 1.306 | review2, own check |
| Power (workload, TT) | | 76.5 mW | review2 |

The hit bound is met in simulation with no margin at the worst `dfi_clk`
phase, and in silicon the Gray pointer's flight to its first synchronizer
stage (117 ps at SS) adds to the figure at the phases just past the worst
one (see [runs/review.rst](runs/review.rst)). The SRAM timing views are
typical only, so paths through the macros are estimates.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys and OpenROAD.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the ECO stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off, the own checks, and the hand-off views with their check |
| `make handoff` | the views for chip integration (GDS, DEF, LEF, Liberty, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |

`build/` holds every output; it may be a link to a cache folder.
