# Hypothesis bank of the 135 MHz grade, the hardened partition placed four times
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
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_correlation_cycles"
max = 6400

# Outline at RTL freeze: the routed bank's cells and RAMs at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 2150000
