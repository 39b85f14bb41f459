# Counter-clear revision settings

# Clear fillers this far either side of a new cell's place, and this many
# rows up and down, before the new cells are legalized
set clear_filler_window 4.0
set clear_filler_rows 3

# Stop where legalization puts a new cell further than this from its place
set clear_cell_reach 30.0

# Leave nets with more pins than this out of a new cell's place, since a
# long net's pins say little about where its new load belongs
set clear_place_fanout 12

# Take the scan enable and the ring clock of each new flop from the flops
# of the ring node
set clear_ring_flops {u_ring_node.*}
set clear_ring_chain 7

# Repair setup at SS to this margin over the specification's 10 ps, on
# OpenROAD's extraction, and hold at every corner to the routed stages'
# margin of the base top
set clear_setup_margin 12
set clear_hold_margin 4
set clear_repair_rounds 3
