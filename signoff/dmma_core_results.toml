include = ["signoff/dmma_core.limits.toml", "signoff/dmma_core.ir_sources.toml"]
name = "dmma_core_results"
design = "build/dmma_core_results/design.json"

[files]
synth = "build/dmma_core_results/core/1_synth.v"
odb = "build/dmma_core_results/core/6_final.odb"
gds = "build/dmma_core_results/core/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmma_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmma_core.shift.sdc"]

[[timing.port]]
name = ["cmd_ready", "ld_ready"]
modes = ["func", "shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["res_ready"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["hresetn"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in[39]"]
modes = ["func", "shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_out[39]"]
modes = ["func", "shift"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["ld_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "dmma_tile"
lef = "build/dmma_tile/views/dmma_tile.lef"
gds = "build/dmma_tile/6_final.gds"
lib = { slow = "build/dmma_tile/views/dmma_tile_SS.lib", typical = "build/dmma_tile/views/dmma_tile_TT.lib", fast = "build/dmma_tile/views/dmma_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite transfer completes with no wait state and an OKAY response (interface specification, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]"]
reason = "word accesses only; address bits 1:0 are ignored (interface specification, AHB-Lite registers)"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, so only htrans[1] marks a transfer"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "CTRL, the only writable register, has two bits (ENABLE and CLEAR_ERROR)"

[[allow]]
what = "unread_input"
names = ["cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]"]
reason = "command descriptor bits 63:18 are reserved and ignored (interface specification, Commands)"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.ctrl", "u_host.request", "u_status.acknowledge"]
reason = "CTRL bits each through a dmma_sync into clk, and the four-phase snapshot request and acknowledge through dmma_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "rst_n is asserted asynchronously and enters the clk domain through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["reset_n", "u_host.host_reset_n"]
reason = "each domain's synchronized reset passes a dmma_sync into the other domain, which returns its handshake side to idle"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_host.shadow"]
reason = "the snapshot is held from the request until the acknowledge, and the shadow register loads it only on the synchronized request"
