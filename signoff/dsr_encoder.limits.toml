# Secunda-DSR encoder partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification: 6 mW a 64x256. The kit's Liberty already
# gives each 64x256 3.43 mW on the encoder's workload at 1.125 GHz, so only
# the rest is added.
[power.macro_mw]
fakeram7_64x256 = 2.57

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze, from the starting utilization of 46%
[[goal]]
figure = "die_area_um2"
max = 9830
