# Secunda-DSR carrier lane partition, 1.2 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power of the specification scales with the clock: 3.2 mW a 256x64 and
# 5.33 mW a 256x128 at 1.2 GHz (3 and 5 mW at 1.125 GHz). The kit's Liberty
# gives each SRAM about 3.36 mW at 1.2 GHz (1.345 pJ an edge of clk, 0.13 mW
# leakage), which covers the 256x64, so only the rest of the 256x128's is added.
[power.macro_mw]
fakeram_256x128 = 1.97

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

# The outline of the 1.125 GHz grade, so that the faster lane drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 14510
