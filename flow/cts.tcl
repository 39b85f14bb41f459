# Clock tree

source [file dirname [info script]]/corners.tcl
read_db $results/placed.odb
read_corner_views
read_constraints
prepare_timing
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# Price speed against area where the level asks for it
if {[info exists area_per_period]} {
    flow_price_area $area_per_period
}

# Estimate clock wires on M5. The platform's clock value is about three
# times M5's resistance and would make the tree deeper than it needs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the gates that inputs meet at their pins, ahead of the tree so
# that timing repair sees the buffers
buffer_port_gates $port_buffer port_buffer $port_buffer_keep
detailed_placement

# Take the SRAM clock pins off their nets, so that the tree builder does not
# give the SRAMs a tree of their own apart from the registers
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set pin [$inst findITerm clk]
        lappend sram_clocks $inst [$pin getNet]
        $pin disconnect
    }
}
puts "cts: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off the tree"

# Build the tree
flow_clock_tree $cts_max_slew $cts_max_skew -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -apply_ndr none

# Collect the nets below a net that drive register clock pins
proc leaf_nets {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        set registers 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[$iterm isClocked]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $current
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Hang each SRAM on the register tree: a buffer beside the nearest leaf
# buffer, fed from that buffer's input, gives the SRAM the registers'
# arrival. It is stronger than a leaf buffer, because the SRAM clock pin
# takes as much load as some fifty registers.
set index 0
foreach {inst net} $sram_clocks {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best NULL
    set best_distance 1e12
    foreach leaf [leaf_nets $net] {
        set driver [net_driver $leaf]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set driver [net_driver $best]
    set driver_inst [$driver getInst]
    if {![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        $pin connect $best
        puts "cts: [$inst getName] clk on [$best getName]"
        continue
    }
    set feed [[$driver_inst findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: [$inst getName] clk beside leaf [$best getName], fed from [$feed getName]"
    incr index
}
global_connect
detailed_placement

# Time the built tree: read the constraints again, so that the port delays
# count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Run the level's own steps on the built tree, where its settings name them
if {[info exists cts_after_tree]} {
    foreach script $cts_after_tree {
        source $flow_dir/$script
    }
}
set mean [mean_clock_arrival core_clk slow]

# Read the rising clock edge at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock edge at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Delay an SRAM that is clocked well ahead of the registers, one buffer at
# a time
set delay_index 0
foreach {inst net} $sram_clocks {
    set pin [$inst getName]/clk
    for {set step 0} {$step < 4} {incr step} {
        set early [expr {$mean - [clock_arrival $pin slow]}]
        if {$early < $sram_clock_early_limit} {
            break
        }
        insert_buffer -buffer_cell $sram_clock_delay_buffer -load_pins [get_pins $pin] \
            -buffer_name sram_clock_delay_$delay_index -net_name sram_clock_delay_$delay_index
        incr delay_index
        detailed_placement
        estimate_parasitics -placement
    }
}

# Report the arrivals at the registers and the SRAMs
report_clock_skew -digits 1
foreach corner [dict keys $corner_tags] {
    set mean [mean_clock_arrival core_clk $corner]
    puts "cts: mean register arrival at $corner [format %.1f $mean]"
    foreach {inst net} $sram_clocks {
        set arrival [clock_arrival [$inst getName]/clk $corner]
        puts "cts: [$inst getName] clock at $corner [format %.1f $arrival], [format %+.1f [expr {$arrival - $mean}]] from the registers"
    }
}

# Repair setup at the slow corner. Hold waits for the global routes,
# after the last setup repair that can rebuild its paths, unless the level
# repairs it on the tree too.
repair_design
repair_timing -setup -setup_margin $setup_margin
if {[info exists cts_hold_repair] && $cts_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage cts
