# Counter-clear revision of the I/O ECO top: a functional ECO on all
# layers of the ECO metal revision's routed database
include = "signoff/dsr_top.limits.toml"
design = "build/clear/src/design.json"

[files]
synth = "build/clear/synth/dsr_top.v"
def = "build/dsr_top_eco_clear/layout/final.def"
gds = "build/dsr_top_eco_clear/layout/final.gds"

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

# The metal revision's routed layout: ports, pins, outline and clock tree
# stay, and no cell of it moves; the patch's removed cells are listed
[frozen]
start = "build/dsr_top_eco_metal/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 22 new flops of the ring node join leaves of the ring clock. The 16
# gates that only the old next states of the changed registers read are
# removed, as the derived patch lists them.
except = ["u_ring_node.clear_pending*", "u_ring_node.ring_clear*",
    "_14544_", "_14629_", "_14864_", "_14988_", "_15019_", "_15020_", "_15053_", "_15054_", "_15079_", "_15080_", "_15106_", "_15128_", "_15129_", "_15197_", "_15221_", "_15222_"]
reason = "a functional ECO on the routed database: new cells go into free rows, the new flops hang on existing leaves of the ring clock, the gates left without a load are removed, and no kept cell moves"

[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1500

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

# The counter clears change only the ring node, the status block and the
# saturating counter, so the mutants are drawn from those three alone. The
# other modules are those of the metal revision, whose own sign-off drew
# mutants from every module.

[[mutants.keep]]
module = "dsr_encoder"
reason = "encoder partition top, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_lane"
reason = "lane partition top, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_clock_gate"
reason = "clock gate wrapper, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_reset_sync"
reason = "reset synchronizer, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_sync_bit"
reason = "handshake synchronizer, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_axis_ingress"
reason = "stream ingress, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_desc_queue"
reason = "descriptor queue, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_echo_timing"
reason = "echo timing, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_lane_bus"
reason = "lane bus, unchanged since the metal revision"

[[mutants.keep]]
module = "dsr_ref_out"
reason = "output register, unchanged since the metal revision"
