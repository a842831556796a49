include = "signoff/dmma_tile.limits.toml"
design = "designs/dmma_tile.json"

[files]
synth = "build/dmma_tile/1_synth.v"
odb = "build/dmma_tile/6_final.odb"
gds = "build/dmma_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmma_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmma_tile.shift.sdc"]

[[timing.port]]
name = ["a_in_*", "dr_in_*", "fd_*", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["a_out_*", "dr_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
