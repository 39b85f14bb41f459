# Repair and detailed placement

source [file dirname [info script]]/load.tcl
load_stage spares

# Estimate wires from the global placement
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Cap the fanout where the level asks for it, so that the repairs keep
# each net of the scan enable's tree within the floorplan's 64 loads
if {[info exists place_max_fanout]} {
    set_max_fanout $place_max_fanout [current_design]
}

# Repair slew and load, then setup; scan_en got its tree in global placement
repair_design
repair_timing -setup

# Legalize and check the rows
detailed_placement
improve_placement
check_placement -verbose
report_design_area

save_stage placed
write_def $results/placed.def
