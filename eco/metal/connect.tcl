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

# Find, among a net and its copies behind buffers, the one that reaches
# nearest a point: a net that keeps its wires above the top layer by the
# nearest shape on M2 to the top layer, where a new branch joins it, and
# a net that is routed again whole by its driver. The copies carry the
# same value.
proc nearest_copy {name x y} {
    global tech metal_top_layer
    set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]
    set best ""
    set best_distance 0
    set best_point {}
    set pending [list [find_net $name]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[top_wire_level $net] > $top_level} {
            lassign [nearest_wire_point $net $x $y] px py
        } else {
            lassign [net_driver_centre $net] px py
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$net getName]
            set best_distance $distance
            set best_point [list $px $py]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {$best ne $name} {
        puts "metal: $name is taken from its buffered copy $best"
    }
    return [list $best {*}$best_point]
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

        # Take an inverter where its input's value comes nearest the
        # register, so that its input's new wire stays short; any other
        # gate next to the register
        set x $rx
        set y $ry
        set source [lindex $inputs 1]
        if {$kind eq "inverter" && ![dict exists $outputs $source]} {
            lassign [nearest_copy $source $rx $ry] source x y
            set inputs [list [lindex $inputs 0] $source]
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

# Repeat a new net that runs farther than the repeat length from its
# driver, with spare buffers taken nearest the points that split the way
# to its loads' middle evenly
set repeat [expr {round($metal_repeat_length * 1000)}]
set buffer_index 0
foreach gate_name [dict keys $outputs] {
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
