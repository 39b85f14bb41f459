# Faulty copy of the placed top

source [file join [file dirname [info script]] .. flow load.tcl]
read_physical_views
read_db $results/placed.odb
set block [ord::get_db_block]

# Move the east column of lanes 2.16 um west, which widens the channel east of it
foreach name {u_lane1 u_lane3} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 2160}] $y
    $inst setPlacementStatus FIRM
    puts "fault: $name moved 2.16 um west"
}

# Give up every other reserved M7 stripe
set count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [incr count] % 2 == 0} {
        odb::dbObstruction_destroy $obstruction
    }
}
puts "fault: [expr {$count / 2}] of $count M7 obstructions removed"

# Save the faulty copy
write_db $results/placed_fault.odb
