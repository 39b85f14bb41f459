# Secunda-DSR encoder partition, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification scales with the clock: 6.4 mW a 64x256 at
# 1.2 GHz (6 mW at 1.125 GHz). The kit's Liberty gives each 64x256 about
# 3.66 mW on the encoder's workload at 1.2 GHz (3.43 mW at 1.125 GHz, 0.13 mW
# of it leakage), so only the rest is added.
[power.macro_mw]
fakeram7_64x256 = 2.74

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# The outline of the 1.125 GHz grade, so that the faster encoder drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 9830
