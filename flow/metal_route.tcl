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

# Read the views and the patched layout
read_physical_views
read_def $def_in
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$tech findLayer $top_layer] eq "NULL"} {
    error "metal_route: no layer $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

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
puts "metal_route: [dict size $listed] nets to route on $top_layer and below"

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
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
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

# Make every other net special, with its wires as special wires, because
# the router moves ordinary wires of other nets out of the way whatever
# their wire type or dont_touch. Special wires stay where they are.
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special_wire [odb::dbSWire_create $net ROUTED]
        wire_shapes $wire {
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
puts "metal_route: held $held nets with $held_shapes shapes as special wires"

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
set channel [open $scratch/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set open_nets {}
dict for {name net} $listed {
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

# Splice the new wires into the patched layout
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set splice [file join $flow_dir .. scripts def_splice.py]
run_step splice $python $splice splice --base $def_in --routed $scratch/routed.def \
    --nets $::env(METAL_NETS) --out $def_out

# Check the result in a session of its own, as every later step reads it
run_step check [info nameofexecutable] -threads [thread_count] -no_splash -exit $flow_dir/metal_check.tcl

# Compare the result with the patched layout, and with the start layout
# where one is given
set start_args {}
if {[info exists ::env(METAL_DEF_START)]} {
    set start_args [list --start $::env(METAL_DEF_START)]
}
run_step compare $python $splice compare --base $def_in --result $def_out --nets $::env(METAL_NETS) \
    --lef [lindex [physical_views] 0] --top-layer $top_layer {*}$start_args
puts "metal_route: wrote $def_out in [expr {([clock milliseconds] - $started) / 1000.0}] s"
