include = ["signoff/dmma_core.limits.toml", "signoff/dmma_core.ir_sources.toml"]
name = "dmma_core_results"
design = "build/dmma_core_results/design.json"

[files]
synth = "build/dmma_core_results/1_synth.v"
odb = "build/dmma_core_results/6_final.odb"
gds = "build/dmma_core_results/6_final.gds"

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

# The ECO keeps the 1.1 layout: ports, pins, outline, clock tree and the place of every 1.1 cell.
[frozen]
start = "build/dmma_core/5_eco.odb"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
# cells of the old read multiplexer and busy term that the new cones leave without a load
  "_11957_", "_11961_", "_11965_", "_11966_", "_11967_", "_11968_", "_11972_", "_11973_",
  "_11974_", "_11975_", "_11976_", "_11977_", "_11979_", "_11980_", "_11981_", "_11982_",
  "_11983_", "_11984_", "_11985_", "_11986_", "_11987_", "_11988_", "_11989_", "_11990_",
  "_11991_", "_11992_", "_11993_", "_11994_", "_11995_", "_11996_", "_11997_", "_11998_",
  "_11999_", "_12000_", "_12001_", "_12002_", "_12003_", "_12004_", "_12005_", "_12006_",
  "_12007_", "_12008_", "_12009_", "_12010_", "_12012_", "_12013_", "_12014_", "_12015_",
  "_12016_", "_12017_", "_12018_", "_12019_", "_12020_", "_12021_", "_12022_", "_12023_",
  "_12024_", "_12025_", "_12026_", "_12027_", "_12028_", "_12029_", "_12030_", "_12031_",
  "_12032_", "_12033_", "_12034_", "_12035_", "_12036_", "_12037_", "_12038_", "_12039_",
  "_12040_", "_12041_", "_12042_", "_12043_", "_12044_", "_12045_", "_12049_", "_12050_",
  "_12051_", "_12052_", "_12056_", "_12057_", "_14988_", "_14989_", "place7830", "place7859",
  # the new registers, each a new sink of its clock group
  "result_beat_stage$_SDFF_PN0_", "u_gather.result_beat$_SDFF_PN0_", "u_host.shadow[100]$_SDFF_PP0_", "u_host.shadow[101]$_SDFF_PP0_",
  "u_host.shadow[70]$_SDFF_PP0_", "u_host.shadow[71]$_SDFF_PP0_", "u_host.shadow[72]$_SDFF_PP0_", "u_host.shadow[73]$_SDFF_PP0_",
  "u_host.shadow[74]$_SDFF_PP0_", "u_host.shadow[75]$_SDFF_PP0_", "u_host.shadow[76]$_SDFF_PP0_", "u_host.shadow[77]$_SDFF_PP0_",
  "u_host.shadow[78]$_SDFF_PP0_", "u_host.shadow[79]$_SDFF_PP0_", "u_host.shadow[80]$_SDFF_PP0_", "u_host.shadow[81]$_SDFF_PP0_",
  "u_host.shadow[82]$_SDFF_PP0_", "u_host.shadow[83]$_SDFF_PP0_", "u_host.shadow[84]$_SDFF_PP0_", "u_host.shadow[85]$_SDFF_PP0_",
  "u_host.shadow[86]$_SDFF_PP0_", "u_host.shadow[87]$_SDFF_PP0_", "u_host.shadow[88]$_SDFF_PP0_", "u_host.shadow[89]$_SDFF_PP0_",
  "u_host.shadow[90]$_SDFF_PP0_", "u_host.shadow[91]$_SDFF_PP0_", "u_host.shadow[92]$_SDFF_PP0_", "u_host.shadow[93]$_SDFF_PP0_",
  "u_host.shadow[94]$_SDFF_PP0_", "u_host.shadow[95]$_SDFF_PP0_", "u_host.shadow[96]$_SDFF_PP0_", "u_host.shadow[97]$_SDFF_PP0_",
  "u_host.shadow[98]$_SDFF_PP0_", "u_host.shadow[99]$_SDFF_PP0_", "u_status.results[0]$_SDFFE_PN0P_", "u_status.results[10]$_SDFFE_PN0P_",
  "u_status.results[11]$_SDFFE_PN0P_", "u_status.results[12]$_SDFFE_PN0P_", "u_status.results[13]$_SDFFE_PN0P_", "u_status.results[14]$_SDFFE_PN0P_",
  "u_status.results[15]$_SDFFE_PN0P_", "u_status.results[16]$_SDFFE_PN0P_", "u_status.results[17]$_SDFFE_PN0P_", "u_status.results[18]$_SDFFE_PN0P_",
  "u_status.results[19]$_SDFFE_PN0P_", "u_status.results[1]$_SDFFE_PN0P_", "u_status.results[20]$_SDFFE_PN0P_", "u_status.results[21]$_SDFFE_PN0P_",
  "u_status.results[22]$_SDFFE_PN0P_", "u_status.results[23]$_SDFFE_PN0P_", "u_status.results[24]$_SDFFE_PN0P_", "u_status.results[25]$_SDFFE_PN0P_",
  "u_status.results[26]$_SDFFE_PN0P_", "u_status.results[27]$_SDFFE_PN0P_", "u_status.results[28]$_SDFFE_PN0P_", "u_status.results[29]$_SDFFE_PN0P_",
  "u_status.results[2]$_SDFFE_PN0P_", "u_status.results[30]$_SDFFE_PN0P_", "u_status.results[31]$_SDFFE_PN0P_", "u_status.results[3]$_SDFFE_PN0P_",
  "u_status.results[4]$_SDFFE_PN0P_", "u_status.results[5]$_SDFFE_PN0P_", "u_status.results[6]$_SDFFE_PN0P_", "u_status.results[7]$_SDFFE_PN0P_",
  "u_status.results[8]$_SDFFE_PN0P_", "u_status.results[9]$_SDFFE_PN0P_", "u_status.snapshot[100]$_DFF_P_", "u_status.snapshot[101]$_DFF_P_",
  "u_status.snapshot[70]$_DFF_P_", "u_status.snapshot[71]$_DFF_P_", "u_status.snapshot[72]$_DFF_P_", "u_status.snapshot[73]$_DFF_P_",
  "u_status.snapshot[74]$_DFF_P_", "u_status.snapshot[75]$_DFF_P_", "u_status.snapshot[76]$_DFF_P_", "u_status.snapshot[77]$_DFF_P_",
  "u_status.snapshot[78]$_DFF_P_", "u_status.snapshot[79]$_DFF_P_", "u_status.snapshot[80]$_DFF_P_", "u_status.snapshot[81]$_DFF_P_",
  "u_status.snapshot[82]$_DFF_P_", "u_status.snapshot[83]$_DFF_P_", "u_status.snapshot[84]$_DFF_P_", "u_status.snapshot[85]$_DFF_P_",
  "u_status.snapshot[86]$_DFF_P_", "u_status.snapshot[87]$_DFF_P_", "u_status.snapshot[88]$_DFF_P_", "u_status.snapshot[89]$_DFF_P_",
  "u_status.snapshot[90]$_DFF_P_", "u_status.snapshot[91]$_DFF_P_", "u_status.snapshot[92]$_DFF_P_", "u_status.snapshot[93]$_DFF_P_",
  "u_status.snapshot[94]$_DFF_P_", "u_status.snapshot[95]$_DFF_P_", "u_status.snapshot[96]$_DFF_P_", "u_status.snapshot[97]$_DFF_P_",
  "u_status.snapshot[98]$_DFF_P_", "u_status.snapshot[99]$_DFF_P_",
  # leaf buffers added beside full leaves, on the same input net
  "eco_results_leaf_0", "eco_results_leaf_1", "eco_results_leaf_2", "eco_results_leaf_3", "eco_results_leaf_4", "eco_results_leaf_5",
]
reason = "The patch removes the gates of the old read multiplexer and busy term (swept once the new cones drive ahb_hrdata and snapshot[65]); the 98 new registers (snapshot, shadow and count bits and the two beat pulses) are new sinks of the clock groups of their RTL clocks; six leaf buffers are added beside leaves that would pass 16 pins, on the same input nets, so that they arrive with them (runs/eco-01.rst)"

# Set from the estimate in runs/eco-01.rst before the first complete ECO run: 98 new registers,
# 326 cone cells, 85 hold cells at the 1.1 rate, 10 repeaters and 6 clock leaves (525 cells); the
# cones that the sweep removes (98 cells); about 300 nets of the start whose pins change, and as
# many again that the router may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "nets_rerouted"
max = 600
