# Top-level settings of the 1.2 GHz grade

# Let repairs use SLVT, within the specification's share
set repair_slvt 1

# At 833 ps the port registers that move go at most three onto a leaf, so
# the step takes them in name order with no cap
unset port_clock_leaf_share

