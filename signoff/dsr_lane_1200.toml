include = "signoff/dsr_lane_1200.limits.toml"
design = "designs/dsr_lane_1200.json"

[files]
synth = "build/dsr_lane_1200/synth/dsr_lane.v"
def = "build/dsr_lane_1200/layout/final.def"
gds = "build/dsr_lane_1200/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_lane_1200.sdc", "constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_lane_1200_shift.sdc"]

# Every registered port keeps a quarter of the period inside the partition.
# The reset copy keeps three quarters, because it fans out to every register
# and the top's copy flop stands at the pin, and the scan controls keep three
# eighths for their tree. The functional inputs keep 20 ps of minimum
# delay, the clock-to-output of the top's fastest scan flop at FF. The
# named entries stand ahead of "*", because the first entry that matches
# binds.
[[timing.port]]
name = "lw_*"
input_ns = [0.02, 0.625]

[[timing.port]]
name = "rd_*"
input_ns = [0.02, 0.625]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.521]

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.521]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.208]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The shipped models OR the data of a write into the word
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The encoder's SRAM, for the top's bench in which the lane is tested
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are placed and stitched in layout; the RTL ties scan_out low"
