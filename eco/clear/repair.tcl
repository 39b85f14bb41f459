# Counter-clear patch: timing repair with new cells alone

source [file dirname [info script]]/../../flow/corners.tcl
source [file dirname [info script]]/settings.tcl
source $::env(CLEAR_PATCH)
load_corner_stage route
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Hold every cell that the patch did not add, so that repair sizes only new
# cells and adds its own
set patch_cells {}
foreach entry $clear_cells {
    dict set patch_cells [string map {\\ {}} [lindex $entry 0]] 1
}
set kept {}
set base_masters {}
set start_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set name [$inst getName]
    dict set base_masters $name [$master getName]
    dict set start_cells $name 1
    if {![dict exists $patch_cells [string map {\\ {}} $name]] && ![$master isBlock]} {
        lappend kept [sta::db_inst_to_sta $inst]
    }
}
set_dont_touch $kept
puts "clear: [llength $kept] kept cells held, [dict size $patch_cells] patch cells free for repair"

proc worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scene $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "clear: no $side timing path at $corner"
    }
    return $worst
}

proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

# Time on OpenROAD's extraction, reading the constraints again on the
# extracted wires for the port budgets' reference registers
proc time_extracted {} {
    global corner_tags clear_setup_margin clear_hold_margin
    read_routed_parasitics clear_extract
    read_constraints
    set_propagated_clock [all_clocks]
    read_routed_parasitics clear_extract
    set setup [worst_slack max slow]
    set hold [worst_slack min fast]
    foreach corner [dict keys $corner_tags] {
        if {$corner ne "fast"} {
            set hold [expr {min($hold, [worst_slack min $corner])}]
        }
    }
    return [list $setup $hold [electrical_misses]]
}

# Repair, legalize the new cells with the kept ones locked, and route the
# nets of every added or resized cell again, a round at a time
set rounds_run 0
for {set round 1} {$round <= $clear_repair_rounds} {incr round} {
    lassign [time_extracted] setup hold misses
    puts [format "clear: round %d, setup %.1f at slow, hold %.1f, %d slew, capacitance and fanout misses" \
        $round $setup $hold $misses]
    if {$setup >= $clear_setup_margin && $hold >= $clear_hold_margin && $misses == 0} {
        break
    }
    incr rounds_run
    global_route -start_incremental
    if {$misses > 0} {
        repair_design
    }
    if {$setup < $clear_setup_margin} {
        repair_timing -setup -setup_margin $clear_setup_margin
    }
    if {$hold < $clear_hold_margin} {
        repair_timing -hold -hold_margin $clear_hold_margin
    }

    # Find what repair added or resized
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [$master getName]} {
            lappend changed $inst
        }
    }

    # Clear the fillers under and beside them
    set window 2000
    set fillers 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $changed {
            set cell_box [$cell getBBox]
            if {[$box xMax] > [$cell_box xMin] - $window && [$box xMin] < [$cell_box xMax] + $window
                    && [$box yMax] > [$cell_box yMin] - 300 && [$box yMin] < [$cell_box yMax] + 300} {
                odb::dbInst_destroy $inst
                incr fillers
                break
            }
        }
    }

    # Legalize them alone
    set status {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $changed $inst] < 0 && ![[$inst getMaster] isBlock]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name previous} $status {
        [$block findInst $name] setPlacementStatus $previous
    }
    check_placement -verbose

    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $results/repair_drc.rpt -verbose 1
    foreach inst $changed {
        dict set base_masters [$inst getName] [[$inst getMaster] getName]
    }
    puts "clear: round $round, [llength $changed] cells added or resized, [llength $nets] nets routed again, $fillers fillers cleared"
}
lassign [time_extracted] setup hold misses
puts [format "clear: after %d repair rounds, setup %.1f at slow, hold %.1f, %d slew, capacitance and fanout misses" \
    $rounds_run $setup $hold $misses]
unset_dont_touch $kept

# Count the repair cells: every cell that the routed patch did not have
set repair_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
        continue
    }
    if {![dict exists $start_cells [$inst getName]]} {
        incr repair_cells
    }
}
puts "clear: $repair_cells repair cells"

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $results/eco_antenna.rpt]
puts "clear: $antenna_count antenna violations"
drt::check_drc -output_file $results/eco_check_drc.rpt
save_stage eco
