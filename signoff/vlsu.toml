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

# Power: each bump on its 50 um pitch feeds the M9 straps of its net under its
# 16 um pad, at points 2 um apart, as the grid stage writes them
[power]
sources.VDD = [
  ["M9", 25.344, 20.870],
  ["M9", 25.344, 22.870],
  ["M9", 25.344, 24.870],
  ["M9", 25.344, 26.870],
  ["M9", 25.344, 28.870],
  ["M9", 25.344, 30.870],
  ["M9", 25.344, 32.870],
  ["M9", 25.344, 34.870],
  ["M9", 125.344, 20.870],
  ["M9", 125.344, 22.870],
  ["M9", 125.344, 24.870],
  ["M9", 125.344, 26.870],
  ["M9", 125.344, 28.870],
  ["M9", 125.344, 30.870],
  ["M9", 125.344, 32.870],
  ["M9", 125.344, 34.870],
  ["M9", 225.344, 20.870],
  ["M9", 225.344, 22.870],
  ["M9", 225.344, 24.870],
  ["M9", 225.344, 26.870],
  ["M9", 225.344, 28.870],
  ["M9", 225.344, 30.870],
  ["M9", 225.344, 32.870],
  ["M9", 225.344, 34.870],
  ["M9", 325.344, 20.870],
  ["M9", 325.344, 22.870],
  ["M9", 325.344, 24.870],
  ["M9", 325.344, 26.870],
  ["M9", 325.344, 28.870],
  ["M9", 325.344, 30.870],
  ["M9", 325.344, 32.870],
  ["M9", 325.344, 34.870],
  ["M9", 425.344, 20.870],
  ["M9", 425.344, 22.870],
  ["M9", 425.344, 24.870],
  ["M9", 425.344, 26.870],
  ["M9", 425.344, 28.870],
  ["M9", 425.344, 30.870],
  ["M9", 425.344, 32.870],
  ["M9", 425.344, 34.870],
  ["M9", 75.344, 70.870],
  ["M9", 75.344, 72.870],
  ["M9", 75.344, 74.870],
  ["M9", 75.344, 76.870],
  ["M9", 75.344, 78.870],
  ["M9", 75.344, 80.870],
  ["M9", 75.344, 82.870],
  ["M9", 75.344, 84.870],
  ["M9", 175.344, 70.870],
  ["M9", 175.344, 72.870],
  ["M9", 175.344, 74.870],
  ["M9", 175.344, 76.870],
  ["M9", 175.344, 78.870],
  ["M9", 175.344, 80.870],
  ["M9", 175.344, 82.870],
  ["M9", 175.344, 84.870],
  ["M9", 275.344, 70.870],
  ["M9", 275.344, 72.870],
  ["M9", 275.344, 74.870],
  ["M9", 275.344, 76.870],
  ["M9", 275.344, 78.870],
  ["M9", 275.344, 80.870],
  ["M9", 275.344, 82.870],
  ["M9", 275.344, 84.870],
  ["M9", 375.344, 70.870],
  ["M9", 375.344, 72.870],
  ["M9", 375.344, 74.870],
  ["M9", 375.344, 76.870],
  ["M9", 375.344, 78.870],
  ["M9", 375.344, 80.870],
  ["M9", 375.344, 82.870],
  ["M9", 375.344, 84.870],
  ["M9", 475.344, 70.870],
  ["M9", 475.344, 72.870],
  ["M9", 475.344, 74.870],
  ["M9", 475.344, 76.870],
  ["M9", 475.344, 78.870],
  ["M9", 475.344, 80.870],
  ["M9", 475.344, 82.870],
  ["M9", 475.344, 84.870],
  ["M9", 25.344, 120.870],
  ["M9", 25.344, 122.870],
  ["M9", 25.344, 124.870],
  ["M9", 25.344, 126.870],
  ["M9", 25.344, 128.870],
  ["M9", 25.344, 130.870],
  ["M9", 25.344, 132.870],
  ["M9", 25.344, 134.870],
  ["M9", 125.344, 120.870],
  ["M9", 125.344, 122.870],
  ["M9", 125.344, 124.870],
  ["M9", 125.344, 126.870],
  ["M9", 125.344, 128.870],
  ["M9", 125.344, 130.870],
  ["M9", 125.344, 132.870],
  ["M9", 125.344, 134.870],
  ["M9", 225.344, 120.870],
  ["M9", 225.344, 122.870],
  ["M9", 225.344, 124.870],
  ["M9", 225.344, 126.870],
  ["M9", 225.344, 128.870],
  ["M9", 225.344, 130.870],
  ["M9", 225.344, 132.870],
  ["M9", 225.344, 134.870],
  ["M9", 325.344, 120.870],
  ["M9", 325.344, 122.870],
  ["M9", 325.344, 124.870],
  ["M9", 325.344, 126.870],
  ["M9", 325.344, 128.870],
  ["M9", 325.344, 130.870],
  ["M9", 325.344, 132.870],
  ["M9", 325.344, 134.870],
  ["M9", 425.344, 120.870],
  ["M9", 425.344, 122.870],
  ["M9", 425.344, 124.870],
  ["M9", 425.344, 126.870],
  ["M9", 425.344, 128.870],
  ["M9", 425.344, 130.870],
  ["M9", 425.344, 132.870],
  ["M9", 425.344, 134.870],
  ["M9", 75.344, 170.870],
  ["M9", 75.344, 172.870],
  ["M9", 75.344, 174.870],
  ["M9", 75.344, 176.870],
  ["M9", 75.344, 178.870],
  ["M9", 75.344, 180.870],
  ["M9", 75.344, 182.870],
  ["M9", 75.344, 184.870],
  ["M9", 175.344, 170.870],
  ["M9", 175.344, 172.870],
  ["M9", 175.344, 174.870],
  ["M9", 175.344, 176.870],
  ["M9", 175.344, 178.870],
  ["M9", 175.344, 180.870],
  ["M9", 175.344, 182.870],
  ["M9", 175.344, 184.870],
  ["M9", 275.344, 170.870],
  ["M9", 275.344, 172.870],
  ["M9", 275.344, 174.870],
  ["M9", 275.344, 176.870],
  ["M9", 275.344, 178.870],
  ["M9", 275.344, 180.870],
  ["M9", 275.344, 182.870],
  ["M9", 275.344, 184.870],
  ["M9", 375.344, 170.870],
  ["M9", 375.344, 172.870],
  ["M9", 375.344, 174.870],
  ["M9", 375.344, 176.870],
  ["M9", 375.344, 178.870],
  ["M9", 375.344, 180.870],
  ["M9", 375.344, 182.870],
  ["M9", 375.344, 184.870],
  ["M9", 475.344, 170.870],
  ["M9", 475.344, 172.870],
  ["M9", 475.344, 174.870],
  ["M9", 475.344, 176.870],
  ["M9", 475.344, 178.870],
  ["M9", 475.344, 180.870],
  ["M9", 475.344, 182.870],
  ["M9", 475.344, 184.870]
]
sources.VSS = [
  ["M9", 70.344, 20.870],
  ["M9", 70.344, 22.870],
  ["M9", 70.344, 24.870],
  ["M9", 70.344, 26.870],
  ["M9", 70.344, 28.870],
  ["M9", 70.344, 30.870],
  ["M9", 70.344, 32.870],
  ["M9", 70.344, 34.870],
  ["M9", 80.344, 20.870],
  ["M9", 80.344, 22.870],
  ["M9", 80.344, 24.870],
  ["M9", 80.344, 26.870],
  ["M9", 80.344, 28.870],
  ["M9", 80.344, 30.870],
  ["M9", 80.344, 32.870],
  ["M9", 80.344, 34.870],
  ["M9", 170.344, 20.870],
  ["M9", 170.344, 22.870],
  ["M9", 170.344, 24.870],
  ["M9", 170.344, 26.870],
  ["M9", 170.344, 28.870],
  ["M9", 170.344, 30.870],
  ["M9", 170.344, 32.870],
  ["M9", 170.344, 34.870],
  ["M9", 180.344, 20.870],
  ["M9", 180.344, 22.870],
  ["M9", 180.344, 24.870],
  ["M9", 180.344, 26.870],
  ["M9", 180.344, 28.870],
  ["M9", 180.344, 30.870],
  ["M9", 180.344, 32.870],
  ["M9", 180.344, 34.870],
  ["M9", 270.344, 20.870],
  ["M9", 270.344, 22.870],
  ["M9", 270.344, 24.870],
  ["M9", 270.344, 26.870],
  ["M9", 270.344, 28.870],
  ["M9", 270.344, 30.870],
  ["M9", 270.344, 32.870],
  ["M9", 270.344, 34.870],
  ["M9", 280.344, 20.870],
  ["M9", 280.344, 22.870],
  ["M9", 280.344, 24.870],
  ["M9", 280.344, 26.870],
  ["M9", 280.344, 28.870],
  ["M9", 280.344, 30.870],
  ["M9", 280.344, 32.870],
  ["M9", 280.344, 34.870],
  ["M9", 370.344, 20.870],
  ["M9", 370.344, 22.870],
  ["M9", 370.344, 24.870],
  ["M9", 370.344, 26.870],
  ["M9", 370.344, 28.870],
  ["M9", 370.344, 30.870],
  ["M9", 370.344, 32.870],
  ["M9", 370.344, 34.870],
  ["M9", 380.344, 20.870],
  ["M9", 380.344, 22.870],
  ["M9", 380.344, 24.870],
  ["M9", 380.344, 26.870],
  ["M9", 380.344, 28.870],
  ["M9", 380.344, 30.870],
  ["M9", 380.344, 32.870],
  ["M9", 380.344, 34.870],
  ["M9", 470.344, 20.870],
  ["M9", 470.344, 22.870],
  ["M9", 470.344, 24.870],
  ["M9", 470.344, 26.870],
  ["M9", 470.344, 28.870],
  ["M9", 470.344, 30.870],
  ["M9", 470.344, 32.870],
  ["M9", 470.344, 34.870],
  ["M9", 480.344, 20.870],
  ["M9", 480.344, 22.870],
  ["M9", 480.344, 24.870],
  ["M9", 480.344, 26.870],
  ["M9", 480.344, 28.870],
  ["M9", 480.344, 30.870],
  ["M9", 480.344, 32.870],
  ["M9", 480.344, 34.870],
  ["M9", 20.344, 70.870],
  ["M9", 20.344, 72.870],
  ["M9", 20.344, 74.870],
  ["M9", 20.344, 76.870],
  ["M9", 20.344, 78.870],
  ["M9", 20.344, 80.870],
  ["M9", 20.344, 82.870],
  ["M9", 20.344, 84.870],
  ["M9", 30.344, 70.870],
  ["M9", 30.344, 72.870],
  ["M9", 30.344, 74.870],
  ["M9", 30.344, 76.870],
  ["M9", 30.344, 78.870],
  ["M9", 30.344, 80.870],
  ["M9", 30.344, 82.870],
  ["M9", 30.344, 84.870],
  ["M9", 120.344, 70.870],
  ["M9", 120.344, 72.870],
  ["M9", 120.344, 74.870],
  ["M9", 120.344, 76.870],
  ["M9", 120.344, 78.870],
  ["M9", 120.344, 80.870],
  ["M9", 120.344, 82.870],
  ["M9", 120.344, 84.870],
  ["M9", 130.344, 70.870],
  ["M9", 130.344, 72.870],
  ["M9", 130.344, 74.870],
  ["M9", 130.344, 76.870],
  ["M9", 130.344, 78.870],
  ["M9", 130.344, 80.870],
  ["M9", 130.344, 82.870],
  ["M9", 130.344, 84.870],
  ["M9", 220.344, 70.870],
  ["M9", 220.344, 72.870],
  ["M9", 220.344, 74.870],
  ["M9", 220.344, 76.870],
  ["M9", 220.344, 78.870],
  ["M9", 220.344, 80.870],
  ["M9", 220.344, 82.870],
  ["M9", 220.344, 84.870],
  ["M9", 230.344, 70.870],
  ["M9", 230.344, 72.870],
  ["M9", 230.344, 74.870],
  ["M9", 230.344, 76.870],
  ["M9", 230.344, 78.870],
  ["M9", 230.344, 80.870],
  ["M9", 230.344, 82.870],
  ["M9", 230.344, 84.870],
  ["M9", 320.344, 70.870],
  ["M9", 320.344, 72.870],
  ["M9", 320.344, 74.870],
  ["M9", 320.344, 76.870],
  ["M9", 320.344, 78.870],
  ["M9", 320.344, 80.870],
  ["M9", 320.344, 82.870],
  ["M9", 320.344, 84.870],
  ["M9", 330.344, 70.870],
  ["M9", 330.344, 72.870],
  ["M9", 330.344, 74.870],
  ["M9", 330.344, 76.870],
  ["M9", 330.344, 78.870],
  ["M9", 330.344, 80.870],
  ["M9", 330.344, 82.870],
  ["M9", 330.344, 84.870],
  ["M9", 420.344, 70.870],
  ["M9", 420.344, 72.870],
  ["M9", 420.344, 74.870],
  ["M9", 420.344, 76.870],
  ["M9", 420.344, 78.870],
  ["M9", 420.344, 80.870],
  ["M9", 420.344, 82.870],
  ["M9", 420.344, 84.870],
  ["M9", 430.344, 70.870],
  ["M9", 430.344, 72.870],
  ["M9", 430.344, 74.870],
  ["M9", 430.344, 76.870],
  ["M9", 430.344, 78.870],
  ["M9", 430.344, 80.870],
  ["M9", 430.344, 82.870],
  ["M9", 430.344, 84.870],
  ["M9", 70.344, 120.870],
  ["M9", 70.344, 122.870],
  ["M9", 70.344, 124.870],
  ["M9", 70.344, 126.870],
  ["M9", 70.344, 128.870],
  ["M9", 70.344, 130.870],
  ["M9", 70.344, 132.870],
  ["M9", 70.344, 134.870],
  ["M9", 80.344, 120.870],
  ["M9", 80.344, 122.870],
  ["M9", 80.344, 124.870],
  ["M9", 80.344, 126.870],
  ["M9", 80.344, 128.870],
  ["M9", 80.344, 130.870],
  ["M9", 80.344, 132.870],
  ["M9", 80.344, 134.870],
  ["M9", 170.344, 120.870],
  ["M9", 170.344, 122.870],
  ["M9", 170.344, 124.870],
  ["M9", 170.344, 126.870],
  ["M9", 170.344, 128.870],
  ["M9", 170.344, 130.870],
  ["M9", 170.344, 132.870],
  ["M9", 170.344, 134.870],
  ["M9", 180.344, 120.870],
  ["M9", 180.344, 122.870],
  ["M9", 180.344, 124.870],
  ["M9", 180.344, 126.870],
  ["M9", 180.344, 128.870],
  ["M9", 180.344, 130.870],
  ["M9", 180.344, 132.870],
  ["M9", 180.344, 134.870],
  ["M9", 270.344, 120.870],
  ["M9", 270.344, 122.870],
  ["M9", 270.344, 124.870],
  ["M9", 270.344, 126.870],
  ["M9", 270.344, 128.870],
  ["M9", 270.344, 130.870],
  ["M9", 270.344, 132.870],
  ["M9", 270.344, 134.870],
  ["M9", 280.344, 120.870],
  ["M9", 280.344, 122.870],
  ["M9", 280.344, 124.870],
  ["M9", 280.344, 126.870],
  ["M9", 280.344, 128.870],
  ["M9", 280.344, 130.870],
  ["M9", 280.344, 132.870],
  ["M9", 280.344, 134.870],
  ["M9", 370.344, 120.870],
  ["M9", 370.344, 122.870],
  ["M9", 370.344, 124.870],
  ["M9", 370.344, 126.870],
  ["M9", 370.344, 128.870],
  ["M9", 370.344, 130.870],
  ["M9", 370.344, 132.870],
  ["M9", 370.344, 134.870],
  ["M9", 380.344, 120.870],
  ["M9", 380.344, 122.870],
  ["M9", 380.344, 124.870],
  ["M9", 380.344, 126.870],
  ["M9", 380.344, 128.870],
  ["M9", 380.344, 130.870],
  ["M9", 380.344, 132.870],
  ["M9", 380.344, 134.870],
  ["M9", 470.344, 120.870],
  ["M9", 470.344, 122.870],
  ["M9", 470.344, 124.870],
  ["M9", 470.344, 126.870],
  ["M9", 470.344, 128.870],
  ["M9", 470.344, 130.870],
  ["M9", 470.344, 132.870],
  ["M9", 470.344, 134.870],
  ["M9", 480.344, 120.870],
  ["M9", 480.344, 122.870],
  ["M9", 480.344, 124.870],
  ["M9", 480.344, 126.870],
  ["M9", 480.344, 128.870],
  ["M9", 480.344, 130.870],
  ["M9", 480.344, 132.870],
  ["M9", 480.344, 134.870],
  ["M9", 20.344, 170.870],
  ["M9", 20.344, 172.870],
  ["M9", 20.344, 174.870],
  ["M9", 20.344, 176.870],
  ["M9", 20.344, 178.870],
  ["M9", 20.344, 180.870],
  ["M9", 20.344, 182.870],
  ["M9", 20.344, 184.870],
  ["M9", 30.344, 170.870],
  ["M9", 30.344, 172.870],
  ["M9", 30.344, 174.870],
  ["M9", 30.344, 176.870],
  ["M9", 30.344, 178.870],
  ["M9", 30.344, 180.870],
  ["M9", 30.344, 182.870],
  ["M9", 30.344, 184.870],
  ["M9", 120.344, 170.870],
  ["M9", 120.344, 172.870],
  ["M9", 120.344, 174.870],
  ["M9", 120.344, 176.870],
  ["M9", 120.344, 178.870],
  ["M9", 120.344, 180.870],
  ["M9", 120.344, 182.870],
  ["M9", 120.344, 184.870],
  ["M9", 130.344, 170.870],
  ["M9", 130.344, 172.870],
  ["M9", 130.344, 174.870],
  ["M9", 130.344, 176.870],
  ["M9", 130.344, 178.870],
  ["M9", 130.344, 180.870],
  ["M9", 130.344, 182.870],
  ["M9", 130.344, 184.870],
  ["M9", 220.344, 170.870],
  ["M9", 220.344, 172.870],
  ["M9", 220.344, 174.870],
  ["M9", 220.344, 176.870],
  ["M9", 220.344, 178.870],
  ["M9", 220.344, 180.870],
  ["M9", 220.344, 182.870],
  ["M9", 220.344, 184.870],
  ["M9", 230.344, 170.870],
  ["M9", 230.344, 172.870],
  ["M9", 230.344, 174.870],
  ["M9", 230.344, 176.870],
  ["M9", 230.344, 178.870],
  ["M9", 230.344, 180.870],
  ["M9", 230.344, 182.870],
  ["M9", 230.344, 184.870],
  ["M9", 320.344, 170.870],
  ["M9", 320.344, 172.870],
  ["M9", 320.344, 174.870],
  ["M9", 320.344, 176.870],
  ["M9", 320.344, 178.870],
  ["M9", 320.344, 180.870],
  ["M9", 320.344, 182.870],
  ["M9", 320.344, 184.870],
  ["M9", 330.344, 170.870],
  ["M9", 330.344, 172.870],
  ["M9", 330.344, 174.870],
  ["M9", 330.344, 176.870],
  ["M9", 330.344, 178.870],
  ["M9", 330.344, 180.870],
  ["M9", 330.344, 182.870],
  ["M9", 330.344, 184.870],
  ["M9", 420.344, 170.870],
  ["M9", 420.344, 172.870],
  ["M9", 420.344, 174.870],
  ["M9", 420.344, 176.870],
  ["M9", 420.344, 178.870],
  ["M9", 420.344, 180.870],
  ["M9", 420.344, 182.870],
  ["M9", 420.344, 184.870],
  ["M9", 430.344, 170.870],
  ["M9", 430.344, 172.870],
  ["M9", 430.344, 174.870],
  ["M9", 430.344, 176.870],
  ["M9", 430.344, 178.870],
  ["M9", 430.344, 180.870],
  ["M9", 430.344, 182.870],
  ["M9", 430.344, 184.870]
]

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
hold = { scan_en = 0, "u_bank*/scan_in[0]" = 0, "u_bank*/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen chains are stitched after placement: the RTL wires each scan_in and scan_out straight to a bank segment, and the stitcher puts a share of the top's flops and a lockup latch in front of each segment, so the banks' scan inputs, which a bank reads only while scan_en shifts, are held at 0 for the functional comparison"

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers sit on word addresses, so the two low address bits are ignored; the only writable data bit is CONTROL[0], and a write to a counter or to PARITY_COUNT clears it whatever the data"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, one in front of each bank segment; each holds the top's scan data until the falling edge, so that the bank's flops see it half a cycle after the top launches it"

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
reason = "in test mode the synchronizer flops follow rst_n through their asynchronous clear and set, so rst_n reaches the flops directly, timed as a 100 MHz input"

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
from = ["u_mbist.message_done_q*", "u_mbist.message_running_q*", "u_mbist.message_fail_bank_q*", "u_mbist.message_marker_q*"]
reason = "MBIST status message, held from the status request until its acknowledge and taken in tck behind the synchronized request"
