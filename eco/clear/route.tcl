# Counter-clear patch: route the touched nets

source [file dirname [info script]]/../../flow/corners.tcl
source [file dirname [info script]]/settings.tcl
load_corner_stage place
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Route in detail, then check the router's rules and antennas
detailed_route -output_drc $results/route_drc.rpt -verbose 1
set antenna_count [check_antennas -report_file $results/route_antenna.rpt]
puts "clear: $antenna_count antenna violations"
drt::check_drc -output_file $results/route_check_drc.rpt
save_stage route
