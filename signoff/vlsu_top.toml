# Rockslide-VLSU top level: ports, power, macros, scan and crossings of every
# release's and grade's configuration

# Scan pins outside the scan modes, at half the clk period like the other test
# pins, since the chains carry no function there. The entry follows each grade's
# period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "tap"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Power: each bump on its 50 um pitch feeds the M9 straps of its net under its
# 16 um pad, at points 2 um apart, as the grid stage writes them
[power]
sources.VDD = [
  ["M9", 25.344, 23.570],
  ["M9", 25.344, 25.570],
  ["M9", 25.344, 27.570],
  ["M9", 25.344, 29.570],
  ["M9", 25.344, 31.570],
  ["M9", 25.344, 33.570],
  ["M9", 25.344, 35.570],
  ["M9", 25.344, 37.570],
  ["M9", 125.344, 23.570],
  ["M9", 125.344, 25.570],
  ["M9", 125.344, 27.570],
  ["M9", 125.344, 29.570],
  ["M9", 125.344, 31.570],
  ["M9", 125.344, 33.570],
  ["M9", 125.344, 35.570],
  ["M9", 125.344, 37.570],
  ["M9", 225.344, 23.570],
  ["M9", 225.344, 25.570],
  ["M9", 225.344, 27.570],
  ["M9", 225.344, 29.570],
  ["M9", 225.344, 31.570],
  ["M9", 225.344, 33.570],
  ["M9", 225.344, 35.570],
  ["M9", 225.344, 37.570],
  ["M9", 325.344, 23.570],
  ["M9", 325.344, 25.570],
  ["M9", 325.344, 27.570],
  ["M9", 325.344, 29.570],
  ["M9", 325.344, 31.570],
  ["M9", 325.344, 33.570],
  ["M9", 325.344, 35.570],
  ["M9", 325.344, 37.570],
  ["M9", 425.344, 23.570],
  ["M9", 425.344, 25.570],
  ["M9", 425.344, 27.570],
  ["M9", 425.344, 29.570],
  ["M9", 425.344, 31.570],
  ["M9", 425.344, 33.570],
  ["M9", 425.344, 35.570],
  ["M9", 425.344, 37.570],
  ["M9", 75.344, 73.570],
  ["M9", 75.344, 75.570],
  ["M9", 75.344, 77.570],
  ["M9", 75.344, 79.570],
  ["M9", 75.344, 81.570],
  ["M9", 75.344, 83.570],
  ["M9", 75.344, 85.570],
  ["M9", 75.344, 87.570],
  ["M9", 175.344, 73.570],
  ["M9", 175.344, 75.570],
  ["M9", 175.344, 77.570],
  ["M9", 175.344, 79.570],
  ["M9", 175.344, 81.570],
  ["M9", 175.344, 83.570],
  ["M9", 175.344, 85.570],
  ["M9", 175.344, 87.570],
  ["M9", 275.344, 73.570],
  ["M9", 275.344, 75.570],
  ["M9", 275.344, 77.570],
  ["M9", 275.344, 79.570],
  ["M9", 275.344, 81.570],
  ["M9", 275.344, 83.570],
  ["M9", 275.344, 85.570],
  ["M9", 275.344, 87.570],
  ["M9", 375.344, 73.570],
  ["M9", 375.344, 75.570],
  ["M9", 375.344, 77.570],
  ["M9", 375.344, 79.570],
  ["M9", 375.344, 81.570],
  ["M9", 375.344, 83.570],
  ["M9", 375.344, 85.570],
  ["M9", 375.344, 87.570],
  ["M9", 475.344, 73.570],
  ["M9", 475.344, 75.570],
  ["M9", 475.344, 77.570],
  ["M9", 475.344, 79.570],
  ["M9", 475.344, 81.570],
  ["M9", 475.344, 83.570],
  ["M9", 475.344, 85.570],
  ["M9", 475.344, 87.570],
  ["M9", 25.344, 123.570],
  ["M9", 25.344, 125.570],
  ["M9", 25.344, 127.570],
  ["M9", 25.344, 129.570],
  ["M9", 25.344, 131.570],
  ["M9", 25.344, 133.570],
  ["M9", 25.344, 135.570],
  ["M9", 25.344, 137.570],
  ["M9", 125.344, 123.570],
  ["M9", 125.344, 125.570],
  ["M9", 125.344, 127.570],
  ["M9", 125.344, 129.570],
  ["M9", 125.344, 131.570],
  ["M9", 125.344, 133.570],
  ["M9", 125.344, 135.570],
  ["M9", 125.344, 137.570],
  ["M9", 225.344, 123.570],
  ["M9", 225.344, 125.570],
  ["M9", 225.344, 127.570],
  ["M9", 225.344, 129.570],
  ["M9", 225.344, 131.570],
  ["M9", 225.344, 133.570],
  ["M9", 225.344, 135.570],
  ["M9", 225.344, 137.570],
  ["M9", 325.344, 123.570],
  ["M9", 325.344, 125.570],
  ["M9", 325.344, 127.570],
  ["M9", 325.344, 129.570],
  ["M9", 325.344, 131.570],
  ["M9", 325.344, 133.570],
  ["M9", 325.344, 135.570],
  ["M9", 325.344, 137.570],
  ["M9", 425.344, 123.570],
  ["M9", 425.344, 125.570],
  ["M9", 425.344, 127.570],
  ["M9", 425.344, 129.570],
  ["M9", 425.344, 131.570],
  ["M9", 425.344, 133.570],
  ["M9", 425.344, 135.570],
  ["M9", 425.344, 137.570],
  ["M9", 75.344, 173.570],
  ["M9", 75.344, 175.570],
  ["M9", 75.344, 177.570],
  ["M9", 75.344, 179.570],
  ["M9", 75.344, 181.570],
  ["M9", 75.344, 183.570],
  ["M9", 75.344, 185.570],
  ["M9", 75.344, 187.570],
  ["M9", 175.344, 173.570],
  ["M9", 175.344, 175.570],
  ["M9", 175.344, 177.570],
  ["M9", 175.344, 179.570],
  ["M9", 175.344, 181.570],
  ["M9", 175.344, 183.570],
  ["M9", 175.344, 185.570],
  ["M9", 175.344, 187.570],
  ["M9", 275.344, 173.570],
  ["M9", 275.344, 175.570],
  ["M9", 275.344, 177.570],
  ["M9", 275.344, 179.570],
  ["M9", 275.344, 181.570],
  ["M9", 275.344, 183.570],
  ["M9", 275.344, 185.570],
  ["M9", 275.344, 187.570],
  ["M9", 375.344, 173.570],
  ["M9", 375.344, 175.570],
  ["M9", 375.344, 177.570],
  ["M9", 375.344, 179.570],
  ["M9", 375.344, 181.570],
  ["M9", 375.344, 183.570],
  ["M9", 375.344, 185.570],
  ["M9", 375.344, 187.570],
  ["M9", 475.344, 173.570],
  ["M9", 475.344, 175.570],
  ["M9", 475.344, 177.570],
  ["M9", 475.344, 179.570],
  ["M9", 475.344, 181.570],
  ["M9", 475.344, 183.570],
  ["M9", 475.344, 185.570],
  ["M9", 475.344, 187.570]
]
sources.VSS = [
  ["M9", 70.344, 23.570],
  ["M9", 70.344, 25.570],
  ["M9", 70.344, 27.570],
  ["M9", 70.344, 29.570],
  ["M9", 70.344, 31.570],
  ["M9", 70.344, 33.570],
  ["M9", 70.344, 35.570],
  ["M9", 70.344, 37.570],
  ["M9", 80.344, 23.570],
  ["M9", 80.344, 25.570],
  ["M9", 80.344, 27.570],
  ["M9", 80.344, 29.570],
  ["M9", 80.344, 31.570],
  ["M9", 80.344, 33.570],
  ["M9", 80.344, 35.570],
  ["M9", 80.344, 37.570],
  ["M9", 170.344, 23.570],
  ["M9", 170.344, 25.570],
  ["M9", 170.344, 27.570],
  ["M9", 170.344, 29.570],
  ["M9", 170.344, 31.570],
  ["M9", 170.344, 33.570],
  ["M9", 170.344, 35.570],
  ["M9", 170.344, 37.570],
  ["M9", 180.344, 23.570],
  ["M9", 180.344, 25.570],
  ["M9", 180.344, 27.570],
  ["M9", 180.344, 29.570],
  ["M9", 180.344, 31.570],
  ["M9", 180.344, 33.570],
  ["M9", 180.344, 35.570],
  ["M9", 180.344, 37.570],
  ["M9", 270.344, 23.570],
  ["M9", 270.344, 25.570],
  ["M9", 270.344, 27.570],
  ["M9", 270.344, 29.570],
  ["M9", 270.344, 31.570],
  ["M9", 270.344, 33.570],
  ["M9", 270.344, 35.570],
  ["M9", 270.344, 37.570],
  ["M9", 280.344, 23.570],
  ["M9", 280.344, 25.570],
  ["M9", 280.344, 27.570],
  ["M9", 280.344, 29.570],
  ["M9", 280.344, 31.570],
  ["M9", 280.344, 33.570],
  ["M9", 280.344, 35.570],
  ["M9", 280.344, 37.570],
  ["M9", 370.344, 23.570],
  ["M9", 370.344, 25.570],
  ["M9", 370.344, 27.570],
  ["M9", 370.344, 29.570],
  ["M9", 370.344, 31.570],
  ["M9", 370.344, 33.570],
  ["M9", 370.344, 35.570],
  ["M9", 370.344, 37.570],
  ["M9", 380.344, 23.570],
  ["M9", 380.344, 25.570],
  ["M9", 380.344, 27.570],
  ["M9", 380.344, 29.570],
  ["M9", 380.344, 31.570],
  ["M9", 380.344, 33.570],
  ["M9", 380.344, 35.570],
  ["M9", 380.344, 37.570],
  ["M9", 470.344, 23.570],
  ["M9", 470.344, 25.570],
  ["M9", 470.344, 27.570],
  ["M9", 470.344, 29.570],
  ["M9", 470.344, 31.570],
  ["M9", 470.344, 33.570],
  ["M9", 470.344, 35.570],
  ["M9", 470.344, 37.570],
  ["M9", 480.344, 23.570],
  ["M9", 480.344, 25.570],
  ["M9", 480.344, 27.570],
  ["M9", 480.344, 29.570],
  ["M9", 480.344, 31.570],
  ["M9", 480.344, 33.570],
  ["M9", 480.344, 35.570],
  ["M9", 480.344, 37.570],
  ["M9", 20.344, 73.570],
  ["M9", 20.344, 75.570],
  ["M9", 20.344, 77.570],
  ["M9", 20.344, 79.570],
  ["M9", 20.344, 81.570],
  ["M9", 20.344, 83.570],
  ["M9", 20.344, 85.570],
  ["M9", 20.344, 87.570],
  ["M9", 30.344, 73.570],
  ["M9", 30.344, 75.570],
  ["M9", 30.344, 77.570],
  ["M9", 30.344, 79.570],
  ["M9", 30.344, 81.570],
  ["M9", 30.344, 83.570],
  ["M9", 30.344, 85.570],
  ["M9", 30.344, 87.570],
  ["M9", 120.344, 73.570],
  ["M9", 120.344, 75.570],
  ["M9", 120.344, 77.570],
  ["M9", 120.344, 79.570],
  ["M9", 120.344, 81.570],
  ["M9", 120.344, 83.570],
  ["M9", 120.344, 85.570],
  ["M9", 120.344, 87.570],
  ["M9", 130.344, 73.570],
  ["M9", 130.344, 75.570],
  ["M9", 130.344, 77.570],
  ["M9", 130.344, 79.570],
  ["M9", 130.344, 81.570],
  ["M9", 130.344, 83.570],
  ["M9", 130.344, 85.570],
  ["M9", 130.344, 87.570],
  ["M9", 220.344, 73.570],
  ["M9", 220.344, 75.570],
  ["M9", 220.344, 77.570],
  ["M9", 220.344, 79.570],
  ["M9", 220.344, 81.570],
  ["M9", 220.344, 83.570],
  ["M9", 220.344, 85.570],
  ["M9", 220.344, 87.570],
  ["M9", 230.344, 73.570],
  ["M9", 230.344, 75.570],
  ["M9", 230.344, 77.570],
  ["M9", 230.344, 79.570],
  ["M9", 230.344, 81.570],
  ["M9", 230.344, 83.570],
  ["M9", 230.344, 85.570],
  ["M9", 230.344, 87.570],
  ["M9", 320.344, 73.570],
  ["M9", 320.344, 75.570],
  ["M9", 320.344, 77.570],
  ["M9", 320.344, 79.570],
  ["M9", 320.344, 81.570],
  ["M9", 320.344, 83.570],
  ["M9", 320.344, 85.570],
  ["M9", 320.344, 87.570],
  ["M9", 330.344, 73.570],
  ["M9", 330.344, 75.570],
  ["M9", 330.344, 77.570],
  ["M9", 330.344, 79.570],
  ["M9", 330.344, 81.570],
  ["M9", 330.344, 83.570],
  ["M9", 330.344, 85.570],
  ["M9", 330.344, 87.570],
  ["M9", 420.344, 73.570],
  ["M9", 420.344, 75.570],
  ["M9", 420.344, 77.570],
  ["M9", 420.344, 79.570],
  ["M9", 420.344, 81.570],
  ["M9", 420.344, 83.570],
  ["M9", 420.344, 85.570],
  ["M9", 420.344, 87.570],
  ["M9", 430.344, 73.570],
  ["M9", 430.344, 75.570],
  ["M9", 430.344, 77.570],
  ["M9", 430.344, 79.570],
  ["M9", 430.344, 81.570],
  ["M9", 430.344, 83.570],
  ["M9", 430.344, 85.570],
  ["M9", 430.344, 87.570],
  ["M9", 70.344, 123.570],
  ["M9", 70.344, 125.570],
  ["M9", 70.344, 127.570],
  ["M9", 70.344, 129.570],
  ["M9", 70.344, 131.570],
  ["M9", 70.344, 133.570],
  ["M9", 70.344, 135.570],
  ["M9", 70.344, 137.570],
  ["M9", 80.344, 123.570],
  ["M9", 80.344, 125.570],
  ["M9", 80.344, 127.570],
  ["M9", 80.344, 129.570],
  ["M9", 80.344, 131.570],
  ["M9", 80.344, 133.570],
  ["M9", 80.344, 135.570],
  ["M9", 80.344, 137.570],
  ["M9", 170.344, 123.570],
  ["M9", 170.344, 125.570],
  ["M9", 170.344, 127.570],
  ["M9", 170.344, 129.570],
  ["M9", 170.344, 131.570],
  ["M9", 170.344, 133.570],
  ["M9", 170.344, 135.570],
  ["M9", 170.344, 137.570],
  ["M9", 180.344, 123.570],
  ["M9", 180.344, 125.570],
  ["M9", 180.344, 127.570],
  ["M9", 180.344, 129.570],
  ["M9", 180.344, 131.570],
  ["M9", 180.344, 133.570],
  ["M9", 180.344, 135.570],
  ["M9", 180.344, 137.570],
  ["M9", 270.344, 123.570],
  ["M9", 270.344, 125.570],
  ["M9", 270.344, 127.570],
  ["M9", 270.344, 129.570],
  ["M9", 270.344, 131.570],
  ["M9", 270.344, 133.570],
  ["M9", 270.344, 135.570],
  ["M9", 270.344, 137.570],
  ["M9", 280.344, 123.570],
  ["M9", 280.344, 125.570],
  ["M9", 280.344, 127.570],
  ["M9", 280.344, 129.570],
  ["M9", 280.344, 131.570],
  ["M9", 280.344, 133.570],
  ["M9", 280.344, 135.570],
  ["M9", 280.344, 137.570],
  ["M9", 370.344, 123.570],
  ["M9", 370.344, 125.570],
  ["M9", 370.344, 127.570],
  ["M9", 370.344, 129.570],
  ["M9", 370.344, 131.570],
  ["M9", 370.344, 133.570],
  ["M9", 370.344, 135.570],
  ["M9", 370.344, 137.570],
  ["M9", 380.344, 123.570],
  ["M9", 380.344, 125.570],
  ["M9", 380.344, 127.570],
  ["M9", 380.344, 129.570],
  ["M9", 380.344, 131.570],
  ["M9", 380.344, 133.570],
  ["M9", 380.344, 135.570],
  ["M9", 380.344, 137.570],
  ["M9", 470.344, 123.570],
  ["M9", 470.344, 125.570],
  ["M9", 470.344, 127.570],
  ["M9", 470.344, 129.570],
  ["M9", 470.344, 131.570],
  ["M9", 470.344, 133.570],
  ["M9", 470.344, 135.570],
  ["M9", 470.344, 137.570],
  ["M9", 480.344, 123.570],
  ["M9", 480.344, 125.570],
  ["M9", 480.344, 127.570],
  ["M9", 480.344, 129.570],
  ["M9", 480.344, 131.570],
  ["M9", 480.344, 133.570],
  ["M9", 480.344, 135.570],
  ["M9", 480.344, 137.570],
  ["M9", 20.344, 173.570],
  ["M9", 20.344, 175.570],
  ["M9", 20.344, 177.570],
  ["M9", 20.344, 179.570],
  ["M9", 20.344, 181.570],
  ["M9", 20.344, 183.570],
  ["M9", 20.344, 185.570],
  ["M9", 20.344, 187.570],
  ["M9", 30.344, 173.570],
  ["M9", 30.344, 175.570],
  ["M9", 30.344, 177.570],
  ["M9", 30.344, 179.570],
  ["M9", 30.344, 181.570],
  ["M9", 30.344, 183.570],
  ["M9", 30.344, 185.570],
  ["M9", 30.344, 187.570],
  ["M9", 120.344, 173.570],
  ["M9", 120.344, 175.570],
  ["M9", 120.344, 177.570],
  ["M9", 120.344, 179.570],
  ["M9", 120.344, 181.570],
  ["M9", 120.344, 183.570],
  ["M9", 120.344, 185.570],
  ["M9", 120.344, 187.570],
  ["M9", 130.344, 173.570],
  ["M9", 130.344, 175.570],
  ["M9", 130.344, 177.570],
  ["M9", 130.344, 179.570],
  ["M9", 130.344, 181.570],
  ["M9", 130.344, 183.570],
  ["M9", 130.344, 185.570],
  ["M9", 130.344, 187.570],
  ["M9", 220.344, 173.570],
  ["M9", 220.344, 175.570],
  ["M9", 220.344, 177.570],
  ["M9", 220.344, 179.570],
  ["M9", 220.344, 181.570],
  ["M9", 220.344, 183.570],
  ["M9", 220.344, 185.570],
  ["M9", 220.344, 187.570],
  ["M9", 230.344, 173.570],
  ["M9", 230.344, 175.570],
  ["M9", 230.344, 177.570],
  ["M9", 230.344, 179.570],
  ["M9", 230.344, 181.570],
  ["M9", 230.344, 183.570],
  ["M9", 230.344, 185.570],
  ["M9", 230.344, 187.570],
  ["M9", 320.344, 173.570],
  ["M9", 320.344, 175.570],
  ["M9", 320.344, 177.570],
  ["M9", 320.344, 179.570],
  ["M9", 320.344, 181.570],
  ["M9", 320.344, 183.570],
  ["M9", 320.344, 185.570],
  ["M9", 320.344, 187.570],
  ["M9", 330.344, 173.570],
  ["M9", 330.344, 175.570],
  ["M9", 330.344, 177.570],
  ["M9", 330.344, 179.570],
  ["M9", 330.344, 181.570],
  ["M9", 330.344, 183.570],
  ["M9", 330.344, 185.570],
  ["M9", 330.344, 187.570],
  ["M9", 420.344, 173.570],
  ["M9", 420.344, 175.570],
  ["M9", 420.344, 177.570],
  ["M9", 420.344, 179.570],
  ["M9", 420.344, 181.570],
  ["M9", 420.344, 183.570],
  ["M9", 420.344, 185.570],
  ["M9", 420.344, 187.570],
  ["M9", 430.344, 173.570],
  ["M9", 430.344, 175.570],
  ["M9", 430.344, 177.570],
  ["M9", 430.344, 179.570],
  ["M9", 430.344, 181.570],
  ["M9", 430.344, 183.570],
  ["M9", 430.344, 185.570],
  ["M9", 430.344, 187.570]
]

# Macros: the SRAMs inside the banks. Each configuration names its own hardened banks.
[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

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
reason = "MBIST start request, tck to clk, held until a status message carries its acknowledge"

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
from = ["u_mbist.message_done_q*", "u_mbist.message_running_q*", "u_mbist.message_fail_bank_q*", "u_mbist.message_marker_q*", "u_mbist.message_abort_q*", "u_mbist.message_start_ack_q*"]
reason = "MBIST status message, held from the status request until its acknowledge and taken in tck behind the synchronized request"
