# Top-level settings of the 1.2 GHz grade

# Let repairs use SLVT, within the specification's share
set repair_slvt 1

