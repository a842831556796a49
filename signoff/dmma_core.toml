include = ["signoff/dmma_core.limits.toml", "signoff/dmma_core.ir_sources.toml"]
design = "design.json"

[files]
synth = "build/dmma_core/1_synth.v"
odb = "build/dmma_core/6_final.odb"
gds = "build/dmma_core/6_final.gds"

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
