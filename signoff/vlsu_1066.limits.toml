# Rockslide-VLSU top level, 1066 MHz grade: the specification's limits.
kind = "block"
kit = "asap7"
cells = 34000                    # twice the top's own estimate of 17,000 instances

[limits]
ir_drop_pct = 1.9                # top's share of 2.4% at the sustained run (3% at 1.25 times its power)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9381            # clk/tck crossings and asynchronous inputs, one clk period

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "tap"]
period_ns = 0.9381               # 1066 MHz, a quarter of the 4,266 MT/s LPDDR4X rate
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 10.0                 # scan shift and capture at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tck"]
period_ns = 20.0                 # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# TAP pins, at half the tck period in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan pins and every other port in the scan modes, at half the 100 MHz period
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The core runs on the same clock, so each functional port budget keeps its
# share of the period of the 933 MHz grade (480, 430 and 535 of 1071.8 ps).

# West edge: load and store beats, flush
[[timing.port]]
name = ["ld_req_*", "st_req_*", "req_flush"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# West edge: register port
[[timing.port]]
name = ["csr_*"]
modes = ["func", "mbist", "tap"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

# East edge: load data and completion
[[timing.port]]
name = ["ld_rsp_*", "cpl_*"]
modes = ["func", "mbist", "tap"]
output_ns = [0.0, 0.468]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput and test time, from the bench's FIGURE lines
[[goal]]
figure = "bench_stream_cycles"   # 1,024 load and 1,024 store beats, first to last accepted beat of each port
max = 1024

[[goal]]
figure = "bench_masked_stream_cycles"   # the same with byte-masked stores (read-modify-write)
max = 1024

[[goal]]
figure = "bench_seg4_cycles"     # one four-register de-interleaving load, first to last response beat
max = 16

[[goal]]
figure = "bench_load_latency_cycles"   # longest conflict-free load, west port to east port
max = 7

[[goal]]
figure = "bench_mbist_cycles"    # March C- on all 32 macros, start request to done
max = 10999

# The grade drops into the 933 MHz grade's slot: its outline, 500.688 x 211.140 um
[[goal]]
figure = "die_area_um2"
max = 106000

[[goal]]
figure = "die_width_um"
min = 500.687
max = 500.689

[[goal]]
figure = "die_height_um"
min = 211.139
max = 211.141
