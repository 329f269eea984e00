# Rockslide-VLSU bank partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 38000                    # twice the bank's own estimate of 19,000 instances

[limits]
ir_drop_pct = 0.5                # bank's share of 2.4% at the sustained run (3% at 1.25 times its power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 1.0718

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0718               # 933 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0                 # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: cells and macros at 53% utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 8600
