# Counter-clear patch: cells and placement

source [file dirname [info script]]/../../flow/corners.tcl
source [file dirname [info script]]/settings.tcl
source $::env(CLEAR_PATCH)
read_db $::env(CLEAR_BASE_DB)
read_corner_views
report_wns
set ::clock_tree_built 1
read_constraints
prepare_timing
set_propagated_clock [all_clocks]
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    foreach candidate [list $name [escaped $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "clear: no instance $name"
}

proc find_net {name} {
    global block
    foreach candidate [list $name [escaped $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "clear: no net $name"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return NULL
    }
    return $net
}

# Note the clock tree, the registers and the partitions as the base has them
proc clock_tree_cells {skip} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        if {[dict exists $skip [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            lappend cells [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
                lappend cells [list [$inst getName] [$master getName] {*}[$inst getLocation]]
                break
            }
        }
    }
    return [lsort $cells]
}
set base_clock_cells [clock_tree_cells {}]

# Name new registers as the routed ones are named
set name_style raw
foreach entry $clear_rewired {
    if {[string first "\\" [[find_inst [lindex $entry 0]] getName]] >= 0} {
        set name_style escaped
        break
    }
}
proc new_name {name} {
    global name_style
    return [expr {$name_style eq "escaped" ? [escaped $name] : $name}]
}

# Collect the nets that the patch touches, for the route
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
    }
}

# Make every edit inside an incremental global route, which then routes
# the new and changed nets around the kept wires
global_route -start_incremental

# Create the new nets and cells
foreach name $clear_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
set new_registers {}
foreach entry $clear_cells {
    lassign $entry name master_name kind pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "clear: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [new_name $name]]
    if {$inst eq "NULL"} {
        error "clear: instance $name could not be created"
    }
    dict for {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "clear: $master_name has no pin $pin"
        }
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
    }
    lappend new_cells $inst
    if {$kind eq "register"} {
        lappend new_registers $inst
    }
}
puts "clear: [llength $new_cells] cells created, [llength $new_registers] of them registers"

# Move each changed register onto its new next state
foreach entry $clear_rewired {
    lassign $entry name pin net_name
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}
puts "clear: [llength $clear_rewired] registers take their new next state"

# Remove the gates that only the old next states read
set removed_sites {}
foreach name $clear_removed {
    set inst [find_inst $name]
    lappend removed_sites [centre $inst]
    foreach iterm [$inst getITerms] {
        touch [signal_net $iterm]
    }
    odb::dbInst_destroy $inst
}
puts "clear: [llength $clear_removed] cells removed"

# Put the spares that the change no longer uses back on their tie net
foreach name $clear_dead_spares {
    regexp {^spare_(\d+)_} $name -> cluster
    set inst [find_inst $name]
    set tie [find_net spare_${cluster}_tie_lo]
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "NULL"} {
            continue
        }
        touch $net
        $iterm disconnect
        if {[$iterm isInputSignal]} {
            $iterm connect $tie
        }
    }
    touch $tie
    puts "clear: $name back on spare_${cluster}_tie_lo"
}

# Destroy the nets left without a pin
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "clear: $emptied nets left without a pin destroyed"

# Stop on a touched net that loads cells and has no driver
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers == 0} {
        error "clear: net $name loads [llength [$net getITerms]] pins and has no driver"
    }
}

# Place each new cell at the mean of the cells it meets, over the nets of
# few pins, taking the new cells' own places in later rounds
set is_new {}
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set places {}
for {set round 0} {$round < 8} {incr round} {
    set following {}
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "NULL" || [llength [$net getITerms]] > $clear_place_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} {
                    continue
                }
                if {[dict exists $is_new [$neighbour getName]]} {
                    if {![dict exists $places [$neighbour getName]]} {
                        continue
                    }
                    lassign [dict get $places [$neighbour getName]] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            dict set following [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } elseif {[dict exists $places [$inst getName]]} {
            dict set following [$inst getName] [dict get $places [$inst getName]]
        }
    }
    set places $following
}
set unplaced {}
foreach inst $new_cells {
    if {![dict exists $places [$inst getName]]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced] > 0} {
    error "clear: [llength $unplaced] new cells meet no placed cell, such as [lindex $unplaced 0]"
}

# Clear the fillers around the places, over a few rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window [expr {round($clear_filler_window * $dbu)}]
set reach_y [expr {$clear_filler_rows * $row_height}]
set buckets {}
foreach {name place} $places {
    lassign $place x y
    dict lappend buckets "[expr {int($x / $window)}],[expr {int($y / $row_height)}]" $place
}
set fillers_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int([$box xMin] / $window)}]
    set row [expr {int([$box yMin] / $row_height)}]
    set hit 0
    for {set i [expr {$column - 1}]} {$i <= $column + 2 && !$hit} {incr i} {
        for {set j [expr {$row - $clear_filler_rows - 1}]} {$j <= $row + $clear_filler_rows + 1 && !$hit} {incr j} {
            if {![dict exists $buckets "$i,$j"]} {
                continue
            }
            foreach place [dict get $buckets "$i,$j"] {
                lassign $place x y
                if {[$box xMax] > $x - $window && [$box xMin] < $x + $window
                        && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}
puts "clear: $fillers_removed filler cells cleared"

# Legalize the new cells alone, every other cell held
set status {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name previous} $status {
    [$block findInst $name] setPlacementStatus $previous
}
set farthest 0.0
set total 0.0
foreach inst $new_cells {
    lassign [dict get $places [$inst getName]] x y
    lassign [centre $inst] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / $dbu}]
    set total [expr {$total + $distance}]
    if {$distance > 5.0} {
        puts [format "clear: %s legalized %.2f um from (%.2f %.2f)" [$inst getName] $distance \
            [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_cell [$inst getName]
    }
}
puts [format "clear: new cells legalized %.2f um from their places on average, at most %.2f um (%s)" \
    [expr {$total / [llength $new_cells]}] $farthest $farthest_cell]
if {$farthest > $clear_cell_reach} {
    error "clear: $farthest_cell legalized [format %.1f $farthest] um from its place"
}
check_placement -verbose

# Find the ring clock's leaf nets and the scan enable nets at the ring node
set ring_leaves {}
set enable_nets {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $is_new [$inst getName]]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $clear_ring_flops $name]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]

    # Leave out the flops behind the copy's clock gate, since the new flops are not gated
    if {![string match *ring_clk* [$clock getName]]} {
        continue
    }
    lappend ring_flops $inst
    dict lappend ring_leaves [$clock getName] [centre $inst]
}
if {[dict size $ring_leaves] == 0} {
    error "clear: no scan flop matching $clear_ring_flops is on a leaf of the ring clock"
}
puts "clear: [llength $ring_flops] ring node flops on [dict size $ring_leaves] leaf nets of the ring clock"

proc nearest_flop {point flops} {
    set best {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $flop $distance]
        }
    }
    return [lindex $best 0]
}

# Hang each new flop on the leaf whose sinks lie nearest on average, and on
# the scan enable of the nearest ring node flop
foreach inst $new_registers {
    set point [centre $inst]
    set best {}
    dict for {leaf sinks} $ring_leaves {
        set sum 0.0
        foreach sink $sinks {
            set sum [expr {$sum + abs([lindex $sink 0] - [lindex $point 0]) + abs([lindex $sink 1] - [lindex $point 1])}]
        }
        set distance [expr {$sum / [llength $sinks]}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $leaf $distance]
        }
    }
    set leaf [find_net [lindex $best 0]]
    [$inst findITerm CLK] connect $leaf
    touch $leaf
    set enable [[[nearest_flop $point $ring_flops] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    touch $enable
    puts "clear: [$inst getName] on [$leaf getName], scan enable [$enable getName]"
}

# Stitch the new flops into the ring chain after the nearest ring node flop
# whose output feeds the next stage's scan input directly
set links {}
foreach flop $ring_flops {
    set net [[$flop findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend links [list $flop $iterm]
        }
    }
}
if {[llength $links] == 0} {
    error "clear: no ring node flop feeds a scan input directly"
}
lassign [centre [lindex $new_registers 0]] first_x first_y
set best {}
foreach link $links {
    lassign [centre [lindex $link 0]] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $link $distance]
    }
}
lassign [lindex $best 0] previous_flop next_input
set next_flop [$next_input getInst]

# Order the new flops by nearest neighbour from the chain's break
set order {}
set left $new_registers
set point [centre $previous_flop]
while {[llength $left] > 0} {
    set flop [nearest_flop $point $left]
    lappend order $flop
    set left [lsearch -all -inline -not -exact $left $flop]
    set point [centre $flop]
}
set previous [[$previous_flop findITerm QN] getNet]
touch $previous
$next_input disconnect
foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$next_input connect $previous
touch $previous
puts "clear: [llength $order] flops stitched between [$previous_flop getName] and [$next_flop getName]"

# Stop where the clock tree, a kept register or a partition differs from the base
set skip {}
foreach inst $new_registers {
    dict set skip [$inst getName] 1
}
if {[clock_tree_cells $skip] ne $base_clock_cells} {
    error "clear: the clock tree, a register or a partition differs from the base"
}
puts "clear: clock tree, kept registers and partitions unchanged, [llength $base_clock_cells] cells"

# Route the touched nets globally, their old wires taken away
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# Judge the change on the global routes before the detailed route. The
# kept nets have detailed wires and no global route, so only the paths
# through new cells are read here.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells clear_*]] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells clear_*]] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 1

# Connect the new cells' supply pins, and write the touched nets for the
# route and the database
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set channel [open $results/nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "clear: [dict size $touched] nets to route again, $fillers_removed fillers cleared"
save_stage place
