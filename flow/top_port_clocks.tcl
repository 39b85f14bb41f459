# Port registers near the mean clock edge

# Sign-off holds every register at a port within a share of the period of
# the mean clock edge. The tree builder clusters by place, so a port
# register beside a late group of registers takes their leaf. Such a
# register moves to the nearest leaf of the same gate whose edge lies
# nearer the mean, at every corner.
set port_clock_ports_skipped {scan_en test_mode scan_in* scan_out* core_rst_n ring_rst_n}

# Read the rising clock edge at a pin of the database, midway between early
# and late, or nothing where the core clock does not reach it
proc port_clock_edge {iterm corner} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pin [get_pins -quiet [regsub -all {([][])} $name {\\\1}]]
    if {$pin eq ""} {
        error "cts: no pin $name in the timer"
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Follow a clock net up through buffers to its gate or port
proc port_clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^BUF} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "cts: clock net [$net getName] has no source within 40 buffers"
}

# Find the registers that a data port reaches or that reach one
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $port_clock_ports_skipped {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped || $name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}
set port_registers [dict create]
foreach object [concat [get_fanout -from $data_inputs -endpoints_only] \
        [get_fanin -to $data_outputs -startpoints_only]] {
    set cell [get_cells -quiet -of_objects $object]
    if {$cell ne ""} {
        dict set port_registers [get_full_name $cell] 1
    }
}

# Take the edge of each leaf of the register tree at every corner
set leaves [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isClocked]} {
            incr registers
        }
    }
    if {$driver eq "" || $registers == 0 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set edges {}
    foreach corner [dict keys $corner_tags] {
        lappend edges [port_clock_edge $driver $corner]
    }
    lassign [[$driver getInst] getLocation] x y
    dict set leaves [$net getName] [list [port_clock_source $net] $x $y $registers $edges]
}

# Move each port register that stands far from the mean to a better leaf
# near it
set means {}
foreach corner [dict keys $corner_tags] {
    lappend means [mean_clock_arrival core_clk $corner]
}
set dbu [$block getDbUnitsPerMicron]
set moved 0

# Where the level caps the registers that a leaf takes, at a share of its
# own, the registers farthest from the mean go first, so that the extra
# load does not push the leaf's slew over the limit
proc port_register_offset {name means} {
    global block corner_tags
    set offset ""
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            set offset 0.0
            foreach corner [dict keys $corner_tags] mean $means {
                set edge [port_clock_edge $iterm $corner]
                if {$edge eq ""} {
                    return 0.0
                }
                set offset [expr {max($offset, abs($edge - $mean))}]
            }
        }
    }
    return [expr {$offset eq "" ? 0.0 : $offset}]
}
set names [lsort [dict keys $port_registers]]
set taken [dict create]
if {[info exists port_clock_leaf_share]} {
    set ranked {}
    foreach name $names {
        if {[$block findInst $name] ne "NULL"} {
            lappend ranked [list $name [port_register_offset $name $means]]
        }
    }
    set names {}
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lappend names [lindex $entry 0]
    }
}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
            set clock_pin $iterm
        }
    }
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set own_net [[$clock_pin getNet] getName]
    if {![dict exists $leaves $own_net]} {
        continue
    }
    set offset 0.0
    foreach corner [dict keys $corner_tags] mean $means {
        set edge [port_clock_edge $clock_pin $corner]
        if {$edge eq ""} {
            set offset 0.0
            break
        }
        set offset [expr {max($offset, abs($edge - $mean))}]
    }
    if {$offset <= $port_clock_limit} {
        continue
    }
    lassign [dict get $leaves $own_net] source
    lassign [$inst getLocation] x y
    set best ""
    set best_offset $offset
    dict for {leaf figures} $leaves {
        lassign $figures leaf_source leaf_x leaf_y registers edges
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$leaf eq $own_net || $leaf_source ne $source || $distance > $port_clock_reach || "" in $edges} {
            continue
        }
        if {[info exists port_clock_leaf_share] && [dict exists $taken $leaf]
                && [dict get $taken $leaf] >= max(1, int($port_clock_leaf_share * $registers))} {
            continue
        }
        set leaf_offset 0.0
        foreach edge $edges mean $means {
            set leaf_offset [expr {max($leaf_offset, abs($edge - $mean))}]
        }
        if {$leaf_offset < $best_offset} {
            set best $leaf
            set best_offset $leaf_offset
        }
    }
    if {$best eq ""} {
        puts [format "cts: port register %s %.1f ps from the mean edge, no better leaf within %.0f um" \
            $name $offset $port_clock_reach]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr taken $best
    incr moved
    puts [format "cts: port register %s %.1f ps from the mean edge, moved from %s to %s (%.1f ps)" \
        $name $offset $own_net $best $best_offset]
}
estimate_parasitics -placement
puts "cts: [dict size $port_registers] port registers, $moved moved to a leaf nearer the mean edge"
