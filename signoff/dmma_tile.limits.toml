kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The outline fixed at RTL freeze: 58% starting utilization of the
# synthesized cells at three times as tall as wide.
[[goal]]
figure = "die_area_um2"
min = 7850
max = 8150

# Power recovery after release 1.0: the workload's power at the typical
# corner, 8.475 mW on release 1.0.
[[goal]]
figure = "power_mw"
max = 8.0
