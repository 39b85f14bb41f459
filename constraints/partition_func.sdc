# Functional mode of a partition

# Hold the scan controls at 0, as the top's functional mode does. Both
# change only between shift bursts, eleven core periods clear of any clock
# edge, which the scan capture testbench asserts; the shift mode and the
# flat timing run with both ports free time their paths.
set_case_analysis 0 [get_ports scan_en]
# Keep the clock gates' test enable out of the way
set_case_analysis 0 [get_ports test_mode]
