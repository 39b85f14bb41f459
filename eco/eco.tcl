# Top-level I/O ECO

source [file dirname [info script]]/../flow/corners.tcl
set block_db $::env(ECO_BASE_DB)
read_db $block_db
read_corner_views
report_wns
set ::clock_tree_built 1
read_constraints
prepare_timing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
source [file dirname [info script]]/settings.tcl

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Note the clock tree and the registers as the base has them
proc clock_tree_cells {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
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
set base_clock_cells [clock_tree_cells]
puts "eco: [llength $base_clock_cells] clock tree cells, registers and partitions in the base"

# Find the moved ports and the top-level cell that each serves
set moved {}
foreach pattern $eco_moved_ports {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [lsearch -exact $moved $bterm] < 0} {
            lappend moved $bterm
        }
    }
}
if {[llength $moved] == 0} {
    error "eco: no port matches $eco_moved_ports"
}

proc net_cells {net skip} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $skip} {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}

# Follow a net through buffers and inverters, one fanout each, to the
# register or gate that it serves; return the cells passed and that cell
proc follow_chain {net from_cell direction} {
    set chain {}
    set cell $from_cell
    for {set step 0} {$step < 16} {incr step} {
        set cells [net_cells $net $cell]
        if {[llength $cells] != 1} {
            return [list $chain $cell]
        }
        set next [lindex $cells 0]
        if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
            return [list $chain $next]
        }
        lappend chain $next
        set cell $next
        set pin [expr {$direction eq "forward" ? "Y" : "A"}]
        set net [[$next findITerm $pin] getNet]
    }
    error "eco: no end of the chain behind [$from_cell getName]"
}

set anchors {}
set input_chains {}
foreach bterm $moved {
    set net [$bterm getNet]
    set cells [net_cells $net NULL]
    if {[llength $cells] != 1} {
        error "eco: port [$bterm getName] meets [llength $cells] cells, one expected"
    }
    if {[$bterm getIoType] eq "INPUT"} {
        # The buffers between pin and register move, so the register sets the place
        lassign [follow_chain $net NULL forward] chain served
        lappend input_chains [list $bterm $chain]
    } else {
        lassign [follow_chain $net NULL backward] chain served
    }
    lappend anchors [list [lindex [$served getLocation] 0] [$bterm getName] $bterm]
}
set anchors [lsort -real -index 0 $anchors]
puts "eco: [llength $moved] ports move, [llength $input_chains] of them inputs"

# Collect the M7 shapes that a pin must clear: the reserved stripes and the straps
set pin_layer [$tech findLayer $eco_pin_layer]
set busy {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $pin_layer} {
        lappend busy [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend busy [list [microns [$box xMin]] [microns [$box xMax]]]
            }
        }
    }
}

# List the free tracks in the eastern span of the north edge. A track is free
# when its wire keeps the spacing of a wide wire to every reserved stripe
# and strap.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_top [microns [$die yMax]]
set span_from [expr {$die_width * (1.0 - $eco_span_share)}]
set pitch [microns [$pin_layer getPitch]]
set half_width [expr {[microns [$pin_layer getWidth]] / 2.0}]
set clearance [expr {$half_width + $eco_wide_spacing}]
set track_grid [$block findTrackGrid $pin_layer]
set track_origin [microns [lindex [$track_grid getGridX] 0]]
set free_tracks {}
set track [expr {$track_origin + ceil(($span_from + $clearance - $track_origin) / $pitch) * $pitch}]
while {$track + $clearance <= $die_width} {
    set clear 1
    foreach shape $busy {
        if {$track + $clearance > [lindex $shape 0] && $track - $clearance < [lindex $shape 1]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $track
    }
    set track [expr {$track + $pitch}]
}
set pin_count [llength $anchors]
if {[llength $free_tracks] < 3 * $pin_count} {
    error "eco: [llength $free_tracks] free $eco_pin_layer tracks for $pin_count pins"
}
puts "eco: [llength $free_tracks] free $eco_pin_layer tracks from [format %.3f $span_from] um"

# Spread the pins evenly over the free tracks, in the order of their cells
set pin_x {}
for {set index 0} {$index < $pin_count} {incr index} {
    set track_index [expr {round(double($index) * ([llength $free_tracks] - 1) / ($pin_count - 1))}]
    lappend pin_x [lindex $free_tracks $track_index]
}
foreach anchor $anchors x $pin_x {
    set name [lindex $anchor 1]
    place_pin -pin_name $name -layer $eco_pin_layer -location [list $x $die_top] \
        -pin_size [list [expr {2 * $half_width}] $eco_pin_length] -force_to_die_boundary
}
puts "eco: pins from [format %.3f [lindex $pin_x 0]] to [format %.3f [lindex $pin_x end]] um"

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Find the top row below the partition under a pin, or the core's top row
# where no partition stands under it
proc buffer_place {x} {
    global block
    set ceiling [microns [[$block getCoreArea] yMax]]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getType] eq "BLOCK" && $x >= [microns [$box xMin]] && $x <= [microns [$box xMax]]
                && [microns [$box yMax]] > $ceiling - 2.0} {
            set ceiling [microns [$box yMin]]
        }
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] && [microns [$box yMax]] <= $ceiling + 1e-3} {
            if {$best eq "" || [$box yMin] > [lindex $best 1]} {
                set best [list $row [$box yMin]]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no row under x = $x"
    }
    return [list $x [microns [lindex $best 1]]]
}

# Send the buffers of each moved input to the row under its pin
set targets {}
foreach pair $input_chains {
    lassign $pair bterm chain
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [buffer_place [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]] x y
    foreach buffer $chain {
        lappend targets [list $buffer $x $y]
    }
}

# Clear the fillers there, over a few rows
set fillers_removed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    foreach target $targets {
        lassign $target buffer x y
        if {[microns [$box xMax]] > $x - $eco_filler_window && [microns [$box xMin]] < $x + $eco_filler_window \
                && [microns [$box yMax]] > $y - $eco_filler_rows * $row_height && [microns [$box yMin]] < $y + $row_height} {
            odb::dbInst_destroy $inst
            incr fillers_removed
            break
        }
    }
}
puts "eco: $fillers_removed filler cells cleared"

# Legalize the moved buffers alone
set status {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach target $targets {
    lassign $target buffer x y
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement
dict for {name previous} $status {
    [$block findInst $name] setPlacementStatus $previous
}
foreach target $targets {
    lassign $target buffer x y
    lassign [$buffer getLocation] placed_x placed_y
    set distance [expr {abs([microns $placed_x] - $x) + abs([microns $placed_y] - $y)}]
    if {$distance > $eco_buffer_reach} {
        error "eco: [$buffer getName] legalized [format %.1f $distance] um from its place"
    }
}
puts "eco: [llength $targets] buffers moved under their pins"
check_placement -verbose

# Route the moved nets again: every moved port's net and every net of a moved buffer
set rerouted {}
foreach bterm $moved {
    lappend rerouted [$bterm getNet]
}
foreach target $targets {
    set net [[[lindex $target 0] findITerm Y] getNet]
    if {[lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
    }
}

# Time the moved ports and the stream inputs on extracted wires
proc port_slack {ports side corner} {
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    if {[llength $inputs] > 0} {
        set path [find_timing_paths -from $inputs -path_delay $side -scene $corner]
    } else {
        set path [find_timing_paths -to [get_ports $ports] -path_delay $side -scene $corner]
    }
    if {$path eq ""} {
        error "eco: no timing path at $ports"
    }
    return [get_property $path slack]
}

proc report_ports {} {
    foreach group {ref_* echo_* s_axis_t*} {
        puts "eco: $group setup at slow [format %.1f [port_slack $group max slow]], hold at fast [format %.1f [port_slack $group min fast]]"
    }
}

# Route the given nets again, from their global routes
proc route_again {nets} {
    global results
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_route_drc.rpt -verbose 1
}

# Strengthen the moved outputs' drivers that miss the margin or the slew limit
proc stronger {master} {
    global eco_stronger
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> size flavor]} {
        return NULL
    }
    if {![dict exists $eco_stronger $size]} {
        return NULL
    }
    return [[ord::get_db] findMaster [dict get $eco_stronger $size]$flavor]
}

proc weak_outputs {} {
    global moved eco_setup_margin eco_slew_limit
    set weak {}
    foreach bterm $moved {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set port [get_ports [$bterm getName]]
        set path [find_timing_paths -to $port -path_delay max -scene slow]
        set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
        if {[get_property $path slack] < $eco_setup_margin || $slew > $eco_slew_limit} {
            set driver [lindex [net_cells [$bterm getNet] NULL] 0]
            lappend weak [list $driver [get_property $path slack] $slew]
        }
    }
    return $weak
}

# Give each driver the next stronger cell of its footprint family,
# legalize it alone and return the nets that it touches
# The buffer or inverter that drives a cell's input, or NULL
proc input_driver {inst} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                return $driver
            }
        }
    }
    return NULL
}

proc strengthen {drivers} {
    global block resized fillers_removed
    set status {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set nets {}
    set targets {}
    foreach driver $drivers {
        set master [stronger [$driver getMaster]]
        # A driver at the end of the list gives way to the buffer or
        # inverter that drives it, since a larger last stage only loads it
        for {set depth 0} {$master eq "NULL" && $depth < 3} {incr depth} {
            set upstream [input_driver $driver]
            if {$upstream eq "NULL"} {
                break
            }
            set driver $upstream
            set master [stronger [$driver getMaster]]
        }
        if {$master eq "NULL"} {
            error "eco: no stronger cell for [$driver getName] ([[$driver getMaster] getName]) or ahead of it"
        }
        lappend targets $driver
        puts "eco: [$driver getName] [[$driver getMaster] getName] -> [$master getName]"
        $driver swapMaster $master
        $driver setPlacementStatus PLACED
        if {[lsearch -exact $resized [$driver getName]] < 0} {
            lappend resized [$driver getName]
        }
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            set box [$inst getBBox]
            foreach driver $targets {
                set driver_box [$driver getBBox]
                if {[$box xMax] > [$driver_box xMin] - 2000 && [$box xMin] < [$driver_box xMax] + 2000
                        && [$box yMin] == [$driver_box yMin]} {
                    odb::dbInst_destroy $inst
                    incr fillers_removed
                    break
                }
            }
        }
    }
    detailed_placement
    dict for {name previous} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lsearch -exact $resized $name] < 0} {
            $inst setPlacementStatus $previous
        }
    }
    check_placement -verbose
    return $nets
}

# Strengthen the weakest drivers of the moved outputs before the route:
# each now drives about 100 um of M7 besides the port's load
set resized {}
set early {}
foreach bterm $moved {
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [lindex [net_cells [$bterm getNet] NULL] 0]
        regexp {^([A-Za-z0-9]+)_ASAP7} [[$driver getMaster] getName] -> size
        if {[lsearch -exact $eco_weak_drivers $size] >= 0} {
            lappend early $driver
        }
    }
}
foreach net [strengthen $early] {
    if {[lsearch -exact $rerouted $net] < 0} {
        lappend rerouted $net
    }
}
puts "eco: [llength $early] weak output drivers strengthened before the route"

route_again $rerouted
puts "eco: [llength $rerouted] nets routed again"

# Time on OpenROAD's extraction, as the base's routed stages do, and read
# the constraints again on the extracted wires, so that each port budget
# counts from the register nearest the mean arrival as sign-off finds it
read_routed_parasitics eco_extract
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics eco_extract
report_ports

# Delay the moved inputs whose hold at FF falls below the margin. Their
# buffers moved from the east edge to their register, so the wire that
# delayed them now lies ahead of the first buffer, where it counts less.
set hold_buffers 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set short {}
    foreach pair $input_chains {
        set port [get_ports [[lindex $pair 0] getName]]
        foreach path [find_timing_paths -from $port -path_delay min -scene fast -group_path_count 8 -endpoint_path_count 1] {
            if {[get_property $path slack] < $eco_hold_margin} {
                set endpoint [get_full_name [get_property $path endpoint]]
                if {[lsearch -exact $short $endpoint] < 0} {
                    lappend short $endpoint
                }
            }
        }
    }
    if {[llength $short] == 0} {
        break
    }
    set status {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    set nets {}
    set added {}
    foreach endpoint $short {
        set name eco_hold_$hold_buffers
        set buffer [insert_buffer -buffer_cell $eco_hold_cell -load_pins [get_pins $endpoint] \
            -buffer_name $name -net_name $name]
        set inst [sta::sta_to_db_inst $buffer]
        set register [sta::sta_to_db_inst [get_cells -of_objects [get_pins $endpoint]]]
        $inst setLocation {*}[$register getLocation]
        $inst setPlacementStatus PLACED
        lappend added $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend nets $net
            }
        }
        incr hold_buffers
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            set box [$inst getBBox]
            foreach buffer $added {
                set buffer_box [$buffer getBBox]
                if {[$box xMax] > [$buffer_box xMin] - 2000 && [$box xMin] < [$buffer_box xMax] + 2000
                        && abs([$box yMin] - [$buffer_box yMin]) < 1000} {
                    odb::dbInst_destroy $inst
                    incr fillers_removed
                    break
                }
            }
        }
    }
    detailed_placement
    dict for {name previous} $status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $previous
        }
    }
    check_placement -verbose
    route_again $nets
    read_routed_parasitics eco_extract
    puts "eco: round $round, [llength $short] hold buffers added"
    report_ports
}

# Strengthen, a step a round, the drivers of moved outputs that still miss
# the setup margin or the slew limit, last, so that no later route moves
# their wires again
for {set round 1} {$round <= $eco_resize_rounds} {incr round} {
    set weak [weak_outputs]
    if {[llength $weak] == 0} {
        break
    }
    set drivers {}
    foreach entry $weak {
        lassign $entry driver slack slew
        puts "eco: [$driver getName] slack [format %.1f $slack], slew [format %.1f $slew]"
        if {[lsearch -exact $drivers $driver] < 0} {
            lappend drivers $driver
        }
    }
    route_again [strengthen $drivers]
    read_routed_parasitics eco_extract
    puts "eco: round $round, [llength $drivers] drivers strengthened"
    report_ports
}

set weak [weak_outputs]
if {[llength $weak] > 0} {
    puts "eco: [llength $weak] moved outputs still below the margin or over the slew limit"
}
report_checks -to [get_ports {ref_*}] -path_delay max -scene slow -format full -digits 1 -fields {cap slew}
report_checks -from [get_ports {echo_*}] -path_delay max -scene slow -format full -digits 1 -fields {cap slew}
report_checks -from [get_ports {echo_*}] -path_delay min -scene fast -format full -digits 1 -fields {cap slew}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stop where the clock tree differs from the base
set eco_clock_cells [clock_tree_cells]
if {$eco_clock_cells ne $base_clock_cells} {
    error "eco: the clock tree, a register or a partition differs from the base"
}
puts "eco: clock tree, registers and partitions unchanged, [llength $eco_clock_cells] cells"

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $results/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"
drt::check_drc -output_file $results/eco_check_drc.rpt
puts "eco: [llength $targets] buffers moved, [llength $resized] drivers resized, $hold_buffers hold buffers added, $fillers_removed fillers cleared"
save_stage eco
