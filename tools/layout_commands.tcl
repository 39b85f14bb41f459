# Router commands beyond OpenROAD

# Read the extraction rules, which the router's estimates then follow
proc flow_extraction_rules {rules_file} {
    set_extraction_rules_file $rules_file
}

# Set how much area repair may spend for one percent of the period
proc flow_price_area {value} {
    set_opt_config -area_per_period $value
}

# Let timed placement and setup repair give slack beyond their target back
# for area and power
proc flow_spend_slack {} {
    set_opt_config -spend_slack 1
}

# Size cells down on paths with slack, keeping both margins
proc flow_recover_power {setup_margin hold_margin} {
    repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
}

# Build the tree of buffers alone, to a slew and a skew limit
proc flow_clock_tree {max_slew max_skew args} {
    clock_tree_synthesis {*}$args -max_slew $max_slew -max_skew $max_skew -no_inverters
}

# Extract the routed wires for the timer alone
proc flow_extract_for_timing {args} {
    extract_parasitics {*}$args -for_timing
}

# Repair on extracted wires, routing again after each round. Given a count
# of rounds, it adds the router's extra rounds and takes small gains too.
proc flow_repair_routed {setup_margin hold_margin extract_args {rounds {}}} {
    set options {}
    if {$rounds ne ""} {
        lappend options -rounds $rounds -more_rounds -all_gains
    }
    repair_routed_timing {*}$options -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args
}

# Time the inputs of a gate that carry one signal one by one, as sign-off's
# timer does: switching them together read some AND-OR gates 7 ps slower
set_joint_inputs 0

# Count the opens, dead ends and rings of wire on every net, by metal alone
proc flow_check_wiring {} {
    return [check_wiring]
}
