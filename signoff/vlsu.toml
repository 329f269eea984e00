# Rockslide-VLSU top level
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_top.toml"]
design = "build/vlsu/src/design.json"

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

# TAP status after a clk reset early in MBIST
# The locked bench resets clk within a few cycles of the start, before the TAP has taken
# any status message, so an expectation cleared by the wrong message goes unseen. This
# bench moves the start over one status handshake and resets once the test runs.
[[extra_bench]]
top = "tap_status_tb"
files = ["tb/tap_status_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+offset=0", "+offset=1", "+offset=2", "+offset=3", "+offset=4", "+offset=5"]

# MBIST started while a fault completion awaits req_flush: the restart and younger
# instructions wait until done, and the restarted store's bytes are read back after it
[[extra_bench]]
top = "mbist_flush_tb"
files = ["tb/mbist_flush_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=store", "+test=load"]

# MBIST_STATUS after a short clk reset, released over the tck phase, at both grades'
# clk periods
[[extra_bench]]
top = "status_reset_tb"
files = ["tb/status_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=sweep +clk_ps=938.1", "+test=sweep +clk_ps=1071.8"]

# MBIST aborted flag around clk resets that end no test, at both grades' clk periods. The
# short sweep keeps sign-off's many runs of it brief; CI runs the full sweep.
[[extra_bench]]
top = "tap_aborted_tb"
files = ["tb/tap_aborted_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=all +sweep=short +clk_ps=938.1", "+test=all +sweep=short +clk_ps=1071.8"]

# Fault element and address of seg stores that fault at any beat
[[extra_bench]]
top = "seg_fault_tb"
files = ["tb/seg_fault_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=seg_store"]
