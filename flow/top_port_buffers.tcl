# Buffers at the top's ports

# Put a buffer between each port and the partition pin or register that it
# meets with no cell between: the scan outputs leave the partitions' pins
# straight for their ports, and the resets enter their synchronizers. An
# output driven by a gate gets one as well.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set port_buffer_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_sources} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set bare 1
        }
        # An input that an earlier repair buffered gets a kept buffer too,
        # because a later repair may take that buffer out and leave the
        # reset synchronizers on the port
        if {[$bterm getIoType] eq "INPUT" && [regexp {^(BUF|INV)} [$master getName]] && ![[$iterm getInst] isDoNotTouch]} {
            set bare 1
        }
        # An output that a gate drives gets a buffer too, so that repair
        # can rebuild the gate without leaving it on the port
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} [$master getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set name top_port_buffer_$port_buffer_count
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name $name]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    [sta::sta_to_db_inst $buffer] setLocation [$pin_box xMin] [$pin_box yMin]
    set_dont_touch $buffer
    incr port_buffer_count
}
detailed_placement
estimate_parasitics -placement
puts "cts: $port_buffer_count ports buffered from partition pins and registers"
