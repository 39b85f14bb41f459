# Top-level timing of the ECO revision

source [file join [file dirname [info script]] dsr_top.sdc]

# Tighter budgets of the chip floorplan with the echo divider to the north,
# 55% and 50% of the period, unless a faster grade has set them
if {![info exists eco_stream_delay]} {
    set eco_stream_delay 489
    set eco_port_delay 445
}
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# AXI4-Stream input
set_input_delay {*}$core_edge -max $eco_stream_delay [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tkeep[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tkeep[*]}]

# Output bus to the echo divider
set_output_delay {*}$core_edge -max $eco_port_delay [get_ports {ref_data[*] ref_valid[*] ref_first[*] ref_last[*] ref_miss[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {ref_data[*] ref_valid[*] ref_first[*] ref_last[*] ref_miss[*]}]
