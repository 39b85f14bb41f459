# Room for the level buffers at the partitions' clock pins

# Find the room beside a partition's clock pin, outside the macro halo
# where the rows start, as {x_min y_min x_max y_max} in database units
proc clock_pin_room {partition halo length depth} {
    set box [$partition getBBox]
    set pin [[$partition findITerm core_clk] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set half [expr {$length / 2}]
    if {[$pin yMax] >= [$box yMax]} {
        set low [expr {[$box yMax] + $halo}]
        return [list [expr {$x - $half}] $low [expr {$x + $half}] [expr {$low + $depth}]]
    } elseif {[$pin yMin] <= [$box yMin]} {
        set high [expr {[$box yMin] - $halo}]
        return [list [expr {$x - $half}] [expr {$high - $depth}] [expr {$x + $half}] $high]
    } elseif {[$pin xMax] >= [$box xMax]} {
        set low [expr {[$box xMax] + $halo}]
        return [list $low [expr {$y - $half}] [expr {$low + $depth}] [expr {$y + $half}]]
    }
    set high [expr {[$box xMin] - $halo}]
    return [list [expr {$high - $depth}] [expr {$y - $half}] $high [expr {$y + $half}]]
}

# List the partitions that have a core clock pin
proc clocked_partitions {block} {
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
            lappend partitions $inst
        }
    }
    return $partitions
}
