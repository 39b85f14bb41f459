# Hold pads on the routed database

# Repair adds its hold cells beside the pin that it delays and gives up
# where the rows there are full (RSZ-9913), as in the top's channels. Each
# end that still misses the routed hold margin at a corner gets one pad
# cell on its worst hold path, in front of the input pin nearest the end
# whose setup slack at SS keeps a cushion beyond the routed margin, so
# that the pad may land wherever there is room. A pad in front of the
# register itself went 26.8 um away and took 197 ps from a path with 175
# ps of setup slack (run 44). The placed cells near the pad, but for clock
# buffers, may shift to make room for it.
proc hold_pad_pins {} {
    global corner_tags routed_hold_margin routed_setup_margin hold_pad_setup_cushion
    set pins {}
    foreach corner [dict keys $corner_tags] {
        foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 100 -endpoint_path_count 1 \
                -slack_max $routed_hold_margin] {
            set end [get_full_name [get_property $path endpoint]]
            set chosen ""
            foreach point [lreverse [get_property $path points]] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} {
                    continue
                }
                if {[get_property $pin slack_max] >= $routed_setup_margin + $hold_pad_setup_cushion} {
                    set chosen [get_full_name $pin]
                    break
                }
            }
            if {$chosen eq ""} {
                puts "eco: no hold pad for $end, no pin on its path keeps the setup cushion"
            } elseif {[lsearch -exact $pins $chosen] < 0} {
                puts "eco: hold pad for $end at $chosen"
                lappend pins $chosen
            }
        }
    }
    return $pins
}

set hold_pads 0
for {set round 1} {$round <= $hold_pad_rounds} {incr round} {
    read_routed_parasitics eco_extract
    set pins [hold_pad_pins]
    puts "eco: hold pad round $round, [llength $pins] pads for ends under [format %.1f $routed_hold_margin] ps"
    if {[llength $pins] == 0} {
        break
    }

    # Hold every cell where it stands, but those beside each padded cell,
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
    foreach pin $pins {
        set name hold_pad_$hold_pads
        set pad [insert_buffer -buffer_cell $hold_pad_cell -load_pins [get_pins $pin] -buffer_name $name -net_name $name]
        set padded [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
        lassign [$padded getLocation] x y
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
        lappend placed [list $inst $padded $pin]
        incr hold_pads
    }
    detailed_placement
    dict for {name previous} $status {
        [$block findInst $name] setPlacementStatus $previous
    }
    foreach item $placed {
        lassign $item inst padded pin
        lassign [$inst getLocation] px py
        lassign [$padded getLocation] x y
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double([$block getDbUnitsPerMicron])}]
        puts "eco: [$inst getName] in front of $pin, [format %.1f $distance] um from its cell"
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
}
puts "eco: $hold_pads hold pads"
