# Carrier lane settings of the 1.2 GHz grade

# Let repairs use SLVT, within the specification's share
set repair_slvt 1

# Cap every net at 56 loads in placement. The scan enable's tree from
# global placement hung 64 enables and a buffer on one net, one load over
# the floorplan's limit.
set place_max_fanout 56

# Give SLVT cells with 25 ps of slack at their output the LVT flavor again
# after routing. The tree's repair had taken 8,676 cells to SLVT, 34.9% of
# the lane against the specification's 32%, most of them on paths that
# did not need it.
set slvt_recovery_margin 25
