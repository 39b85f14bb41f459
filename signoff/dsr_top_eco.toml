# I/O ECO revision of the top: the output bus and the echo strobes move to
# the eastern 40% of the north edge, on the base revision's routed database
include = "signoff/dsr_top.limits.toml"
design = "design.json"

[files]
synth = "build/dsr_top/synth/dsr_top.v"
def = "build/dsr_top_eco/layout/final.def"
gds = "build/dsr_top_eco/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_top_eco.sdc", "constraints/dsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_top_eco_shift.sdc"]

[[macro]]
name = "dsr_encoder"
lef = "build/dsr_encoder/layout/dsr_encoder.lef"
gds = "build/dsr_encoder/layout/final.gds"
model = ["rtl/encoder/*.v"]
lib = { slow = "build/dsr_encoder/layout/dsr_encoder_ss.lib", typical = "build/dsr_encoder/layout/dsr_encoder_tt.lib", fast = "build/dsr_encoder/layout/dsr_encoder_ff.lib" }

[[macro]]
name = "dsr_lane"
lef = "build/dsr_lane/layout/dsr_lane.lef"
gds = "build/dsr_lane/layout/final.gds"
model = ["rtl/lane/*.v"]
lib = { slow = "build/dsr_lane/layout/dsr_lane_ss.lib", typical = "build/dsr_lane/layout/dsr_lane_tt.lib", fast = "build/dsr_lane/layout/dsr_lane_ff.lib" }

# The shipped fakeram models OR the data of a write into the word, and the 64x256 ships none
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each released through dsr_reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_status.core_ack"]
reason = "four-phase handshake between the ring node and the status block, one two-flop synchronizer each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_control", "u_ring_node.ring_clear", "u_status.snap_*"]
reason = "CONTROL, the counter clears and the counter snapshot are held for the whole handshake round and taken only under the synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["sector_id"]
reason = "strapped sector number, fixed while the chip runs"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in functional operation scan_en is 0, so a scan input reaches no register's next state; the shift mode times the chains"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are placed and stitched in layout; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep"]
reason = "the payload length of a segment follows from its descriptor, and every other message is whole beats, so the ingress needs no byte enables; the port stays for the AXI4-Stream interface"

# Budgets of the chip floorplan with the echo divider to the north
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.489]

[[timing.port]]
name = "ref_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# The base revision's routed layout, which the ECO starts from
[frozen]
start = "build/dsr_top/layout/final.def"
keep = ["ports", "logic", "clock_tree", "outline"]
reason = "the ECO moves pins and top-level buffers only: the clock tree, the registers, the partitions and the outline stay"

# Changed top-level instances, removals counted too
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500
