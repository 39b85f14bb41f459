# Core clock and port budgets of the 1.2 GHz grade

# Core clock
set core_clock_period 833

# Top's ports, from the same shares of the period as at 1.125 GHz
set stream_delay 417
set strobe_delay 375
set port_delay 334

# Top's ports after the I/O ECO
set eco_stream_delay 459
set eco_port_delay 417
