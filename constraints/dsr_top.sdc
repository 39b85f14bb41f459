# Top-level timing

if {![info exists scan_shift]} {
    set scan_shift 0
}

# Core clock and port budgets of the 1.125 GHz grade, unless a faster
# grade has set them: 50% of the period for the AXI4-Stream, 45% for the
# echo strobes and 40% for the output bus and the rest
if {![info exists core_clock_period]} {
    set core_clock_period 889
    set stream_delay 445
    set strobe_delay 400
    set port_delay 356
}
set core_period [expr {$scan_shift ? 10000 : $core_clock_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock, asynchronous to the core clock
set ring_period [expr {$scan_shift ? 10000 : 5000}]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the scan controls in shift only. The flow leaves both free so that
# shift hold is repaired behind the clock gates.
if {$scan_shift} {
    # Shift the chains
    set_case_analysis 1 [get_ports scan_en]
    # Open every clock gate through its test enable
    set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# AXI4-Stream input
set_input_delay {*}$core_edge -max $stream_delay [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tkeep[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tkeep[*]}]
set_output_delay {*}$core_edge -max $stream_delay [get_ports {s_axis_tready s_axis_carrier_ready[*] s_axis_weight_ready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {s_axis_tready s_axis_carrier_ready[*] s_axis_weight_ready[*]}]

# Echo strobes
set_input_delay {*}$core_edge -max $strobe_delay [get_ports {echo_strobe[*] echo_slot[*] echo_symbol[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {echo_strobe[*] echo_slot[*] echo_symbol[*]}]

# Output bus to the echo divider
set_output_delay {*}$core_edge -max $port_delay [get_ports {ref_data[*] ref_valid[*] ref_first[*] ref_last[*] ref_miss[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ref_data[*] ref_valid[*] ref_first[*] ref_last[*] ref_miss[*]}]

# Register ring, 40% of the ring period
set_input_delay {*}$ring_edge -max 2000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Scan controls
set_input_delay {*}$core_edge -max $port_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Scan chains, chain 7 on the ring clock and the rest on the core clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    if {$chain != 7} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_edge -max $port_delay [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $port_delay [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max $port_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_edge -max $port_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[7]}]

# Bound the raw core reset to one core period on its way to the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Cut core reset hold, because the synchronizer takes the release in whichever cycle it comes
set_false_path -hold -from [get_ports core_rst_n]

# Bound the raw ring reset to one ring period on its way to the synchronizer
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# Cut ring reset hold, because the synchronizer takes the release in whichever cycle it comes
set_false_path -hold -from [get_ports ring_rst_n]

# Bound the static sector number to one ring period
set_max_delay -ignore_clock_latency -from [get_ports {sector_id[*]}] $ring_period
# Cut sector number hold, because the pins are strapped and never change in operation
set_false_path -hold -from [get_ports {sector_id[*]}]

# Bound ring to core crossings to one core period, so that the held snapshot settles before the core samples it
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# Cut ring to core hold, because the clocks have no phase relation and the handshake holds the data
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bound core to ring crossings to one core period, so that the held snapshot settles before the ring samples it
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# Cut core to ring hold, because the clocks have no phase relation and the handshake holds the data
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

unset scan_shift
