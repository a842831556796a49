kind = "block"
kit = "asap7"
cells = 28000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 6.0

[[goal]]
figure = "bench_step_cycles"
max = 256

# The outline fixed at RTL freeze: the tile row with channels of at most
# 10 um and the bank slices below it.
[[goal]]
figure = "die_area_um2"
max = 113000

# Power recovery after release 1.0: the workload's power at the typical
# corner with the eight tiles and ten SRAMs, 155.8 mW on release 1.0.
[[goal]]
figure = "power_mw"
max = 148.0
