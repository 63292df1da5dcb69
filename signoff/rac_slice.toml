include = "signoff/rac_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/rac_slice.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"

# the technology change: the kit's Liberty with tighter transition limits
[[corner]]
name = "SS"
lib = ["build/tech/lib/asap7sc7p5t_*_SS_nldm_*.lib"]

[[corner]]
name = "TT"
lib = ["build/tech/lib/asap7sc7p5t_*_TT_nldm_*.lib"]

[[corner]]
name = "FF"
lib = ["build/tech/lib/asap7sc7p5t_*_FF_nldm_*.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ports that the specification gives no budget: clocks, resets, test controls and scan
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 10.0

# in shift the functional ports keep their functional budgets
[[timing.port]]
name = "ha_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ll_*"
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "dc_*"
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram7_2048x39"
lib = { typical = "build/tech/lib/fakeram7_2048x39.lib" }

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "build/tech/lib/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/tech/lib/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL has the scan ports with scan_out tied low"

# Crossing names follow the RTL hierarchy. The instance paths above the
# bridge and the APB block are drafts until the top level is in place, and must
# be checked against crossings/unlisted.toml of the first full run.

[[crossing]]
scheme = "reset"
from = ["rst_n", "dfi_rst_n", "presetn"]
modes = ["func"]
reason = "each pin is asynchronous and enters only through its own rac_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "dfi_rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode rac_reset_sync passes the pin straight to its domain, so the tester owns reset timing"

[[crossing]]
scheme = "synchroniser"
from = ["*u_command_fifo.write_gray", "*u_command_fifo.read_gray", "*u_completion_fifo.write_gray", "*u_completion_fifo.read_gray"]
reason = "Gray-coded pointers of the command and completion FIFOs between clk and dfi_clk, two stages in rac_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_command_fifo.storage", "*u_completion_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer and not written again until the synchronized read pointer passes them"

[[crossing]]
scheme = "synchroniser"
from = ["*u_dfi_bridge.core_request", "*u_dfi_bridge.core_hold", "*u_dfi_bridge.dfi_request", "*u_dfi_bridge.dfi_clear", "*u_dfi_bridge.u_sync_to_core.second_stage", "*u_dfi_bridge.u_sync_to_dfi.second_stage"]
reason = "reset handshake of the two crossing halves: levels that stay up until the other side echoes them, two stages in rac_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*u_apb_regs.core_request", "*u_apb_regs.core_ack", "*u_apb_regs.error_request", "*u_apb_regs.error_ack"]
reason = "APB request and acknowledge levels between pclk and clk, two stages in rac_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.core_select", "*u_apb_regs.core_read", "*u_apb_regs.carve_base", "*u_apb_regs.inject_enable", "*u_apb_regs.inject_mask"]
reason = "APB access and configuration words, taken into the core only behind the synchronized request and held until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.snapshot", "*u_apb_regs.error_sent", "*u_apb_regs.sent_set", "*u_apb_regs.sent_way", "*u_apb_regs.sent_dirty"]
reason = "counter snapshot and error log words, read on pclk only behind the synchronized acknowledge or request and held until it falls"
