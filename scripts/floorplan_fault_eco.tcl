# Faulty copy of the ECO top

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $::env(FAULT_SOURCE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# Shift the one pin box of a port, keeping its layer
proc shift_pin {name dx dy} {
    global block
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    lassign $corners x1 y1 x2 y2
    odb::dbBox_create $bpin $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]
    $bpin setPlacementStatus PLACED
}

proc pin_centre {name} {
    global block
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Move the pin of an unmoved port 1.08 um north along the west edge
shift_pin {s_axis_tdata[5]} 0 [expr {round(1.08 * $dbu)}]
puts "fault: s_axis_tdata\[5\] moved 1.08 um north"

# Move a strobe pin to the middle of the north edge, west of its span
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
shift_pin {echo_strobe[0]} [expr {$middle - [pin_centre {echo_strobe[0]}]}] 0
puts "fault: echo_strobe\[0\] moved to the middle of the north edge"

# Move an output pin onto the first reserved M7 stripe of the span
set span_start [expr {[$die xMin] + 0.6 * [$die dx]}]
set stripe ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] > $span_start} {
        if {$stripe eq "" || [$box xMin] < [lindex $stripe 0]} {
            set stripe [list [$box xMin] [$box xMax]]
        }
    }
}
set stripe_centre [expr {([lindex $stripe 0] + [lindex $stripe 1]) / 2}]
shift_pin {ref_valid[0]} [expr {$stripe_centre - [pin_centre {ref_valid[0]}]}] 0
puts "fault: ref_valid\[0\] moved onto the reserved M7 stripe at [format %.3f [expr {double($stripe_centre) / $dbu}]] um"

# Save the faulty copy
write_db $results/final_fault.odb
