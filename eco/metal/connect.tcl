# Metal-only change: connect spares

source [file dirname [info script]]/../../flow/load.tcl
source [file dirname [info script]]/settings.tcl
source $::env(METAL_PATCH)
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
proc take_spare {choices x y} {
    global free
    set best NULL
    set best_distance 0
    set best_pins {}
    foreach {master pins} $choices {
        if {![dict exists $free $master]} {
            continue
        }
        foreach inst [dict get $free $master] {
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
                set best_pins $pins
            }
        }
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

        # Take an inverter next to the driver of its existing input net, so
        # that the branch on that net stays short and the inverter's own
        # new net carries the distance; any other gate next to the register
        set x $rx
        set y $ry
        set source [lindex $inputs 1]
        if {$kind eq "inverter" && ![dict exists $outputs $source]} {
            foreach iterm [[find_net $source] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [centre [$iterm getInst]] x y
                }
            }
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
            [$spare getName] [expr {$distance / 1000.0}] [expr {$kind eq "inverter" ? "its input's driver" : "the register"}]]
    }
    set iterm [$register findITerm $pin]
    set old_net [$iterm getNet]
    dict set changed [$old_net getName] 1
    $iterm disconnect
    $iterm connect [dict get $outputs $output_gate]
}

# Take the wires off every changed net that stays below the top layer
# for the reroute. A net with wires above it keeps them, so that the masks
# from M5 up stay as they are, and the reroute trims it or adds a branch.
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
