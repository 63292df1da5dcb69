include = ["signoff/rac_slice.limits.toml", "signoff/rac_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/rac_slice.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# goals of release 1.2 against release 1.1 (run sign-1.1b-record), derived in
# runs/power_area.rst; the cell count, hold buffers and leakage are own checks
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 7.911

[[goal]]
figure = "cell_area_um2"
max = 10900

# the chip level holds release 1.2's abstract, so its outline and every pin
# stay; the start is generated from release 1.2's routed DEF by flow/frozen_pins.py
[frozen]
start = "flow/frozen/rac_slice_1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.slice_enable", "*u_apb_regs.carve_base_written"]
reason = "CTRL.enable and the flag of a CARVE_BASE write since the APB reset, taken into the core with the rest of the configuration, only behind the synchronized request and held until it is acknowledged"
