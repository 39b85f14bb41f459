include = "signoff/dsr_top_1200.limits.toml"
design = "designs/dsr_top_1200.json"

[files]
synth = "build/dsr_top_1200/synth/dsr_top.v"
def = "build/dsr_top_1200/layout/final.def"
gds = "build/dsr_top_1200/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dsr_top_1200.sdc", "constraints/dsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsr_top_1200_shift.sdc"]

[[macro]]
name = "dsr_encoder"
lef = "build/dsr_encoder_1200/layout/dsr_encoder.lef"
gds = "build/dsr_encoder_1200/layout/final.gds"
model = ["rtl/encoder/*.v"]
lib = { slow = "build/dsr_encoder_1200/layout/dsr_encoder_ss.lib", typical = "build/dsr_encoder_1200/layout/dsr_encoder_tt.lib", fast = "build/dsr_encoder_1200/layout/dsr_encoder_ff.lib" }

[[macro]]
name = "dsr_lane"
lef = "build/dsr_lane_1200/layout/dsr_lane.lef"
gds = "build/dsr_lane_1200/layout/final.gds"
model = ["rtl/lane/*.v"]
lib = { slow = "build/dsr_lane_1200/layout/dsr_lane_ss.lib", typical = "build/dsr_lane_1200/layout/dsr_lane_tt.lib", fast = "build/dsr_lane_1200/layout/dsr_lane_ff.lib" }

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
