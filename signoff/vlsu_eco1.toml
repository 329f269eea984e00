# Rockslide-VLSU top level, release 1.1: functional ECO 1 on the released layout
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_top.toml"]
name = "vlsu_eco1"
design = "build/vlsu_eco1/src/design.json"

[files]
synth = "build/vlsu_eco1/synth/vlsu.v"
def = "build/vlsu_eco1/6_final.def"
gds = "build/vlsu_eco1/6_final.gds"

# The start is release 1.0's top as make rebuilds it. Fill is taken out where the new
# cells go and put back in the gaps when the level is finished.
[frozen]
start = "build/vlsu/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["FILLER_*"]
reason = "fill cells carry no logic and are placed again around the ECO's cells"

# The ECO's own bounds, set before its first run: the new cones (54 cells in
# synthesis) with the buffers that repair adds, the old cones that they replace
# (36 cells in synthesis, with the release's buffers on them), and no start cell
# moved
[[goal]]
figure = "cells_added"
max = 90

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
