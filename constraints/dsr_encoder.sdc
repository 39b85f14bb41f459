# Encoder partition timing

set typical_only_macros {*/fakeram7_64x256}
source [file join [file dirname [info script]] partition.sdc]

# Give the job, payload and scan inputs 30% of the period inside. These
# paths need three or four hold buffers at FF behind the pin, which left
# 4 ps of the 25% at SS, while the top reaches the pins in 220 to 330 ps.
set input_outside_delay [expr {round(0.70 * $core_clock_period)}]

# Code-block jobs
set_input_delay {*}$core_edge -max $input_outside_delay [get_ports {enc_job_valid enc_job_data[*]}]
set_input_delay {*}$core_edge -min $inside_min_delay [get_ports {enc_job_valid enc_job_data[*]}]
set_output_delay {*}$core_edge -max $outside_delay [get_ports {enc_job_free enc_job_busy}]
set_output_delay {*}$core_edge -min 0 [get_ports {enc_job_free enc_job_busy}]

# Segment payload
set_input_delay {*}$core_edge -max $input_outside_delay [get_ports {enc_tb_valid enc_tb_data[*] enc_tb_last}]
set_input_delay {*}$core_edge -min $inside_min_delay [get_ports {enc_tb_valid enc_tb_data[*] enc_tb_last}]

# Coded words to the lane bus
set_output_delay {*}$core_edge -max $outside_delay [get_ports {enc_cw_valid enc_cw_data[*] enc_cw_addr[*] enc_cw_lane[*] enc_cw_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {enc_cw_valid enc_cw_data[*] enc_cw_addr[*] enc_cw_lane[*] enc_cw_last}]

# Registered reset copy from the top
set_input_delay {*}$core_edge -max $reset_delay [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# Scan controls
set_input_delay {*}$core_edge -max $scan_control_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en test_mode}]

# Scan chains
set_input_delay {*}$core_edge -max $input_outside_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

unset scan_shift
