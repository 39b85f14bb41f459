# Secunda-DSR top level, 1.2 GHz speed grade: the specification's limits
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
period_ns = 0.833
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

# Port budgets keep the specification's shares of the core period:
# 50% AXI4-Stream, 45% echo strobe, 40% output bus and the rest
[[timing.port]]
name = "*"
input_ns = [0.0, 0.334]
output_ns = [0.0, 0.334]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = "echo_*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "ref_*"
modes = ["func"]
output_ns = [0.0, 0.334]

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

# The outline of the 1.125 GHz grade, so that the faster block drops into the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 82800
