include = ["signoff/rac_slice.limits.toml", "signoff/rac_slice.common.toml", "signoff/rac_slice_eco.frozen.toml"]
name = "rac_slice-eco"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/rac_slice.v"
def = "build/eco/results/final.def"
gds = "build/eco/results/final.gds"

# the routed database of release 1.0
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new registers are sinks that the clock tree did not have, the
# release's gates that drove only the replaced next-state logic are removed
# once nothing reads them, and registers that the patch gives an enable take
# the patched netlist's instance name. The layout step writes the list, and
# the included file is its committed copy.
reason = "release 1.1 adds registers to the clock tree, removes the release's gates that drove only the replaced next-state logic, and renames the registers whose inferred type the patch changes"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.slice_enable", "*u_apb_regs.carve_base_written"]
reason = "CTRL.enable and the flag of a CARVE_BASE write since the APB reset, taken into the core with the rest of the configuration, only behind the synchronized request and held until it is acknowledged"

# bounds derived in runs/eco_functional.rst from the cones of the patch
[[goal]]
figure = "cells_added"
max = 2816

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5719

