# Global and detailed routing

source [file dirname [info script]]/corners.tcl
load_corner_stage cts
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers

# Price speed against area where the level asks for it
if {[info exists area_per_period]} {
    flow_price_area $area_per_period
}

# Route globally and repair on the routes' wires
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
# Keep a share of each slew limit in hand where the level asks for it,
# because extraction reads some long wires slower than global routes
repair_design -slew_margin [expr {[info exists route_slew_margin] ? $route_slew_margin : 0}]
repair_timing -setup -setup_margin $setup_margin

# Free the level's delay cells for this hold repair alone, because setup
# repair would take the weakest of them as buffers
if {[info exists hold_delay_cells]} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_delay_cells]} {
    set_dont_use [get_lib_cells $hold_delay_cells]
}

# Size down the cells of paths with slack where the level asks for it. This
# is the last place where it takes: on extracted wires the same recovery
# takes back every move, and the routed repair's own recovery round lost
# more on the new wires than it gained.
if {[info exists recover_power] && $recover_power} {
    flow_recover_power $setup_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_route -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage global_route

# Route in detail
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# Repair on extracted wires, routing each round again
flow_repair_routed $routed_setup_margin $routed_hold_margin \
    [list -ext_model_file $platform/rcx_patterns.rules]

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $results/route_antenna.rpt]
puts "route: $antenna_count antenna violations"
drt::check_drc -output_file $results/route_check_drc.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage routed
