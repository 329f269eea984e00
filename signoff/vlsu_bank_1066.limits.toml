# Rockslide-VLSU bank partition, 1066 MHz grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 38000                    # twice the bank's own estimate of 19,000 instances

[limits]
ir_drop_pct = 0.5                # bank's share of 2.4% at the sustained run (3% at 1.25 times its power)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.9381

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 0.9381               # 1066 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0                 # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.030]

# The 933 MHz grade's partition outline, 107.136 x 77.220 um, so that the top
# keeps its floorplan and its outline
[[goal]]
figure = "die_area_um2"
max = 8600

[[goal]]
figure = "die_width_um"
min = 107.135
max = 107.137

[[goal]]
figure = "die_height_um"
min = 77.219
max = 77.221
