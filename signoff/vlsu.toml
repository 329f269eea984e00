# Rockslide-VLSU top level
include = "signoff/vlsu.limits.toml"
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

# Scan pins outside the scan modes, at half the clk period like the other test
# pins; the chains carry no function there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.5359]
output_ns = [0.0, 0.5359]

# Macros: the SRAMs inside the banks, and the hardened banks
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank/abstract/vlsu_bank.lef"
gds = "build/vlsu_bank/6_final.gds"
lib = { slow = "build/vlsu_bank/abstract/vlsu_bank_slow.lib", typical = "build/vlsu_bank/abstract/vlsu_bank_typical.lib", fast = "build/vlsu_bank/abstract/vlsu_bank_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen chains are stitched after placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "rst_n clears the two-flop reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode rst_n bypasses the synchronizer and reaches the flops directly, timed as a 100 MHz input"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 TAP reset clears the TAP's own flops asynchronously; its release is timed against tck at the TAP pins' budget"

# TAP and MBIST crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request_q*"]
reason = "MBIST start request, tck to clk, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.start_ack_q*"]
reason = "MBIST start acknowledge, clk to tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.status_request_q*"]
reason = "MBIST status request, clk to tck, of the status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.status_ack_q*"]
reason = "MBIST status acknowledge, tck to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.aborted_q*"]
reason = "aborted flag, tck to clk, a level"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.hold_done_q*", "u_mbist.hold_fail_q*", "u_mbist.hold_running_q*", "u_mbist.hold_fail_bank_q*", "u_mbist.hold_marker_q*"]
reason = "MBIST status message, held from the status request until its acknowledge and taken in tck behind the synchronized request"
