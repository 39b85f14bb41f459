# Partition clock, derates and port electrics

if {![info exists scan_shift]} {
    set scan_shift 0
}

# Core clock of the 1.125 GHz grade, unless a faster grade has set it
if {![info exists core_clock_period]} {
    set core_clock_period 889
}
set core_period [expr {$scan_shift ? 10000 : $core_clock_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Double the derate on the SRAMs, whose Liberty is a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells $typical_only_macros]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells $typical_only_macros]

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

# Every registered port keeps a quarter of the period inside the partition
set outside_delay [expr {round(0.75 * $core_clock_period)}]

# Every functional data input comes from a register of the top, whose
# clock-to-output at FF is at least 21.8 ps after the early derate (SDFHx1
# in SLVT, the fastest scan flop), so its inputs keep 20 ps of minimum
# delay. Hold at those pins is then the top's to meet, once for each pin,
# where the partitions' views and flat timing show it, and not in every
# copy of the lane. Scan inputs and controls come from the top's ports and
# keep none.
set inside_min_delay 20

# The reset copy is the exception. It feeds every register of the partition
# through a buffer tree, while the top's copy flop stands at the partition pin,
# so the split is turned round and the partition keeps three quarters.
set reset_delay [expr {round(0.25 * $core_clock_period)}]

# The scan controls reach every scan flop through a tree in the top and one
# in the partition, after the top's own 356 ps at its pins, so the partition
# keeps three eighths of the period and the top 200 ps.
set scan_control_delay [expr {round(0.625 * $core_clock_period)}]
