kind = "block"
kit = "asap7"

# twice the estimate of 25,000 cells, as a ceiling
cells = 50000

# 3% at 1.25 times peak-load power is 2.4% at peak power. The slice keeps 0.6%
# of it, measured from its own supply pins, and the top 1.8%.
[limits]
ir_drop_pct = 0.6

# partitions route M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# scan shift on the core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]
