# Rockslide-VLSU top level
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_top.toml"]
design = "design.json"

[files]
synth = "build/vlsu/synth/vlsu.v"
def = "build/vlsu/6_final.def"
gds = "build/vlsu/6_final.gds"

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
