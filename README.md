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

<img src="doc/layout.png" width="240" alt="routed layout of release 1.0, whose cells the ECO of release 1.1 keeps in place: logic region north, eight tag SRAMs in a band, DFI strip south">

## Status

`rtl/` and `tb/` hold release 1.1 of the slice: release 1.0 with `CTRL.enable`,
which keeps the home-agent port closed until software has written
`CARVE_BASE` and set the enable. Release 1.1 was built as a functional ECO on
the routed database of release 1.0; the change now lies in the RTL, and the
flow builds the slice from it. That build is release 1.2, which is being
re-implemented to recover power and area and is not signed off yet. The change was reviewed before its RTL (R28 to R35 in
[doc/design_review.rst](doc/design_review.rst)), model-checked
([doc/models.rst](doc/models.rst)) and tested by the bench
([doc/verification.rst](doc/verification.rst)).

Releases 1.0 and 1.1 stay signed off at their own commits, and
[runs/release.rst](runs/release.rst) gives their runs, sums and how to rebuild
them. **Release 1.1** is commit `9e363f7` (signed off by run `release-1.1b` on
`9f101b9`, SIGNOFF PASS under the release bars, 30 checks; excerpts in
[runs/excerpts/signoff_release-1.1b.txt](runs/excerpts/signoff_release-1.1b.txt)),
and its figures were recorded by run `sign-1.1b-record`
([runs/excerpts/signoff_sign-1.1b-record.txt](runs/excerpts/signoff_sign-1.1b-record.txt),
[runs/eco_functional.rst](runs/eco_functional.rst)). **Release 1.0** is commit
`333a24f` (run `release-1.0`, SIGNOFF PASS under the release bars). The views
for chip integration are still those of release 1.1's layout
([doc/integration.rst](doc/integration.rst)), built at its commit. The runs and
their records are in [runs/](runs/index.rst).

| Target | Limit | Release 1.0 (`release-1.0`) | Release 1.1 (`sign-1.1b-record`) |
|---|---|---|---|
| Setup, func, SS with OCV and aging on clock and data cells | >= 0 | +56.5 ps | +22.2 ps |
| Setup, func, FF / shift, SS | >= 0 | +193.6 ps / +136.4 ps | +193.6 ps / +136.4 ps |
| Hold, SS (aged capture clock) / FF | >= 0 | +26.6 ps / +8.3 ps | +26.3 ps / +8.9 ps |
| Core clock insertion delay, worst sink at SS with OCV and aging | <= 350 ps (target 300) | 286.3 ps (own check); 240.8 ps mean arrival | 286.9 ps (own check); 241.7 ps mean arrival |
| Clock skew / port-register skew | | 37.4 ps / 10.6 ps | 36.4 ps / 10.8 ps |
| Clock slew | <= 60 ps | 31.0 ps | 37.9 ps |
| Clock nets above the final buffer level on M5 to M7 | all | all 417 | all 417 (own check) |
| SLVT share of logic cells | <= 25% | 7.4% | 7.6%, 6,761 of 88,575 (own check) |
| Static IR drop | <= 2% per rail | 1.50% | 1.51% (worst rail) |
| DRC, LVS, routing | clean | 0 violations, LVS pass | 0 violations, LVS pass |
| Scan flush, 8 chains | pass | pass | pass, the four new registers in chains 0, 2 and 7 (own check) |
| Retired requests per kcycle | >= 600 | 624 | 624 |
| Hit to DRAM command, every covered hit | <= 8 cycles | 7.26 | 7.26 |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 28 of 30, 17 of 20 |
| Gate-level runs | all pass | 24 of 24 | 24 of 24 |
| Equivalence (sign-off) | pass | pass | pass (6 of 6 items) |
| Cells, synthesized / routed | about 48,000 synthesized | 59,313 / 86,948 standard cells, with 12 SRAM macros | 58,830 (patched RTL) / 88,686 placed instances with the macros |
| ECO: cells added, removed, moved / nets rerouted | goals of the ECO (at most 2,816, 0 moved / 5,719) | | 2,175, 437, 0 / 5,036 |
| Outline | 70,000 to 74,500 um2, 52%, 1.3:1 | 73,657 um2, 51.95%, 1.301 | unchanged (frozen); 51.90% for the patched netlist |
| Power (workload, TT) | | 76.9 mW | 77.0 mW |

The figures marked own check in the release 1.1 column come from run
`release-1.1b`, which ran those checks after its sign-off. Release 1.0's routed cell count is read from a copy of its build
([runs/cells.rst](runs/cells.rst)), which also gives where the flow's 27,635
added cells come from. The floorplan log's messages that the Gray pointer's
250 ps bound was lost when the scan swap replaced the flops (STA-3294,
STA-3158) were traced there: the swap reads the constraints again as its last
step, so no stage of the 1.0 flow ran without the bound.

What stays open: the cell count is 23% over the plan's 48,000 (48 pending
entries and the owed-response storage); the ECO copies whole fan-in cones,
1,679 cells for its 42 changed and new registers, instead of sharing logic
with the release (only the three rebuilt registers stop at cut points), and
its worst SS setup path, from `ha_req_data[16]` into one of those copied cones,
has +22.2 ps against release 1.0's +56.5 ps; four mutant survivors rest on
written arguments (one more, the `phase` reset value, is proved harmless on an
8-entry table only); a home agent or link layer that holds its response ready
while it waits for the other port must meet the conditions of
[doc/interface.rst](doc/interface.rst); `presetn` must not be asserted while a
configuration write or reload is in flight (R33). The SRAM timing views are
typical only, so paths through the macros, power and IR drop are estimates.
The default `make signoff`, which signs off both configurations in one run,
was last run as `release-1.1` on the first layout; release 1.1's runs signed
off the ECO's configuration alone, on release 1.0's unchanged build.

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

`build/` holds every output; it may be a link to a cache folder.
