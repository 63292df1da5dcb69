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
from = ["*u_apb_regs.core_request", "*u_apb_regs.core_ack", "*u_apb_regs.error_request", "*u_apb_regs.error_ack", "*u_apb_regs.reload_request"]
reason = "APB request and acknowledge levels between pclk and clk, and the core's request for the configuration after its reset, two stages in rac_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.core_select", "*u_apb_regs.core_read", "*u_apb_regs.carve_base", "*u_apb_regs.inject_enable", "*u_apb_regs.inject_mask"]
reason = "APB access and configuration words, taken into the core only behind the synchronized request and held until it is acknowledged"

[[crossing]]
scheme = "qualified"
from = ["*u_apb_regs.snapshot", "*u_apb_regs.error_sent", "*u_apb_regs.sent_set", "*u_apb_regs.sent_way", "*u_apb_regs.sent_dirty"]
reason = "counter snapshot and error log words, read on pclk only behind the synchronized acknowledge or request and held until it falls"

# feed points of the grid, one for each bump of the package pattern, where an
# M9 strap of its rail crosses an M8 strap of the same rail; copied from
# build/flow/results/bumps.txt, which the power grid step writes, and to be
# copied again whenever the outline or the grid moves
[power]
sources.VDD = [
    ["M9", 10.410, 10.410], ["M9", 10.410, 60.410], ["M9", 10.410, 110.410],
    ["M9", 10.410, 160.410], ["M9", 10.410, 210.410], ["M9", 10.410, 260.410],
    ["M9", 60.410, 10.410], ["M9", 60.410, 60.410], ["M9", 60.410, 110.410],
    ["M9", 60.410, 160.410], ["M9", 60.410, 210.410], ["M9", 60.410, 260.410],
    ["M9", 110.410, 10.410], ["M9", 110.410, 60.410], ["M9", 110.410, 110.410],
    ["M9", 110.410, 160.410], ["M9", 110.410, 210.410], ["M9", 110.410, 260.410],
    ["M9", 160.410, 10.410], ["M9", 160.410, 60.410], ["M9", 160.410, 110.410],
    ["M9", 160.410, 160.410], ["M9", 160.410, 210.410], ["M9", 160.410, 260.410],
    ["M9", 210.410, 10.410], ["M9", 210.410, 60.410], ["M9", 210.410, 110.410],
    ["M9", 210.410, 160.410], ["M9", 210.410, 210.410], ["M9", 210.410, 260.410],
]
sources.VSS = [
    ["M9", 4.160, 41.660], ["M9", 4.160, 91.660], ["M9", 4.160, 141.660],
    ["M9", 4.160, 191.660], ["M9", 4.160, 241.660], ["M9", 4.160, 291.660],
    ["M9", 54.160, 41.660], ["M9", 54.160, 91.660], ["M9", 54.160, 141.660],
    ["M9", 54.160, 191.660], ["M9", 54.160, 241.660], ["M9", 54.160, 291.660],
    ["M9", 104.160, 41.660], ["M9", 104.160, 91.660], ["M9", 104.160, 141.660],
    ["M9", 104.160, 191.660], ["M9", 104.160, 241.660], ["M9", 104.160, 291.660],
    ["M9", 154.160, 41.660], ["M9", 154.160, 91.660], ["M9", 154.160, 141.660],
    ["M9", 154.160, 191.660], ["M9", 154.160, 241.660], ["M9", 154.160, 291.660],
    ["M9", 204.160, 41.660], ["M9", 204.160, 91.660], ["M9", 204.160, 141.660],
    ["M9", 204.160, 191.660], ["M9", 204.160, 241.660], ["M9", 204.160, 291.660],
]

# ports whose bits the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ha_req_data[54]", "ha_req_data[55]", "ha_req_data[56]", "ha_req_data[57]", "ha_req_data[58]", "ha_req_data[59]", "ha_req_data[60]", "ha_req_data[61]", "ha_req_data[62]", "ha_req_data[63]", "ha_req_data[64]", "ha_req_data[65]", "ha_req_data[66]", "ha_req_data[67]", "ha_req_data[68]", "ha_req_data[69]", "ha_req_data[70]", "ha_req_data[71]", "ha_req_data[72]", "ha_req_data[73]", "ha_req_data[74]", "ha_req_data[75]", "ha_req_data[76]", "ha_req_data[77]", "ha_req_data[78]", "ha_req_data[79]", "ha_req_data[80]", "ha_req_data[81]", "ha_req_data[82]", "ha_req_data[83]", "ha_req_data[84]", "ha_req_data[85]", "ha_req_data[86]", "ha_req_data[87]", "ha_req_data[88]", "ha_req_data[89]", "ha_req_data[90]", "ha_req_data[91]", "ha_req_data[92]", "ha_req_data[93]", "ha_req_data[94]", "ha_req_data[95]"]
reason = "request bits 95 to 54 are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["ll_prb_data[54]", "ll_prb_data[55]", "ll_prb_data[56]", "ll_prb_data[57]", "ll_prb_data[58]", "ll_prb_data[59]", "ll_prb_data[60]", "ll_prb_data[61]", "ll_prb_data[62]", "ll_prb_data[63]", "ll_prb_data[64]", "ll_prb_data[65]", "ll_prb_data[66]", "ll_prb_data[67]", "ll_prb_data[68]", "ll_prb_data[69]", "ll_prb_data[70]", "ll_prb_data[71]", "ll_prb_data[72]", "ll_prb_data[73]", "ll_prb_data[74]", "ll_prb_data[75]", "ll_prb_data[76]", "ll_prb_data[77]", "ll_prb_data[78]", "ll_prb_data[79]", "ll_prb_data[80]", "ll_prb_data[81]", "ll_prb_data[82]", "ll_prb_data[83]", "ll_prb_data[84]", "ll_prb_data[85]", "ll_prb_data[86]", "ll_prb_data[87]", "ll_prb_data[88]", "ll_prb_data[89]", "ll_prb_data[90]", "ll_prb_data[91]", "ll_prb_data[92]", "ll_prb_data[93]", "ll_prb_data[94]", "ll_prb_data[95]"]
reason = "probe bits 95 to 54 are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["dc_cpl_data[7]", "dc_cpl_data[8]", "dc_cpl_data[9]", "dc_cpl_data[10]", "dc_cpl_data[11]", "dc_cpl_data[12]", "dc_cpl_data[13]", "dc_cpl_data[14]", "dc_cpl_data[15]", "dc_cpl_data[16]", "dc_cpl_data[17]", "dc_cpl_data[18]", "dc_cpl_data[19]", "dc_cpl_data[20]", "dc_cpl_data[21]", "dc_cpl_data[22]", "dc_cpl_data[23]", "dc_cpl_data[24]", "dc_cpl_data[25]", "dc_cpl_data[26]", "dc_cpl_data[27]", "dc_cpl_data[28]", "dc_cpl_data[29]", "dc_cpl_data[30]", "dc_cpl_data[31]"]
reason = "completion bits 31 to 7 are ignored by the interface specification"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "no register has a field in write-data bits 30 to 26"

[[allow]]
what = "constant_output"
names = ["dc_cmd_data[48]", "dc_cmd_data[49]", "dc_cmd_data[50]", "dc_cmd_data[51]", "dc_cmd_data[52]", "dc_cmd_data[53]", "dc_cmd_data[54]", "dc_cmd_data[55]", "dc_cmd_data[56]", "dc_cmd_data[57]", "dc_cmd_data[58]", "dc_cmd_data[59]", "dc_cmd_data[60]", "dc_cmd_data[61]", "dc_cmd_data[62]", "dc_cmd_data[63]", "dc_cmd_data[64]", "dc_cmd_data[65]", "dc_cmd_data[66]", "dc_cmd_data[67]", "dc_cmd_data[68]", "dc_cmd_data[69]", "dc_cmd_data[70]", "dc_cmd_data[71]"]
reason = "command bits 71 to 48 are zero by the interface specification"
