# Hold pads on the routed database

# Repair adds its hold cells beside the pin that it delays and gives up
# where the rows there are full (RSZ-9913), as in the top's channels. Each
# end that still misses the routed hold margin at a corner gets one pad cell
# in front of its pin, placed at its register. The placed cells within a
# short reach of the register, but for clock buffers, may shift to make
# room, because a pad put on the nearest free site went 26.8 um away and
# took 197 ps from a path with 175 ps of setup slack (run 44). An end
# whose setup slack at SS lies within a cushion of the routed margin gets
# no pad.
proc hold_pad_ends {} {
    global corner_tags routed_hold_margin routed_setup_margin hold_pad_setup_cushion
    set ends {}
    foreach corner [dict keys $corner_tags] {
        foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $routed_hold_margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            set setup [get_property $pin slack_max]
            if {$setup < $routed_setup_margin + $hold_pad_setup_cushion} {
                puts "eco: no hold pad at $name, setup slack [format %.1f $setup] ps"
                continue
            }
            if {[lsearch -exact $ends $name] < 0} {
                lappend ends $name
            }
        }
    }
    return $ends
}

set hold_pads 0
for {set round 1} {$round <= $hold_pad_rounds} {incr round} {
    read_routed_parasitics eco_extract
    set ends [hold_pad_ends]
    puts "eco: hold pad round $round, [llength $ends] ends under [format %.1f $routed_hold_margin] ps"
    if {[llength $ends] == 0} {
        break
    }

    # Hold every cell where it stands, but those beside each padded register,
    # which the legalizer may shift to give the pad a site there
    set status {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set room [expr {round($hold_pad_room * [$block getDbUnitsPerMicron])}]

    global_route -start_incremental
    set placed {}
    foreach end $ends {
        set name hold_pad_$hold_pads
        set pad [insert_buffer -buffer_cell $hold_pad_cell -load_pins [get_pins $end] -buffer_name $name -net_name $name]
        set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $end]]]
        lassign [$register getLocation] x y
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set cell [$inst getName]
            if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^clk} $cell]
                    || ![dict exists $status $cell] || [dict get $status $cell] ne "PLACED"} {
                continue
            }
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) <= $room && abs($iy - $y) <= $room} {
                $inst setPlacementStatus PLACED
            }
        }
        set inst [sta::sta_to_db_inst $pad]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend placed [list $inst $register $end]
        incr hold_pads
    }
    detailed_placement
    dict for {name previous} $status {
        [$block findInst $name] setPlacementStatus $previous
    }
    foreach item $placed {
        lassign $item inst register end
        lassign [$inst getLocation] px py
        lassign [$register getLocation] x y
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double([$block getDbUnitsPerMicron])}]
        puts "eco: [$inst getName] in front of $end, [format %.1f $distance] um from its register"
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
}
puts "eco: $hold_pads hold pads"
