# Routed extraction for timing

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each cut layer the via resistance of the router's session
foreach {layer ohms} $::env(EXTRACT_CUTS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the rules' first model, one file for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
