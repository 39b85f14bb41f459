# Partition clock pins on the routed tree

# The tree builder meets the partitions' views on estimated wires. Routed,
# one branch of the top's tree came out 66 ps later than its estimate, and
# with it a third of the top's registers, while the partitions' pins kept
# their edges, so the levels spread 128.9 ps at SS against 100 (run 44).
# Each partition whose registers stand more than the tolerance ahead of
# the top's mean edge at SS gets a buffer in front of its clock pin, a
# round at a time, before the routed repairs.
#
# The floorplan keeps a room free outside the halo at each clock pin, and
# the buffer is placed there. Set on the pin's corner, over the macro, the
# buffers of the west lanes were legalized 55 to 60 um off, beyond the full
# rows of the channel between them, and took those lanes' registers 50 to
# 60 ps past the top's mean edge (run 46).
source $flow_dir/top_clock_levels.tcl
source $flow_dir/top_clock_room.tcl

# Free the rooms at the clock pins
set dbu [$block getDbUnitsPerMicron]
set room_halo [expr {round($macro_halo * $dbu)}]
set room_length [expr {round([lindex $clock_pin_room 0] * $dbu)}]
set room_depth [expr {round([lindex $clock_pin_room 1] * $dbu)}]
set rooms {}
foreach partition [clocked_partitions $block] {
    dict set rooms [$partition getName] [clock_pin_room $partition $room_halo $room_length $room_depth]
}
set freed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {name room} $rooms {
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $room} {
            odb::dbBlockage_destroy $blockage
            incr freed
            break
        }
    }
}
puts "eco: $freed of [dict size $rooms] rooms at the partitions' clock pins freed"

set level_buffers 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set top_mean [mean_clock_arrival core_clk slow]
    set early {}
    dict for {name arrival} [partition_arrivals slow] {
        if {$top_mean - $arrival > $clock_balance_tolerance} {
            lappend early $name
        }
    }
    puts "eco: level round $round, top registers at [format %.1f $top_mean], [llength $early] partitions ahead"
    if {[llength $early] == 0} {
        break
    }

    # Hold every cell where it stands, but those near each new buffer
    set status {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set room [expr {round($clock_balance_room * $dbu)}]

    global_route -start_incremental
    set placed {}
    foreach name $early {
        set buffer_name clkbuf_level_$level_buffers
        set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $name] \
            -buffer_name $buffer_name -net_name $buffer_name]
        set inst [sta::sta_to_db_inst $buffer]
        set partition [$block findInst [file dirname $name]]
        set pin_box [[$partition findITerm core_clk] getBBox]
        lassign [dict get $rooms [$partition getName]] room_x_min room_y_min room_x_max room_y_max
        set x [expr {($room_x_min + $room_x_max - [[$inst getMaster] getWidth]) / 2}]
        set y $room_y_min
        foreach other [$block getInsts] {
            set cell [$other getName]
            if {[[$other getMaster] getType] ne "CORE" || [regexp {^clk} $cell]
                    || ![dict exists $status $cell] || [dict get $status $cell] ne "PLACED"} {
                continue
            }
            lassign [$other getLocation] ox oy
            if {abs($ox - $x) <= $room && abs($oy - $y) <= $room} {
                $other setPlacementStatus PLACED
            }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set_dont_touch $buffer
        lappend placed [list $inst $name [$pin_box xMin] [$pin_box yMin]]
        incr level_buffers
    }
    detailed_placement
    dict for {cell previous} $status {
        [$block findInst $cell] setPlacementStatus $previous
    }
    foreach item $placed {
        lassign $item inst name px py
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
        puts "eco: [$inst getName] in front of $name, [format %.1f $distance] um from the pin"
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    read_routed_parasitics eco_extract
}
foreach corner [dict keys $corner_tags] {
    set edges [list [mean_clock_arrival core_clk $corner]]
    dict for {name arrival} [partition_arrivals $corner] {
        lappend edges $arrival
    }
    puts [format "eco: %s spread of the levels' mean edges %.1f, %d level buffers" $corner \
        [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}] $level_buffers]
}
