# Lane partition timing

set typical_only_macros {*/fakeram_256x128 */fakeram_256x64}
source [file join [file dirname [info script]] partition.sdc]

# Lane write bus
set_input_delay {*}$core_edge -max $outside_delay [get_ports {lw_valid lw_kind[*] lw_addr[*] lw_last lw_data[*]}]
set_input_delay {*}$core_edge -min $inside_min_delay [get_ports {lw_valid lw_kind[*] lw_addr[*] lw_last lw_data[*]}]
set_output_delay {*}$core_edge -max $outside_delay [get_ports {lw_bank_free lw_weight_free}]
set_output_delay {*}$core_edge -min 0 [get_ports {lw_bank_free lw_weight_free}]

# Readout request and RE output
set_input_delay {*}$core_edge -max $outside_delay [get_ports {rd_valid rd_slot[*] rd_symbol[*]}]
set_input_delay {*}$core_edge -min $inside_min_delay [get_ports {rd_valid rd_slot[*] rd_symbol[*]}]
set_output_delay {*}$core_edge -max $outside_delay [get_ports {re_valid re_first re_last re_miss re_overrun re_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {re_valid re_first re_last re_miss re_overrun re_data[*]}]

# Registered reset copy from the top
set_input_delay {*}$core_edge -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# Scan controls
set_input_delay {*}$core_edge -max $scan_control_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Scan chains
set_input_delay {*}$core_edge -max $outside_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

unset scan_shift
