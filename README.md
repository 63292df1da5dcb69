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

The whole sign-off passes: run `final` (`make signoff SIGNOFF_FLAGS=--record`
on commit `38a5dd2`, RTL frozen at `1496b06`) gave **SIGNOFF PASS** with 28
checks passed in both modes at every corner, and its figures are recorded in
`runs/signoff.csv`. The design is **not yet signed off**, because one of the
project's own checks fails: 36 places where clock wiring above the final
buffer level runs below M5 (`signoff/pending`). The other own checks pass. The
runs and their records are in [runs/](runs/index.rst), a report excerpt in
[runs/excerpts/signoff_final.txt](runs/excerpts/signoff_final.txt), and the
verification results in [doc/verification.rst](doc/verification.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS with OCV and aging | >= 0 | +32.6 ps | final |
| Setup, func, FF / shift, SS | >= 0 | +259 ps / +516 ps | final |
| Hold, slow and fast corners | >= 0 | +26.6 ps (SS), +8.0 ps (FF) | final |
| Core clock insertion delay, SS with aging | <= 350 ps (target 300) | 327 ps mean arrival (sign-off); 242 ps mean, 274 ps worst register (own check, OCV and aging on clock cells) | final |
| Clock skew | | 34 ps | final |
| Clock slew | <= 60 ps | 28.7 ps | final |
| Data transition | <= 100 ps | met | final |
| Clock nets above the final buffer level on M5 to M7 | all | 36 findings below M5 | final, own check |
| SLVT share | <= 25% | 6.6% (flops and clock cells LVT) | final, own check |
| Static IR drop | <= 2% per rail | 1.49% | final |
| DRC, LVS, routing | clean | 0 violations, LVS pass | final |
| Scan flush, 8 chains | pass | pass | final, own check |
| Retired requests per kcycle | >= 600 | 628 | final, bench workload |
| Hit to DRAM command | <= 8 cycles | 8.00 | final, bench latency |
| Mutants caught | 26 of 30, 14 of 20 | pass | final |
| Gate-level runs | all pass | 24 of 24 | final |
| Cells (synthesis) | about 48,000 | 52,129 | final |
| Outline | 52%, 1.3:1 | 51.6%, 1.308 | final, own check |
| Power (workload, TT) | | 76.4 mW | final |

The placed setup slack before the clock tree regressed to -175 ps when the
reset bypass became a kept cell (`runs/place.rst`); the layout closes after
the tree.

## Building

The tools that the project needs are the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, Verilator, Yosys and OpenROAD.

| Command | What it does |
|---|---|
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, DEF and GDS |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off and the own checks |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |

`build/` holds every output; it may be a link to a cache folder.
