# Metal-only change: connect spares

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/settings.tcl
source $::env(METAL_PATCH)
if {[info exists ::env(METAL_AVOID)] && [file exists $::env(METAL_AVOID)]} {
    set channel [open $::env(METAL_AVOID)]
    set metal_avoid_clusters [concat $metal_avoid_clusters [read $channel]]
    close $channel
}
read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc find_inst {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no instance $name"
}

proc find_net {name} {
    global block
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal: no net $name"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the unused spares of each cell: a spare is unused while every
# input is on its cluster's tie net and no output is connected
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z]+)$} [$inst getName] -> cluster index kind]} {
        continue
    }
    set unused 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set unused 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_tie_lo")} {
            set unused 0
        }
    }
    if {$unused} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
puts "metal: [llength [concat {*}[dict values $free]]] unused spares"

# Take the nearest unused spare of any of the cells that make a gate kind,
# with the spare's pin for each of the gate's pins
# A cluster's spares already taken count as more distance, so that the
# new wires spread over several clusters instead of crowding one.
set cluster_use {}
proc take_spare {choices x y} {
    global free cluster_use metal_cluster_penalty
    set best NULL
    set best_cost 0
    set best_pins {}
    foreach {master pins} $choices {
        if {![dict exists $free $master]} {
            continue
        }
        foreach inst [dict get $free $master] {
            lassign [centre $inst] sx sy
            regexp {^spare_(\d+)_} [$inst getName] -> cluster
            if {$cluster in $::metal_avoid_clusters} {
                continue
            }
            set taken [expr {[dict exists $cluster_use $cluster] ? [dict get $cluster_use $cluster] : 0}]
            set cost [expr {abs($sx - $x) + abs($sy - $y) + $taken * $metal_cluster_penalty * 1000}]
            if {$best eq "NULL" || $cost < $best_cost} {
                set best $inst
                set best_cost $cost
                set best_pins $pins
            }
        }
    }
    if {$best ne "NULL"} {
        regexp {^spare_(\d+)_} [$best getName] -> cluster
        dict incr cluster_use $cluster
        lassign [centre $best] sx sy
        set best_distance [expr {abs($sx - $x) + abs($sy - $y)}]
    }
    if {$best eq "NULL"} {
        error "metal: no unused spare among $choices"
    }
    set master [[$best getMaster] getName]
    set rest {}
    foreach inst [dict get $free $master] {
        if {$inst ne $best} {
            lappend rest $inst
        }
    }
    dict set free $master $rest
    return [list $best $best_distance $best_pins]
}

# The highest routing level that a net's wires and vias reach
proc top_wire_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set top 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

# The centre of a net's wire shape on M2 to the top layer nearest a point
proc nearest_wire_point {net x y} {
    global tech metal_top_layer
    set low [[$tech findLayer M2] getRoutingLevel]
    set high [[$tech findLayer $metal_top_layer] getRoutingLevel]
    set best {}
    set best_distance 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            continue
        }
        set px [expr {min(max($x, [$shape xMin]), [$shape xMax])}]
        set py [expr {min(max($y, [$shape yMin]), [$shape yMax])}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        return [net_driver_centre $net]
    }
    return $best
}

proc net_driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    error "metal: net [$net getName] has no driver"
}

# Make each edit: the spares of its gates, from the inside out, then the
# register's pin on the last gate's output. A gate that an earlier edit
# made is shared.
set changed {}
set used {}
set outputs {}
set chains {}
foreach edit $metal_edits {
    lassign $edit register_name pin gates output_gate
    set register [find_inst $register_name]
    lassign [centre $register] rx ry
    set strong 0
    foreach pattern $metal_strong_registers {
        if {[string match $pattern $register_name]} {
            set strong 1
        }
    }
    foreach gate $gates {
        lassign $gate gate_name kind inputs

        # An inverter of a value that the layout already carries is made
        # later, as a chain of spares from the value's nearest copy to the
        # gates that read it; any other gate stands next to the register
        set x $rx
        set y $ry
        set source [lindex $inputs 1]
        if {$kind eq "inverter" && ![dict exists $outputs $source] && ![dict exists $outputs $gate_name]} {
            set output_net [odb::dbNet_create $block metal_$gate_name]
            dict set changed [$output_net getName] 1
            dict set outputs $gate_name $output_net
            dict set chains $gate_name [list $source $register_name]
            continue
        } elseif {[dict exists $outputs $gate_name]} {
            continue
        }
        set choices [dict get [expr {$strong ? $metal_strong_cells : $metal_cells}] $kind]
        lassign [take_spare $choices $x $y] spare distance pin_map
        regexp {^spare_(\d+)_} [$spare getName] -> cluster
        dict set changed spare_${cluster}_tie_lo 1

        # Free the spare and its tie net from the repairs' keep while it
        # is connected, and keep the spare again after
        set tie_net [find_net spare_${cluster}_tie_lo]
        $tie_net setDoNotTouch 0
        $spare setDoNotTouch 0
        foreach {gate_pin source} $inputs {
            if {[dict exists $outputs $source]} {
                set net [dict get $outputs $source]
            } else {
                set net [find_net $source]
            }
            set iterm [$spare findITerm [dict get $pin_map $gate_pin]]
            $iterm disconnect
            $iterm connect $net
            dict set changed [$net getName] 1
        }
        set output_net [odb::dbNet_create $block metal_$gate_name]
        [$spare findITerm Y] connect $output_net
        $spare setDoNotTouch 1
        $tie_net setDoNotTouch 1
        dict set changed [$output_net getName] 1
        dict set outputs $gate_name $output_net
        set master [[$spare getMaster] getName]
        lappend used [list [$spare getName] $master $register_name $gate_name [expr {$distance / 1000.0}]]
        puts [format "metal: %s %s %s on %s, %.1f um from %s" $register_name $gate_name $kind \
            [$spare getName] [expr {$distance / 1000.0}] [expr {$kind eq "inverter" ? "its input" : "the register"}]]
    }
    set iterm [$register findITerm $pin]
    set old_net [$iterm getNet]
    dict set changed [$old_net getName] 1
    $iterm disconnect
    $iterm connect [dict get $outputs $output_gate]
}

# Connect a spare's inputs to a net and its output to another, freeing the
# spare and its tie net from the repairs' keep while it is connected
proc connect_spare {spare input_pins input_net output_net} {
    global changed
    regexp {^spare_(\d+)_} [$spare getName] -> cluster
    set tie_net [find_net spare_${cluster}_tie_lo]
    $tie_net setDoNotTouch 0
    $spare setDoNotTouch 0
    foreach pin $input_pins {
        set iterm [$spare findITerm $pin]
        $iterm disconnect
        $iterm connect $input_net
    }
    [$spare findITerm Y] connect $output_net
    $spare setDoNotTouch 1
    $tie_net setDoNotTouch 1
    dict set changed spare_${cluster}_tie_lo 1
    dict set changed [$input_net getName] 1
    dict set changed [$output_net getName] 1
}

# Plan each chain: the spares that carry a value from one of its copies in
# the layout to the gates that read its inverse, with an odd count of
# inverting stages. The cheapest chain by a stage delay estimate is taken
# (Dijkstra over spares and polarity): each stage costs its gate delay and
# its wire, a*L + b*L^2 for L um of new wire, and no stage may drive more
# wire than its strength allows. Each input of a spare gate is tied to the
# stage's input, so that a NAND or NOR is an inverter, an AND or OR a
# buffer. A spare of a cluster that the change already uses costs more, so
# that the new wires spread.
proc chain_spares {} {
    global free metal_chain_cells metal_avoid_clusters cluster_use metal_cluster_penalty
    set nodes {}
    foreach {master entry} $metal_chain_cells {
        lassign $entry inverting strength pins
        if {![dict exists $free $master]} {
            continue
        }
        foreach inst [dict get $free $master] {
            regexp {^spare_(\d+)_} [$inst getName] -> cluster
            if {$cluster in $metal_avoid_clusters} {
                continue
            }
            lassign [centre $inst] x y
            lappend nodes [list $inst $master $inverting $strength $pins [expr {$x / 1000.0}] [expr {$y / 1000.0}] $cluster]
        }
    }
    return $nodes
}

proc stage_cost {strength length} {
    global metal_chain_strengths metal_chain_gate_delay metal_chain_wire_square
    lassign [dict get $metal_chain_strengths $strength] per_um longest
    if {$length > $longest} {
        return -1
    }
    return [expr {$metal_chain_gate_delay + $per_um * $length + $metal_chain_wire_square * $length * $length}]
}

proc plan_chain {gate_name source sinks} {
    global metal_chain_source cluster_use metal_cluster_penalty
    set nodes [chain_spares]
    set count [llength $nodes]

    # The copies of the value, with a point on each that is nearest a node
    set copies [value_copies $source]
    lassign $metal_chain_source source_per_um source_longest

    # Start: each node reached from its nearest copy, with the polarity
    # that its own stage gives
    set cost {}
    set previous {}
    set entry_net {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $nodes $index] inst master inverting strength pins nx ny cluster
        set best -1
        foreach copy $copies {
            set point [nearest_copy_point $copy [expr {round($nx * 1000)}] [expr {round($ny * 1000)}]]
            if {$point eq {}} {
                continue
            }
            lassign $point px py
            set length [expr {(abs($px / 1000.0 - $nx) + abs($py / 1000.0 - $ny))}]
            if {$length > $source_longest} {
                continue
            }
            set value [expr {$source_per_um * $length + $::metal_chain_wire_square * $length * $length}]
            if {$best < 0 || $value < $best} {
                set best $value
                dict set entry_net $index [list [$copy getName] $length]
            }
        }
        if {$best >= 0} {
            set taken [expr {[dict exists $cluster_use $cluster] ? [dict get $cluster_use $cluster] : 0}]
            dict set cost [list $index $inverting] [expr {$best + $taken * $metal_cluster_penalty}]
            dict set previous [list $index $inverting] start
        }
    }

    # The sinks' bounding box, which the last stage's wire spans with it
    set sx1 1e9; set sy1 1e9; set sx2 -1e9; set sy2 -1e9
    foreach sink $sinks {
        lassign $sink x y
        set sx1 [expr {min($sx1, $x)}]; set sy1 [expr {min($sy1, $y)}]
        set sx2 [expr {max($sx2, $x)}]; set sy2 [expr {max($sy2, $y)}]
    }

    # Settle states in order of cost
    set done {}
    set best_end -1
    set best_state {}
    while {1} {
        set state {}
        set state_cost -1
        dict for {key value} $cost {
            if {![dict exists $done $key] && ($state_cost < 0 || $value < $state_cost)} {
                set state $key
                set state_cost $value
            }
        }
        if {$state eq {} || ($best_end >= 0 && $state_cost >= $best_end)} {
            break
        }
        dict set done $state 1
        lassign $state index parity
        lassign [lindex $nodes $index] inst master inverting strength pins nx ny cluster

        # End here: this stage drives the sinks
        if {$parity == 1} {
            set length [expr {max($sx2, $nx) - min($sx1, $nx) + max($sy2, $ny) - min($sy1, $ny)}]
            set value [stage_cost $strength $length]
            if {$value >= 0 && ($best_end < 0 || $state_cost + $value < $best_end)} {
                set best_end [expr {$state_cost + $value}]
                set best_state $state
            }
        }

        # Or drive the next spare
        for {set next 0} {$next < $count} {incr next} {
            if {$next == $index} {
                continue
            }
            lassign [lindex $nodes $next] - - next_inverting - - mx my next_cluster
            set length [expr {abs($mx - $nx) + abs($my - $ny)}]
            set value [stage_cost $strength $length]
            if {$value < 0} {
                continue
            }
            # A spare on the way back to a node of the chain is no help
            set key [list $next [expr {$parity ^ $next_inverting}]]
            if {[dict exists $done $key] || [chain_holds $previous $state $next]} {
                continue
            }
            set taken [expr {[dict exists $cluster_use $next_cluster] ? [dict get $cluster_use $next_cluster] : 0}]
            set total [expr {$state_cost + $value + $taken * $metal_cluster_penalty}]
            if {![dict exists $cost $key] || $total < [dict get $cost $key]} {
                dict set cost $key $total
                dict set previous $key $state
            }
        }
    }
    if {$best_state eq {}} {
        puts "metal: sinks $sinks box $sx1 $sy1 $sx2 $sy2"
        puts "metal: $count spares, [dict size $cost] states reached, [dict size $done] settled, [llength $copies] copies"
        error "metal: no chain of spares carries $source to the readers of $gate_name"
    }

    # Walk the chain back to its start
    set chain {}
    set state $best_state
    while {$state ne "start"} {
        set chain [linsert $chain 0 [lindex $nodes [lindex $state 0]]]
        set first [lindex $state 0]
        set state [dict get $previous $state]
    }
    return [list $chain [dict get $entry_net $first] $best_end]
}

proc chain_holds {previous state node} {
    while {$state ne "start"} {
        if {[lindex $state 0] == $node} {
            return 1
        }
        set state [dict get $previous $state]
    }
    return 0
}

# A net and its copies behind buffers, which carry the same value. A copy
# that feeds scan pins alone, such as a hold buffer's output on a scan
# hop, belongs to the scan chain and is not read.
proc value_copies {name} {
    set copies {}
    set pending [list [find_net $name]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[feeds_function $net]} {
            lappend copies $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $copies
}

# Whether a net, or a copy of it behind buffers, reaches a load that is
# neither a scan pin nor a spare
proc feeds_function {net} {
    set pending [list $net]
    set seen [list [$net getName]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[string match spare_* [$inst getName]] || $pin in {SI SE}
                    || ([[$inst getMaster] isBlock] && [regexp {^scan_(in|en)} $pin])} {
                continue
            }
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && [$output getName] ni $seen} {
                    lappend seen [$output getName]
                    lappend pending $output
                }
                continue
            }
            return 1
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![regexp {^scan_out} [$bterm getName]]} {
                return 1
            }
        }
    }
    return 0
}

# The point of a copy nearest a place: on a net that keeps wires above the
# top layer, its nearest wire on M2 to the top layer, where a new branch
# joins it; on a net that is routed again whole, its nearest pin's cell
proc nearest_copy_point {net x y} {
    global tech metal_top_layer
    set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]
    if {[top_wire_level $net] > $top_level} {
        return [nearest_long_wire_point $net $x $y]
    }
    set best {}
    set best_distance 0
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# The point nearest a place on a net's wires on M2 to the top layer, kept
# 0.15 um clear of each wire's ends and on wires at least 0.5 um long, as
# the reroute joins a branch; none where the net has no such wire
proc nearest_long_wire_point {net x y} {
    global tech metal_top_layer
    set low [[$tech findLayer M2] getRoutingLevel]
    set high [[$tech findLayer $metal_top_layer] getRoutingLevel]
    set best {}
    set best_distance 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < $low || $level > $high} {
            continue
        }
        set x1 [$shape xMin]; set y1 [$shape yMin]; set x2 [$shape xMax]; set y2 [$shape yMax]
        if {$x2 - $x1 >= $y2 - $y1} {
            incr x1 150; incr x2 -150
        } else {
            incr y1 150; incr y2 -150
        }
        if {max($x2 - $x1, $y2 - $y1) < 200} {
            continue
        }
        set px [expr {min(max($x, $x1), $x2)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# Build each chain
foreach gate_name [dict keys $chains] {
    lassign [dict get $chains $gate_name] source register_name
    set output_net [dict get $outputs $gate_name]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend sinks [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    lassign [plan_chain $gate_name $source $sinks] chain entry estimate
    lassign $entry copy_name entry_length
    puts [format "metal: %s chain of %d spares from %s (%.1f um), estimate %.1f ps" $gate_name [llength $chain] \
        $copy_name $entry_length $estimate]
    set feed [find_net $copy_name]
    set step 0
    foreach node $chain {
        lassign $node spare master inverting strength pins nx ny cluster
        incr step
        if {$step == [llength $chain]} {
            set next_net $output_net
        } else {
            set next_net [odb::dbNet_create $block metal_${gate_name}_stage_$step]
        }
        connect_spare $spare $pins $feed $next_net
        set rest {}
        foreach inst [dict get $free $master] {
            if {$inst ne $spare} {
                lappend rest $inst
            }
        }
        dict set free $master $rest
        dict incr cluster_use $cluster
        lappend used [list [$spare getName] $master $register_name $gate_name 0.0]
        puts [format "metal: %s stage %d on %s (%s) at %.1f %.1f" $gate_name $step [$spare getName] $master $nx $ny]
        set feed $next_net
    }
}

# Repeat a new net that runs farther than the repeat length from its
# driver, with spare buffers taken nearest the points that split the way
# to its loads' middle evenly
set repeat [expr {round($metal_repeat_length * 1000)}]
set buffer_index 0
foreach gate_name [dict keys $outputs] {
    if {[dict exists $chains $gate_name]} {
        continue
    }
    set net [dict get $outputs $gate_name]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    lassign [centre [$driver getInst]] dx dy
    set far 0
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] lx ly
        set far [expr {max($far, abs($lx - $dx) + abs($ly - $dy))}]
        incr sum_x $lx
        incr sum_y $ly
    }
    set count [expr {int(ceil(double($far) / $repeat)) - 1}]
    if {$count <= 0} {
        continue
    }
    set mx [expr {$sum_x / [llength $loads]}]
    set my [expr {$sum_y / [llength $loads]}]
    set feed $net
    for {set step 1} {$step <= $count} {incr step} {
        set px [expr {$dx + ($mx - $dx) * $step / ($count + 1)}]
        set py [expr {$dy + ($my - $dy) * $step / ($count + 1)}]
        lassign [take_spare $metal_repeater $px $py] spare distance pin_map
        regexp {^spare_(\d+)_} [$spare getName] -> cluster
        set tie_net [find_net spare_${cluster}_tie_lo]
        $tie_net setDoNotTouch 0
        $spare setDoNotTouch 0
        set iterm [$spare findITerm A]
        $iterm disconnect
        $iterm connect $feed
        set feed [odb::dbNet_create $block metal_${gate_name}_repeat_$step]
        [$spare findITerm Y] connect $feed
        $spare setDoNotTouch 1
        $tie_net setDoNotTouch 1
        dict set changed spare_${cluster}_tie_lo 1
        dict set changed [$feed getName] 1
        lappend used [list [$spare getName] [[$spare getMaster] getName] repeater $gate_name [expr {$distance / 1000.0}]]
        puts [format "metal: %s repeated by %s, %.1f um from its place" $gate_name [$spare getName] [expr {$distance / 1000.0}]]
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
        $load setDoNotTouch $kept
    }
}

# Take the wires off the changed nets that stay on the top layer and below,
# which are routed again whole. A net with wires above the top layer keeps
# them: the reroute cuts back the branch to a pin that it loses and joins
# a pin that it gains with a new branch, so that M5 and above stay as they
# are.
set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]
set high {}
foreach name [dict keys $changed] {
    set net [find_net $name]
    if {[top_wire_level $net] > $top_level} {
        lappend high $name
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal: [llength $high] changed nets keep wires above $metal_top_layer: $high"
set channel [open $results/nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel
set channel [open $results/used_spares.txt w]
foreach entry $used {
    puts $channel [join $entry " "]
}
close $channel
write_def $results/patched.def
puts "metal: [llength $used] spares used, [dict size $changed] nets to route again"
