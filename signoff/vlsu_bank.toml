# Rockslide-VLSU bank partition
include = "signoff/vlsu_bank.limits.toml"
design = "build/vlsu/src/designs/vlsu_bank.json"

[files]
synth = "build/vlsu_bank/synth/vlsu_bank.v"
def = "build/vlsu_bank/6_final.def"
gds = "build/vlsu_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu_bank_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vlsu_bank_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_bank_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vlsu_bank_capture.sdc"]

# Port budgets at the partition pins. Every input goes to a register and every
# output comes from one, so the budgets split the pipeline cycles that cross
# the strips. Cycle 3 runs from the top's dispatch registers along the row into
# the bank: clock-to-output and about 360 um of repeated wire to the farthest
# bank take some 300 ps at SS, so the top gets 550 ps of the 1071.8 ps and the
# bank keeps the rest for its slot allocation. Cycle 6 carries the response word
# to the return crossbar, and the credits into the next dispatch decision; both
# leave the bank from registers, so the top gets 700 ps. The reset and the test
# controls fan out to every flop and get 500 ps. In the scan modes every pin has
# half of the 100 MHz period.
[[timing.port]]
name = ["rst_n", "test_mode", "scan_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.700]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Macros
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the two scan segments are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank has no test-mode logic of its own; the pin keeps the partition's ports alike at both levels"
