# Rockslide-VLSU top level, 1066 MHz grade: release 1.1's function in a new layout
include = ["signoff/vlsu_1066.limits.toml", "signoff/vlsu_top.toml"]
name = "vlsu_1066"
design = "build/vlsu_1066/src/design.json"

[files]
synth = "build/vlsu_1066/synth/vlsu.v"
def = "build/vlsu_1066/6_final.def"
gds = "build/vlsu_1066/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu_1066_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vlsu_1066_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/vlsu_1066_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_1066_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vlsu_1066_capture.sdc"]

# The hardened banks
[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank_1066/abstract/vlsu_bank.lef"
gds = "build/vlsu_bank_1066/6_final.gds"
lib = { slow = "build/vlsu_bank_1066/abstract/vlsu_bank_slow.lib", typical = "build/vlsu_bank_1066/abstract/vlsu_bank_typical.lib", fast = "build/vlsu_bank_1066/abstract/vlsu_bank_fast.lib" }
