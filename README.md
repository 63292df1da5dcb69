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

This is release 1.1 of the slice: release 1.0 with `CTRL.enable`, which keeps
the home-agent port closed until software has written `CARVE_BASE` and set the
enable, added as a functional ECO on the routed database of release 1.0.
`rtl/` and the flow still build release 1.0 byte for byte, and `eco/` holds the
RTL and bench patches that `make eco-layout` applies to a copy and carries into
that database ([runs/eco_functional.rst](runs/eco_functional.rst)). The change
was reviewed before its RTL (R28 to R35 in
[doc/design_review.rst](doc/design_review.rst)), model-checked
([doc/models.rst](doc/models.rst)) and tested by the patched bench
([doc/verification.rst](doc/verification.rst)).

**Release 1.1 is signed off.** Run `release-1.1b` (`make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIGS=signoff/rac_slice_eco.toml`, then `make handoff`, on a clean checkout of commit `9f101b9`) gave SIGNOFF PASS for the ECO's configuration under the release bars (30 checks, its figures equal to the record's); excerpts are in [runs/excerpts/signoff_release-1.1b.txt](runs/excerpts/signoff_release-1.1b.txt). After it every own check passed on both layouts, `make eco-eq` proved the ECO's final netlist equal to the patched RTL, and the views of the ECO's layout passed their check, with each timing model's insertion within 1 ps of the sinks and of sign-off's mean arrival. `make signoff` exited 0 after 54 minutes, and `make handoff` passed after it. Its figures were recorded the run before, `sign-1.1b-record` (`signoff run signoff/rac_slice_eco.toml --record` on a clean checkout of `cbd79ea`: SIGNOFF PASS, 29 checks), and the table's release 1.1 column gives them; excerpts are in [runs/excerpts/signoff_sign-1.1b-record.txt](runs/excerpts/signoff_sign-1.1b-record.txt). The record run's checkout built the ECO from release 1.0's database (its start matched the sums in [runs/release.rst](runs/release.rst)) and gave the same DEF and netlist byte for byte as a build in another checkout (`eco_6`); the release run took that build folder's copy.

The first release run of 1.1 (`release-1.1`, commit `5cbeb5c`) had left sign-off's equivalence check undecided on the three bits of the pending table's free-entry sum (`u_pending.freed_late`), whose logic the ECO then kept from release 1.0: the patched synthesis adds the 64 entries' flags in another order, and the check's SAT search does not decide a parity of 64 inputs built in two orders. The ECO now rebuilds those three registers from the patched netlist up to cut points, nets that the release already computes (`eco/rebuild.txt`, `eco/cut_points.py`), which copies the patched adder tree (162 cells) and not its whole 1,000-cell cone, and the check passes. The project's own proof of the final netlist against the patched RTL (`make eco-eq`), which had never decided on the first layout, proved this one in 17 s.

Release 1.0 stays signed off (run `release-1.0`, SIGNOFF PASS under the release bars on commit `333a24f`), and `make final` rebuilds its database byte for byte (run `release-1.1`). The views for chip integration are those of the ECO's layout
([doc/integration.rst](doc/integration.rst)). The runs and their records are in
[runs/](runs/index.rst).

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
| `make ci` | the test command of every landing: the bench with mutants under sign-off, the bench of release 1.1 on the patched RTL, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check, and every own check on its bad inputs |
| `make place` | synthesis and the flow through placement |
| `make final` | the flow to the routed database, the ECO stage, DEF and GDS (`NUM_CORES=N` sets the threads) |
| `make signoff` | release 1.0 and its ECO (release 1.1) from a clean checkout to GDS, the whole sign-off of both, the own checks on both layouts, the ECO's proof against the patched RTL, and the hand-off views of the ECO's layout with their check |
| `make handoff` | the views of the ECO's layout for chip integration (GDS, DEF, LEF, Liberty in both modes, netlists, SPEF, SDC and the technology report) in `build/handoff/`; see [doc/integration.rst](doc/integration.rst) |
| `make model` | the Murphi models of the protocol and the pipeline (needs rumur) |
| `make bench-four-state` | every bench run in the four-state simulator |
| `make bench-force` | the bench runs that force a register file read or a counter inside the design |
| `make eco-layout` | release 1.1 as a functional ECO: the patched copy of the sources in `build/eco/src`, its synthesis, the changed registers, the cut points of the registers that `eco/rebuild.txt` names, and the patch on the routed database of release 1.0; see [runs/eco_functional.rst](runs/eco_functional.rst) |
| `make eco-checks`, `make eco-eq` | the own checks on the ECO's layout, and the proof of its final netlist against the patched RTL (passes only on a proof; not decided on release 1.1) |

`build/` holds every output; it may be a link to a cache folder.
