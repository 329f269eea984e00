# Rockslide-VLSU bank partition, 1066 MHz grade
include = "signoff/vlsu_bank_1066.limits.toml"
name = "vlsu_bank_1066"
design = "build/vlsu_1066/src/designs/vlsu_bank.json"

[files]
synth = "build/vlsu_bank_1066/synth/vlsu_bank.v"
def = "build/vlsu_bank_1066/6_final.def"
gds = "build/vlsu_bank_1066/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu_bank_1066_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/vlsu_bank_1066_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_bank_1066_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vlsu_bank_1066_capture.sdc"]

# Port budgets at the partition pins, split again for 938.1 ps. The top's part
# of cycle 3 (clock-to-output and up to 360 um of repeated wire) does not shrink
# with the period, and the bank's slowest request pin needs about 290 ps. The
# top gets 580 ps, which would have left it about 19 ps in release 1.2's flat
# timing. Responses and credits leave the bank from registers through one
# inverter and the output buffer, so the top keeps its 700 ps. The reset and the
# test controls keep 500 ps. In the scan modes every pin has half of the 100 MHz
# period.
[[timing.port]]
name = ["rst_n", "test_mode", "scan_en"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.580]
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
