kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 8.51

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"
max = 1894000
