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

The design is **not signed off**. The latest whole sign-off run (`full2`: RTL
of `1496b06`, frozen since; flow of `29750a3`) reached GDS and a complete report
in both modes at every corner, and gave SIGNOFF FAIL with 25 checks passed. It
failed on static IR drop (VSS), on transitions at the scan-enable pins, and on
the run record; each stands in `signoff/pending` with its figure. The runs and
their records are in [runs/](runs/index.rst), and the verification results in
[doc/verification.rst](doc/verification.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, SS with OCV and aging | >= 0 | +47 ps | full2 |
| Setup, shift | >= 0 | +539 ps | full2 |
| Hold, slow and fast corners | >= 0 | +6.7 ps (FF) | full2 |
| Core clock insertion delay, SS with aging | <= 350 ps | 256 ps mean | full2 |
| Clock skew | | 31 ps | full2 |
| Clock slew | <= 60 ps | 30 ps | full2 |
| Data transition | <= 100 ps | 2,489 pins over, all on scan_en and test_mode | full2 |
| Static IR drop | <= 2% per rail | VDD under 2%, VSS 4.39% | full2 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | full2 |
| Retired requests per kcycle | >= 600 | 628 | full2, bench workload |
| Hit to DRAM command | <= 8 cycles | 8.00 | full2, bench latency |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 14 of 20 | full2 |
| Gate-level runs | all pass | 24 of 24 | full2 |
| Cells (synthesis) | about 48,000 | 52,129 | full2 |
| Outline | 52%, 1.3:1 | 51.7%, 1.306 | place |
| Power (workload, TT) | | 76.2 mW | full2 |

The RTL is frozen at `1496b06` ([doc/specification.rst](doc/specification.rst)).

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
