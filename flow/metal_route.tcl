# Metal-only reroute of changed nets

source [file dirname [info script]]/load.tcl
set def_in $::env(METAL_DEF_IN)
set def_out $::env(METAL_DEF_OUT)
set top_layer $::env(METAL_TOP_LAYER)
if {[file normalize $def_in] eq [file normalize $def_out]} {
    error "metal_route: the result must not overwrite $def_in, which the comparison reads"
}
set scratch $results/metal_route
file mkdir $scratch
set started [clock milliseconds]

# Run a step in a process of its own and pass on what it prints, so that
# the log holds it. A failed step removes the result, so that nothing later
# takes it for checked.
proc run_step {step args} {
    set failed [catch {exec {*}$args 2>@1} output]
    puts $output
    if {$failed} {
        file delete $::def_out
        error "metal_route: $step failed, $::def_out removed"
    }
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set splice [file join $flow_dir .. scripts def_splice.py]

# Sort the listed nets by their pins against the start layout, and trim
# the kept wires of nets that lost a pin
if {![info exists ::env(METAL_DEF_START)]} {
    error "metal_route: METAL_DEF_START is not set, so nets that keep wires above $top_layer cannot be sorted"
}
# Branches join their kept nets away from the points where an earlier try
# left the router a marker
set branch_avoid {}
if {[info exists ::env(METAL_BRANCH_AVOID)] && [file size $::env(METAL_BRANCH_AVOID)] > 0} {
    set branch_avoid [list --avoid $::env(METAL_BRANCH_AVOID)]
}
run_step trim $python $splice trim --base $def_in --start $::env(METAL_DEF_START) --nets $::env(METAL_NETS) \
    --lef {*}[physical_views] --top-layer $top_layer --out $scratch/trimmed.def --plan $scratch/plan.txt \
    {*}$branch_avoid

# Read the views and the trimmed layout
read_physical_views
read_def $scratch/trimmed.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets to route
set listed {}
set channel [open $::env(METAL_NETS)]
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_route: listed net $name is not in $def_in"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "metal_route: listed net $name is a supply or special net"
    }
    dict set listed $name $net
}
close $channel
if {[dict size $listed] == 0} {
    error "metal_route: no nets listed in $::env(METAL_NETS)"
}

# Read the plan: nets kept above the top layer, and the pins each gained
set kept {}
set branches {}
set channel [open $scratch/plan.txt]
foreach line [split [read $channel] \n] {
    switch -- [lindex $line 0] {
        kept {
            dict set kept [lindex $line 1] 1
        }
        branch {
            dict lappend branches [lindex $line 1] [lrange $line 2 end]
        }
    }
}
close $channel
puts "metal_route: [expr {[dict size $listed] - [dict size $kept]}] nets to route whole on $top_layer and below,\
    [dict size $kept] kept above it of which [dict size $branches] gain a branch"

# Run a body on each shape of a wire, with its layer, or for a via its
# upper layer
proc wire_shapes {wire body} {
    upvar shape shape layer layer via via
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
        uplevel $body
    }
}

# Drop what wire a listed net still has, unless it reaches above the top
# layer, where removing it would change the layers that must stay
set dropped 0
if {[$tech findLayer $top_layer] eq "NULL"} {
    error "metal_route: no layer $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $kept $name]} {
        continue
    }
    wire_shapes $wire {
        if {[$layer getRoutingLevel] > $top_level} {
            error "metal_route: listed net $name has wire on [$layer getName]"
        }
    }
    odb::dbWire_destroy $wire
    incr dropped
}
if {$dropped > 0} {
    puts "metal_route: dropped the old wires of $dropped listed nets"
}

# Give the gained pins of a kept net to a temporary net, with one pin on
# the kept wire nearest to them. The router wires one shape of a port
# only, so a net that gained two pins gets one branch tree.
set branch_nets {}
set branch_boxes {}
dict for {name entries} $branches {
    set net [dict get $listed $name]
    set branch [odb::dbNet_create $block metal_branch_$name]
    set nearest {}
    foreach entry $entries {
        lassign $entry inst_name pin layer_name x1 y1 x2 y2 distance
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "metal_route: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} {
            error "metal_route: $inst_name/$pin is not on $name"
        }
        $iterm disconnect
        $iterm connect $branch
        if {$nearest eq "" || $distance < [lindex $nearest end]} {
            set nearest [list $layer_name $x1 $y1 $x2 $y2 $distance]
        }
    }
    lassign $nearest layer_name x1 y1 x2 y2
    set term [odb::dbBTerm_create $branch metal_branch_$name]
    $term setIoType INPUT
    set bpin [odb::dbBPin_create $term]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
    dict set branch_nets $name $branch
    dict set branch_boxes $name [list $layer_name $x1 $y1 $x2 $y2]
}

# Make every other net special, with its wires as special wires, because
# the router moves ordinary wires of other nets out of the way whatever
# their wire type or dont_touch. Special wires stay where they are.
proc under_pin {shape pin_box} {
    lassign $pin_box layer_name x1 y1 x2 y2
    set box [$shape getBox]
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
        set names [list [[$shape getTechLayer] getName]]
    }
    return [expr {$layer_name in $names && [$box xMin] <= $x2 && $x1 <= [$box xMax]
        && [$box yMin] <= $y2 && $y1 <= [$box yMax]}]
}
# The parts of a wire outside a branch pin, a spacing away from it
proc outside_pin {shape pin_box} {
    lassign $pin_box layer_name x1 y1 x2 y2
    set box [$shape getBox]
    set spacing [[$shape getTechLayer] getSpacing]
    set pieces {}
    if {[$box dx] >= [$box dy]} {
        if {[$box xMin] < $x1 - $spacing} {
            lappend pieces [list [$box xMin] [$box yMin] [expr {$x1 - $spacing}] [$box yMax]]
        }
        if {[$box xMax] > $x2 + $spacing} {
            lappend pieces [list [expr {$x2 + $spacing}] [$box yMin] [$box xMax] [$box yMax]]
        }
    } else {
        if {[$box yMin] < $y1 - $spacing} {
            lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [expr {$y1 - $spacing}]]
        }
        if {[$box yMax] > $y2 + $spacing} {
            lappend pieces [list [$box xMin] [expr {$y2 + $spacing}] [$box xMax] [$box yMax]]
        }
    }
    return $pieces
}

# Kept nets whose wires under a branch pin an earlier try routed a new
# wire over: the rest of those wires is held too
set hold_outside {}
if {[info exists ::env(METAL_HOLD)] && [file exists $::env(METAL_HOLD)]} {
    set channel [open $::env(METAL_HOLD)]
    set hold_outside [lsort -unique [split [string trim [read $channel]]]]
    close $channel
}

set held 0
set held_shapes 0
set left_out 0
# A kept net with a branch leaves out its shapes under the branch's pin,
# which would otherwise short to it.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [string match metal_branch_* $name]
            || ([dict exists $listed $name] && ![dict exists $kept $name])} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        set pin_box {}
        if {[dict exists $branch_boxes $name]} {
            set pin_box [dict get $branch_boxes $name]
        }
        wire_shapes $wire {
            if {$pin_box ne "" && [under_pin $shape $pin_box]} {
                incr left_out
                if {$name in $hold_outside && ![$shape isVia]} {
                    foreach piece [outside_pin $shape $pin_box] {
                        odb::dbSBox_create $special_wire $layer {*}$piece NONE
                        incr held_shapes
                    }
                }
                continue
            }
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special_wire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal_route: held $held nets with $held_shapes shapes as special wires,\
    $left_out shapes left out under [dict size $branch_boxes] branch pins,\
    [llength $hold_outside] nets held outside their branch pins"

# Route the listed nets between the flow's lowest signal layer and the top layer
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
file delete $scratch/route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $scratch/route_drc.rpt -verbose 1

# Count what the router left: markers, open nets and antennas
if {![file exists $scratch/route_drc.rpt]} {
    error "metal_route: the router wrote no $scratch/route_drc.rpt"
}
# Markers on a kept net exist only in this session, where its shapes under
# a branch pin are left out and the branch is a separate net: its held
# wires are not changed here, so those markers are left to the check of
# the result. A branch's marker against any other net stands.
set channel [open $scratch/route_drc.rpt]
set markers 0
set deferred 0
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $channel]] {
    set on_kept 0
    set branch_against_other 0
    set branches_here {}
    set others_here 0
    foreach source $sources {
        if {![regexp {^net:(.*)$} $source -> source_net]} {
            incr others_here
        } elseif {[string match metal_branch_* $source_net]} {
            lappend branches_here $source_net
        } elseif {[dict exists $kept $source_net]} {
            set on_kept 1
        } else {
            incr others_here
        }
    }
    if {[llength $branches_here] > 0 && $others_here > 0} {
        incr markers
    } elseif {$on_kept || ([llength $branches_here] > 0 && $others_here == 0)} {
        incr deferred
    } else {
        incr markers
    }
}
close $channel
if {$markers + $deferred != [llength [regexp -all -inline -line {^violation type:} [read [set channel [open $scratch/route_drc.rpt]]]]]} {
    error "metal_route: unread markers in $scratch/route_drc.rpt"
}
close $channel
puts "metal_route: $deferred router markers on kept nets or between them and their branches, left to the check of the result"
set open_nets {}
dict for {name net} [dict merge $listed $branch_nets] {
    if {[dict exists $kept $name] && ![dict exists $branch_nets $name]} {
        continue
    }
    if {[dict exists $kept $name]} {
        set net [dict get $branch_nets $name]
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
set antennas [check_antennas -report_file $scratch/route_antenna.rpt]
puts "metal_route: $markers router markers, [llength $open_nets] unrouted nets, $antennas antenna violations"
if {$markers > 0 || [llength $open_nets] > 0 || $antennas > 0} {
    error "metal_route: the listed nets did not route clean (unrouted: [lrange $open_nets 0 9]),\
        see $scratch/route_drc.rpt"
}
write_def $scratch/routed.def

# Splice the new wires into the patched layout
run_step splice $python $splice splice --base $scratch/trimmed.def --routed $scratch/routed.def \
    --nets $::env(METAL_NETS) --plan $scratch/plan.txt --out $def_out

# Check the result in a session of its own, as every later step reads it
set ::env(METAL_PLAN) $scratch/plan.txt
run_step check [info nameofexecutable] -threads [thread_count] -no_splash -exit $flow_dir/metal_check.tcl

# Compare the result with the patched layout and the start layout
run_step compare $python $splice compare --base $def_in --result $def_out --nets $::env(METAL_NETS) \
    --lef {*}[physical_views] --top-layer $top_layer --start $::env(METAL_DEF_START)
puts "metal_route: wrote $def_out in [expr {([clock milliseconds] - $started) / 1000.0}] s"
