# Faulty copy of a routed top for the hand-off check

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# Reserve one more M7 stripe, over the first M7 strap of the grid
set strap NULL
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {$strap eq "NULL" && ![$box isVia] && [$box getTechLayer] eq $m7} {
                set strap $box
            }
        }
    }
}
if {$strap eq "NULL"} {
    error "fault: no M7 strap found"
}
set die [$block getDieArea]
odb::dbObstruction_create $block $m7 [$strap xMin] [$die yMin] [$strap xMax] [$die yMax]
puts "fault: M7 reserved over the strap at x [$strap xMin] to [$strap xMax]"

write_db $::env(HANDOFF_FAULT_DB)
