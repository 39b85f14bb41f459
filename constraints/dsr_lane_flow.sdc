# Partition scan controls in the flow

# The flow leaves scan_en and test_mode free, so that shift paths behind the
# clock gates get hold repair, but their transitions are not functional
# events: they come only between shift bursts, eleven core periods (9.8 ns)
# clear of any clock edge, as the scan capture testbench asserts. Give them
# eleven periods, as the top's flow does.
set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]
