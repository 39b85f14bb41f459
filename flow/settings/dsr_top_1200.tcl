# Top-level settings of the 1.2 GHz grade

# Let repairs use SLVT, within the specification's share
set repair_slvt 1

# Hang each port register whose edge on the built tree lies more than 10 ps
# from the mean on the nearest leaf, within 40 um, that lies nearer it.
# Routing makes a late branch later: a port register 15 ps late at FF on
# the tree stood 42 ps late at sign-off, over the 5% of the period (41.7
# ps) that sign-off allows at a port.
lappend cts_after_tree top_port_clocks.tcl
set port_clock_limit 10
set port_clock_reach 40
