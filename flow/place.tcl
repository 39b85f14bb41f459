# Repair and detailed placement

source [file dirname [info script]]/load.tcl
load_stage spares

# Estimate wires from the global placement
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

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
