# Top-level scan controls in the flow

# The flow leaves scan_en and test_mode free, so that the shift paths get
# hold repair, but their own transitions are not functional-speed events:
# both are held in functional operation (0 in the func mode) and in shift
# (1 in the shift mode), and change only between shift bursts. Give them
# eleven core periods, 9.8 ns, inside one 10 ns shift period. The flat
# timing run of the shift mode with both ports free times the same paths
# at the shift clock on the final layout.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]

# The same bound into the ring clock's scan flops, in place of the one
# core period that the crossings into the ring clock get
set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk] [expr {11 * [get_property [get_clocks core_clk] period]}]
