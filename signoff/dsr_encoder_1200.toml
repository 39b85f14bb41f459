include = "signoff/dsr_encoder_1200.limits.toml"
design = "designs/dsr_encoder_1200.json"

[files]
synth = "build/dsr_encoder_1200/synth/dsr_encoder.v"
def = "build/dsr_encoder_1200/layout/final.def"
gds = "build/dsr_encoder_1200/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_encoder_1200.sdc", "constraints/partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_encoder_1200_shift.sdc"]

# Every registered port keeps a quarter of the period inside the partition.
# The reset copy keeps three quarters, because it fans out to every register
# and the top's copy flop stands at the pin, and the scan controls keep three
# eighths for their tree. The functional inputs keep 20 ps of minimum
# delay, the clock-to-output of the top's fastest scan flop at FF. The
# named entries stand ahead of "*", because the first entry that matches
# binds.
[[timing.port]]
name = "enc_job_*"
input_ns = [0.02, 0.583]

[[timing.port]]
name = "enc_tb_*"
input_ns = [0.02, 0.583]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.583]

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

# The kit ships no model of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# The job's payload_bits field is read only for the bytes of the last beat
[[allow]]
what = "unread_input"
names = ["enc_job_data[33]", "enc_job_data[34]", "enc_job_data[35]", "enc_job_data[40]", "enc_job_data[41]", "enc_job_data[42]", "enc_job_data[43]", "enc_job_data[44]", "enc_job_data[45]", "enc_job_data[46]", "enc_job_data[54]", "enc_job_data[55]", "enc_job_data[56]", "enc_job_data[57]", "enc_job_data[58]", "enc_job_data[59]", "enc_job_data[60]", "enc_job_data[61]", "enc_job_data[62]", "enc_job_data[63]"]
reason = "of payload_bits only bits [39:36], the bytes of the last beat, are needed: payloads are whole bytes, so bits [35:33] are 0, and enc_tb_last ends the segment, so the beat count in bits [46:40] is not; bits [63:54] hold no field"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are placed and stitched in layout; the RTL ties scan_out low"
