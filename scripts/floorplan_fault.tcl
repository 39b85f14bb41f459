# Faulty copy of a placed lane

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $results/placed.odb
set block [ord::get_db_block]

# Turn one SRAM by 90 degrees
set turned NULL
foreach inst [$block getInsts] {
    if {$turned eq "NULL" && [[$inst getMaster] isBlock]} {
        set turned $inst
    }
}
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
puts "fault: [$turned getName] turned to R90"

# Move a cell into the halo of another SRAM
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ne $turned} {
        lappend srams $inst
    }
}
set box [[lindex $srams end] getBBox]
foreach inst [$block getInsts] {
    if {[string match INVx1* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMin] - 300}] [expr {[$box yMin] + 2700}]
        puts "fault: [$inst getName] moved into the halo of [[lindex $srams end] getName]"
        break
    }
}

# Open the scan chain behind scan_in[3]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        puts "fault: [[$iterm getInst] getName]/SI opened"
    }
}

# Take a tenth off the core's height, which raises the starting
# utilization over its target
set core [$block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - ([$core yMax] - [$core yMin]) / 10}]
$block setCoreArea $smaller
puts "fault: core area cut to nine tenths of its height"

# Save the faulty copy
write_db $results/placed_fault.odb
