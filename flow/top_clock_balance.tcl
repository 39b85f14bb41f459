# Partition clock pins on the routed tree

# The tree builder meets the partitions' views on estimated wires. Routed,
# one branch of the top's tree came out 66 ps later than its estimate, and
# with it a third of the top's registers, while the partitions' pins kept
# their edges, so the levels spread 128.9 ps at SS against 100 (run 44).
# Each partition whose registers stand more than the tolerance ahead of
# the top's mean edge at SS gets a buffer in front of its clock pin, a
# round at a time, before the routed repairs.
source $flow_dir/top_clock_levels.tcl

set level_buffers 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set top_mean [mean_clock_arrival core_clk slow]
    set early {}
    dict for {name arrival} [partition_arrivals slow] {
        if {$top_mean - $arrival > $clock_balance_tolerance} {
            lappend early $name
        }
    }
    puts "eco: level round $round, top registers at [format %.1f $top_mean], [llength $early] partitions ahead"
    if {[llength $early] == 0} {
        break
    }

    global_route -start_incremental
    foreach name $early {
        set buffer_name clkbuf_level_$level_buffers
        set buffer [insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins $name] \
            -buffer_name $buffer_name -net_name $buffer_name]
        set inst [sta::sta_to_db_inst $buffer]
        set pin_box [[[$block findInst [file dirname $name]] findITerm core_clk] getBBox]
        $inst setLocation [$pin_box xMin] [$pin_box yMin]
        [[$inst findITerm Y] getNet] setSigType CLOCK
        set_dont_touch $buffer
        puts "eco: $buffer_name in front of $name"
        incr level_buffers
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    read_routed_parasitics eco_extract
}
foreach corner [dict keys $corner_tags] {
    set edges [list [mean_clock_arrival core_clk $corner]]
    dict for {name arrival} [partition_arrivals $corner] {
        lappend edges $arrival
    }
    puts [format "eco: %s spread of the levels' mean edges %.1f, %d level buffers" $corner \
        [expr {[tcl::mathfunc::max {*}$edges] - [tcl::mathfunc::min {*}$edges]}] $level_buffers]
}
