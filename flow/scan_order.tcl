# Scan chain order on the built tree

set block [ord::get_db_block]

# Read the rising clock edge at a pin at the fast corner, midway between
# early and late
proc scan_clock_arrival {pin} {
    with_output_to_variable text {report_arrival -scene fast -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "scan order: no rising clock edge at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc scan_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Find the next scan input or scan_out port that a net reaches through
# buffers and inverters
proc scan_next {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
            if {[scan_repeater $inst]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Take a buffer or inverter that drives nothing out, and its feeders that
# are left so
proc scan_remove_idle {inst} {
    global block
    while {$inst ne "NULL" && [scan_repeater $inst]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
            return
        }
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        set driver [scan_net_driver $in]
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
}

set followers {}
if {[info exists scan_pairs]} {
    foreach inst [$block getInsts] {
        foreach pattern $scan_pairs {
            if {[string match $pattern [$inst getName]]} {
                dict set followers [$inst getName] [$block findInst [string map {stage1 stage2} [$inst getName]]]
            }
        }
    }
}

# Move the leaf nearest the scan input to the front of the ranked leaves,
# and the one nearest the scan output to the back
proc scan_leaf_distance {members box} {
    set least 1e15
    foreach inst $members {
        set member_box [$inst getBBox]
        set least [expr {min($least, abs([$member_box xMin] - [$box xMin]) + abs([$member_box yMin] - [$box yMin]))}]
    }
    return $least
}

proc scan_end_leaves {ranked groups in_box out_box} {
    if {[llength $ranked] < 2} {
        return $ranked
    }
    set first 0
    set last -1
    set best_in 1e15
    for {set k 0} {$k < [llength $ranked]} {incr k} {
        set distance [scan_leaf_distance [dict get $groups [lindex $ranked $k 0]] $in_box]
        if {$distance < $best_in} {
            set best_in $distance
            set first $k
        }
    }
    set best_out 1e15
    for {set k 0} {$k < [llength $ranked]} {incr k} {
        if {$k == $first} {
            continue
        }
        set distance [scan_leaf_distance [dict get $groups [lindex $ranked $k 0]] $out_box]
        if {$distance < $best_out} {
            set best_out $distance
            set last $k
        }
    }
    set middle {}
    for {set k 0} {$k < [llength $ranked]} {incr k} {
        if {$k != $first && $k != $last} {
            lappend middle [lindex $ranked $k]
        }
    }
    return [concat [list [lindex $ranked $first]] $middle [list [lindex $ranked $last]]]
}

# Trace each chain from its scan_in port
set chains {}
set index 0
while {[set in_port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set order {}
    set net [$in_port getNet]
    while {1} {
        set found [scan_next $net]
        if {$found eq ""} {
            error "scan order: chain $index ends before scan_out"
        }
        lassign $found kind object
        if {$kind eq "port"} {
            break
        }
        lappend order $object
        set net [[$object findITerm QN] getNet]
    }
    if {[$object getName] ne "scan_out\[$index\]"} {
        error "scan order: chain $index ends at [$object getName]"
    }
    lappend chains $index $order
    incr index
}

# Order each chain by leaf: the leaves from the latest clocked to the
# earliest, and each leaf's flops by distance. A hop within a leaf sees
# almost no skew, and a hop to another leaf goes to an earlier clock, so
# the shift path gains hold from the tree instead of losing it.
set stage_two {}
dict for {first second} $followers {
    dict set stage_two [$second getName] 1
}
set chain_report {}
set moved 0
foreach {index order} $chains {
    set groups {}
    foreach inst $order {
        if {[dict exists $stage_two [$inst getName]]} {
            continue
        }
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ranked {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach inst $members {
            set sum [expr {$sum + [scan_clock_arrival [$inst getName]/CLK]}]
        }
        lappend ranked [list $leaf [expr {$sum / [llength $members]}]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]

    # Start at the leaf nearest the scan input and end at the one nearest
    # the scan output. The ports keep only a quarter of the period inside
    # the partition, and a chain that began at the latest leaf far from its
    # port left the lane's scan_in paths 6.9 ps of setup at sign-off.
    set in_box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set out_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set ranked [scan_end_leaves $ranked $groups $in_box $out_box]

    set in_net [[[lindex $order 0] findITerm SI] getNet]
    set x [$in_box xMin]
    set y [$in_box yMin]
    set new_order {}
    foreach entry $ranked {
        set members [dict get $groups [lindex $entry 0]]
        while {[llength $members] > 0} {
            set best 0
            set best_distance 1e15
            for {set k 0} {$k < [llength $members]} {incr k} {
                set member_box [[lindex $members $k] getBBox]
                set distance [expr {abs([$member_box xMin] - $x) + abs([$member_box yMin] - $y)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend new_order $inst
            if {[dict exists $followers [$inst getName]]} {
                lappend new_order [dict get $followers [$inst getName]]
            }
            set x [[$inst getBBox] xMin]
            set y [[$inst getBBox] yMin]
        }
    }
    if {[llength $new_order] != [llength $order]} {
        error "scan order: chain $index has [llength $order] flops, the new order [llength $new_order]"
    }

    # Find the cell that takes the last flop to scan_out
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set out_cell [[scan_net_driver $out_net] getInst]
    while {[scan_repeater $out_cell]} {
        set feed [[$out_cell findITerm A] getNet]
        set driver [scan_net_driver $feed]
        if {$driver eq "NULL" || ![scan_repeater [$driver getInst]]
                || [llength [$feed getITerms]] > 2 || [llength [$feed getBTerms]] > 0} {
            break
        }
        set out_cell [$driver getInst]
    }
    set out_input [$out_cell findITerm A]

    # Link the flops in the new order, each SI on the flop before's own
    # output net, and take out the taps that fed only SI pins
    set taps {}
    foreach inst $order {
        set driver [scan_net_driver [[$inst findITerm SI] getNet]]
        if {$driver ne "NULL"} {
            lappend taps [$driver getInst]
        }
    }
    set tail_driver [scan_net_driver [$out_input getNet]]
    if {$tail_driver ne "NULL"} {
        lappend taps [$tail_driver getInst]
    }
    set previous $in_net
    foreach inst $new_order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_input disconnect
    $out_input connect $previous
    foreach tap $taps {
        if {![[$tap getMaster] isSequential]} {
            scan_remove_idle $tap
        }
    }
    for {set k 0} {$k < [llength $order]} {incr k} {
        if {[lindex $order $k] ne [lindex $new_order $k]} {
            incr moved
        }
    }
    lappend chain_report [list $index [llength $new_order] [llength $ranked] $new_order]
    puts "scan order: chain $index, [llength $new_order] flops on [llength $ranked] leaves"
}
puts "scan order: [expr {[llength $chains] / 2}] chains, $moved flops in another place"

# Write the chain order again for the records
set channel [open $results/scan_chains.txt w]
puts $channel "# chain clock length: scan flops from scan_in to scan_out, each stage inverting"
foreach chain $chain_report {
    lassign $chain index length leaves members
    set clock_port ""
    foreach entry $scan_chains {
        lassign $entry port first last
        if {$index >= $first && $index <= $last} {
            set clock_port $port
        }
    }
    puts $channel "chain $index $clock_port $length"
    foreach inst $members {
        puts $channel "  [$inst getName]"
    }
}
close $channel
estimate_parasitics -placement
