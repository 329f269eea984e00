# Rockslide-VLSU top level
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_top.toml"]
design = "design.json"

[files]
synth = "build/vlsu/synth/vlsu.v"
def = "build/vlsu/6_final.def"
gds = "build/vlsu/6_final.gds"
