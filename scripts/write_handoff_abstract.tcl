# Abstract of the top

source [file join [file dirname [info script]] .. flow load.tcl]
set out $::env(HANDOFF_OUT)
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

# Write the abstract with every layer in use closed
set lef_file $out/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Open the stripes on M7 again. The abstract closes the whole of M7,
# which would keep the fabric's nets off the tracks reserved for them.
set channel [open $lef_file]
set lef_text [read $channel]
close $channel
set obs_start [string first "\n  OBS\n" $lef_text]
if {$obs_start < 0} {
    file delete $lef_file
    error "handoff: no obstruction section in the abstract"
}
set pins_text [string range $lef_text 0 [expr {$obs_start - 1}]]
set lef_text [string range $lef_text $obs_start end]
set m7_block {(\n\s*LAYER M7 ;\n)\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n}
set closed [regexp -all -inline $m7_block $lef_text]
if {[llength $closed] != 6} {
    file delete $lef_file
    error "handoff: found [expr {[llength $closed] / 6}] closed M7 layers in the abstract, where one was expected"
}
set die_microns [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
foreach value [lrange $closed 2 5] expected $die_microns {
    if {abs($value - $expected) > 0.0005} {
        file delete $lef_file
        error "handoff: the abstract closes M7 over [lrange $closed 2 5], not over the die"
    }
}

# Write one rectangle for each gap between stripes
lassign $die_microns die_left die_bottom die_right die_top
set open_rects {}
set x $die_left
foreach stripe $stripes {
    set left [expr {double([lindex $stripe 0]) / $dbu}]
    set right [expr {double([lindex $stripe 1]) / $dbu}]
    if {$left > $x} {
        lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $die_bottom $left $die_top]
    }
    set x [expr {max($x, $right)}]
}
if {$x < $die_right} {
    lappend open_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" $x $die_bottom $die_right $die_top]
}
regsub $m7_block $lef_text "\\1[join $open_rects \n]\n" lef_text
set channel [open $lef_file w]
puts -nonewline $channel $pins_text$lef_text
close $channel
puts "handoff: wrote $lef_file, M7 open over [llength $stripes] reserved stripes"
