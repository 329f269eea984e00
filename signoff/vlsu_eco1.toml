# Rockslide-VLSU top level, release 1.1: functional ECO 1 on the released layout
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_top.toml"]
name = "vlsu_eco1"
design = "build/vlsu_eco1/src/design.json"

[files]
synth = "build/vlsu_eco1/synth/vlsu.v"
def = "build/vlsu_eco1/6_final.def"
gds = "build/vlsu_eco1/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vlsu_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/vlsu_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vlsu_capture.sdc"]

# The hardened banks
[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank/abstract/vlsu_bank.lef"
gds = "build/vlsu_bank/6_final.gds"
lib = { slow = "build/vlsu_bank/abstract/vlsu_bank_slow.lib", typical = "build/vlsu_bank/abstract/vlsu_bank_typical.lib", fast = "build/vlsu_bank/abstract/vlsu_bank_fast.lib" }

# The start is release 1.0's top as make rebuilds it. The cells that the ECO removes
# are the old fan-in cones of PARITY_ADDR's registers, which flow/functional_eco.tcl
# lists with their registers in reports/functional_eco_removed.tsv.
[frozen]
start = "build/vlsu/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_58437_", "_58439_", "_58440_", "_58441_", "_58442_", "_58443_", "_58444_",
  "_58445_", "_58446_", "_58447_", "_58448_", "_58449_", "_58450_", "_58451_",
  "_58452_", "_58453_", "_58454_", "_58455_", "_58456_", "_58457_", "_58458_",
  "_58459_", "_58460_", "_58461_", "_58462_", "_58463_", "_58464_", "_58465_",
  "_58466_", "_58467_", "_58468_", "_58469_", "_58470_", "hold31713", "hold32159",
  "hold32163", "hold34583", "rebuffer13424", "rebuffer13425", "rebuffer15414",
  "rebuffer15415", "rebuffer15419", "rebuffer15420", "rebuffer18536", "rebuffer18537",
  "rebuffer18538", "rebuffer18539", "rebuffer18540", "rebuffer18541", "rebuffer18542",
  "rebuffer18543", "rebuffer18544", "rebuffer18545", "rebuffer197", "rebuffer198",
  "rebuffer202", "rebuffer203", "rebuffer6154"]
reason = "the old fan-in cones of u_csr.parity_addr_q[0] to [31], which the ECO replaces: 32 OAI22 gates, the NAND2 of the old load enable, and 20 inverters, a BUFx4 and 4 hold buffers that release 1.0's timing and hold repairs put on those cones"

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
