# Secunda-DSR top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "echo_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "ref_*"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_echo_latency_cycles"
max = 13

[[goal]]
figure = "bench_readout_re_per_cycle"
min = 1.0

[[goal]]
figure = "bench_encoder_bits_per_cycle"
min = 36.0

# Outline at RTL freeze: partitions at their starting utilization, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 82800
