kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# Outline at RTL freeze: the 3:2 core that 52% utilization gives, with its margin
[[goal]]
figure = "die_area_um2"
max = 2770000
