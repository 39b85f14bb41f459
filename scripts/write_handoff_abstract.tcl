# Abstract of the top

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]

# Find the M7 stripes that the floorplan reserves for the fabric
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} {
        continue
    }
    if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
        error "handoff: an M7 obstruction at x [$box xMin] does not span the die"
    }
    lappend stripes [list [$box xMin] [$box xMax]]
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] == 0} {
    error "handoff: no reserved M7 stripe found"
}

# Stop on any M7 metal of the top inside a stripe, since the abstract
# leaves the stripes open to the chip's router
proc stripe_hit {x_min x_max} {
    global stripes
    foreach stripe $stripes {
        lassign $stripe left right
        if {$x_max > $left && $x_min < $right} {
            return 1
        }
    }
    return 0
}
proc on_m7 {via} {
    global m7
    return [expr {[$via getTopLayer] eq $m7 || [$via getBottomLayer] eq $m7}]
}
set hits {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set touches [on_m7 $via]
            } else {
                set touches [expr {[$shape getTechLayer] eq $m7}]
            }
            if {$touches && [stripe_hit [$shape xMin] [$shape xMax]]} {
                lappend hits [$net getName]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set touches [on_m7 $via]
            } else {
                set touches [expr {[$box getTechLayer] eq $m7}]
            }
            if {$touches && [stripe_hit [$box xMin] [$box xMax]]} {
                lappend hits [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [stripe_hit [$box xMin] [$box xMax]]} {
                lappend hits "pin [$bterm getName]"
            }
        }
    }
}
if {[llength $hits] > 0} {
    set hits [lsort -unique $hits]
    error "handoff: M7 metal of [llength $hits] nets or pins in a reserved stripe, first [lindex $hits 0]"
}
puts "handoff: no M7 metal of the top in [llength $stripes] reserved stripes"

# Write the abstract with every layer in use closed, and the stripes that
# are to be opened in it again
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
set channel [open $::env(HANDOFF_STRIPES) w]
puts $channel "dbu $dbu"
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach stripe $stripes {
    puts $channel "stripe $stripe"
}
close $channel
puts "handoff: wrote $::env(HANDOFF_ABSTRACT) and [llength $stripes] reserved stripes"
