# Routed ECO

source [file dirname [info script]]/corners.tcl
load_corner_stage routed
set block [ord::get_db_block]
flow_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers
if {[info exists area_per_period]} {
    flow_price_area $area_per_period
}
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# Delay the root until the registers meet the insertion delay that every
# level shares, so that the top feeds all partition clock pins alike. It is
# done on the routed tree, whose arrivals differ from the estimate by 10 ps
# and more. A delay at the root moves every register alike, so it changes
# no path between registers and, with the port budgets counted from the
# mean arrival, no port path.
read_routed_parasitics eco_extract

# Read the constraints again on extracted wires, because each port budget
# takes as its reference the register whose arrival is nearest the mean
# when the constraints are read, and without wires that register came
# out 15 ps off the mean once extracted
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics eco_extract
set mean [mean_clock_arrival core_clk slow]
puts "eco: mean register arrival at slow [format %.1f $mean], target $clock_insertion_target"
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set delay_index 0
while {$clock_insertion_target - $mean > $clock_insertion_tolerance} {
    set root_net [[[$block findBTerm core_clk] getNet] getName]
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell $cts_root_buffer -net $root_net \
        -buffer_name clock_delay_$delay_index -net_name clock_delay_$delay_index]
    [sta::sta_to_db_inst $buffer] setLocation [$port_box xMin] [$port_box yMin]
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    read_routed_parasitics eco_extract
    set previous $mean
    set mean [mean_clock_arrival core_clk slow]
    puts "eco: root delay buffer $delay_index, mean register arrival at slow [format %.1f $mean]"
    incr delay_index

    # The first buffer takes the root wire off the port's driving cell,
    # which then switches faster by up to the buffer's own delay, so only a
    # later buffer that adds nothing stops the stage
    if {$mean <= $previous && $delay_index > 1} {
        error "eco: a root buffer did not delay the tree"
    }
    if {$delay_index > 6} {
        error "eco: six root buffers did not bring the tree to the target"
    }
}
if {$mean - $clock_insertion_target > $clock_insertion_tolerance} {
    puts "eco: the tree arrives [format %.1f [expr {$mean - $clock_insertion_target}]] ps after the target"
}

# Run the level's own steps on the routed tree, where its settings name them
if {[info exists eco_after_tree]} {
    foreach script $eco_after_tree {
        source $flow_dir/$script
    }
}

# Clock an SRAM earlier where its read paths bind and its write paths have
# room: its clock buffer takes the faster flavor of the same footprint,
# which needs no new wire. The swap stands only if it raises the worse of
# the two sides, at the slow corner, and leaves hold at the fast one met.
proc worst_slack_of {args} {
    set path [find_timing_paths {*}$args]
    if {$path eq ""} {
        error "eco: no timing path for $args"
    }
    return [get_property $path slack]
}

if {[info exists sram_clock_fast_buffer]} {
    set fast_master [[ord::get_db] findMaster $sram_clock_fast_buffer]
    foreach inst [$block getInsts] {
        if {![regexp {^sram_clock_buffer_} [$inst getName]]} {
            continue
        }
        set sram_pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[[$iterm getInst] isBlock]} {
                lappend sram_pins [[$iterm getInst] getName]
            }
        }
        foreach sram $sram_pins {
            set out [worst_slack_of -from [get_cells $sram] -path_delay max -scene slow]
            set in [worst_slack_of -to [get_pins $sram/*] -path_delay max -scene slow]
            puts "eco: $sram read slack [format %.1f $out], write slack [format %.1f $in]"
            if {$in - $out < 2 * $sram_clock_skew_least} {
                continue
            }
            set old_master [$inst getMaster]
            $inst swapMaster $fast_master
            read_routed_parasitics eco_extract
            set new_out [worst_slack_of -from [get_cells $sram] -path_delay max -scene slow]
            set new_in [worst_slack_of -to [get_pins $sram/*] -path_delay max -scene slow]
            set new_hold [worst_slack_of -to [get_pins $sram/*] -path_delay min -scene fast]
            if {min($new_out, $new_in) > min($out, $in) && $new_hold > 0} {
                puts "eco: [$inst getName] made $sram_clock_fast_buffer: read slack [format %.1f $new_out], write slack [format %.1f $new_in]"
            } else {
                $inst swapMaster $old_master
                read_routed_parasitics eco_extract
                puts "eco: [$inst getName] kept, the faster flavor gained nothing"
            }
        }
    }
}

# Give the logic of the near-critical paths its SLVT flavor, of the same
# footprint, where the level asks for it: the router's extraction reads
# these wires faster than sign-off's, so the margin is set above the one
# that repair keeps. Registers, clock cells and hold buffers keep their
# flavor, and the hold repair below takes back what the swap costs at FF.
if {[info exists slvt_swap_margin]} {
    read_routed_parasitics eco_extract
    set swapped {}
    foreach path [find_timing_paths -path_delay max -scene slow -group_path_count $slvt_swap_paths \
            -endpoint_path_count 1 -slack_max $slvt_swap_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {$inst eq "NULL"} {
                continue
            }
            set master [$inst getMaster]
            if {[$master isSequential] || [$master isBlock] || [regexp {^(ICG|hold)} [$master getName]]
                    || [regexp {^hold} [$inst getName]] || [lsearch -exact $swapped [$inst getName]] >= 0} {
                continue
            }
            set clock_cell 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    set clock_cell 1
                }
            }
            set fast_master [[ord::get_db] findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL]]
            if {$clock_cell || $fast_master eq "NULL" || $fast_master eq $master} {
                continue
            }
            $inst swapMaster $fast_master
            lappend swapped [$inst getName]
        }
    }
    read_routed_parasitics eco_extract
    puts "eco: [llength $swapped] cells on paths under [format %.0f $slvt_swap_margin] ps made SLVT"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Repair what extraction still shows, routing each round again. Rounds of
# small gains count, and late registers may get a later clock.
flow_repair_routed $routed_setup_margin $routed_hold_margin $extract_args $eco_rounds

# Repair what OpenROAD's extraction still shows, routing each round again.
# The router's own repair above reads its own extraction, which reads the
# top's long clock trunks faster than sign-off does.
proc extracted_worst_slack {side corner} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scene $corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "eco: no $side timing path at $corner"
    }
    return $worst
}

proc repair_extracted {rounds} {
    global routed_setup_margin routed_hold_margin results corner_tags
    for {set round 1} {$round <= $rounds} {incr round} {
        read_routed_parasitics eco_extract
        set setup [extracted_worst_slack max slow]
        set hold [extracted_worst_slack min fast]
        foreach corner [dict keys $corner_tags] {
            if {$corner ne "fast"} {
                set hold [expr {min($hold, [extracted_worst_slack min $corner])}]
            }
        }
        puts "eco: extracted round $round, setup [format %.1f $setup] at slow, hold [format %.1f $hold]"
        if {$setup >= $routed_setup_margin && $hold >= $routed_hold_margin} {
            return
        }
        global_route -start_incremental
        if {$setup < $routed_setup_margin} {
            repair_timing -setup -setup_margin $routed_setup_margin
        }
        if {$hold < $routed_hold_margin} {
            repair_timing -hold -hold_margin $routed_hold_margin
        }
        detailed_placement
        global_route -end_incremental
        detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    }
}
repair_extracted $eco_rounds

# Take out the hold buffers that later stages left with slack to spare.
# Hold is first repaired on estimated wires and before the last setup
# repair, and each round of repair pads every end that it touches, so many
# of its buffers end on paths that no longer need them.
# A buffer goes when the path's hold slack less the buffer's own delay
# still keeps the routed margin and a cushion, worst first, with the
# timing brought up to date after each one. A last round of repair on the
# extracted wires adds back what the new routes need.
proc hold_buffer_spare {name} {
    set output [get_pins $name/Y]
    set input [get_pins $name/A]
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
    }
    return [expr {[get_property $output slack_min] - $delay}]
}

# A hold buffer at a port is also the port's buffer, which sign-off asks for
proc at_port {name} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

if {[info exists hold_recovery_cushion]} {
    read_routed_parasitics eco_extract
    set keep [expr {$routed_hold_margin + $hold_recovery_cushion}]
    set spares {}
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        lappend spares [list $name [hold_buffer_spare $name]]
    }
    global_route -start_incremental
    set removed 0
    foreach item [lsort -real -decreasing -index 1 $spares] {
        lassign $item name spare
        if {$spare < $keep} {
            break
        }
        if {![at_port $name] && [hold_buffer_spare $name] >= $keep} {
            remove_buffers $name
            incr removed
        }
    }

    # Take each remaining hold buffer one size down while its path keeps
    # the same hold slack to spare. The buffer at a scan input port stays
    # as the port's buffer, and its size is what the path's setup pays.
    set resized 0
    foreach cell [get_cells -quiet hold*] {
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {![regexp {^HB([234])xp67_(ASAP7_75t_[RL])$} $master -> size flavor]} {
            continue
        }
        set smaller [get_lib_cells -quiet */HB[expr {$size - 1}]xp67_$flavor]
        if {[llength $smaller] == 0 || [get_property [get_pins $name/Y] slack_min] < $keep} {
            continue
        }
        replace_cell $cell [lindex $smaller 0]
        if {[get_property [get_pins $name/Y] slack_min] < $keep} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            incr resized
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    read_routed_parasitics eco_extract
    puts "eco: removed $removed of [llength $spares] hold buffers with [format %.0f $keep] ps to spare, took $resized one size down"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Give SLVT logic its LVT flavor of the same footprint again where the
# level asks for it and its output has slack to spare at SS, because the
# tree's repair swaps thresholds by the thousand on placement estimates.
# The swaps on paths that then fall below the routed margin are taken back,
# a round at a time, so setup keeps the margin that the repairs left.
if {[info exists slvt_recovery_margin]} {
    read_routed_parasitics eco_extract
    set recovered {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base] || [$master isSequential]
                || [$master getType] ne "CORE" || [regexp {^(ICG|hold|TAP|FILL|DECAP)} [$master getName]]
                || [regexp {^(hold|clock_delay|sram_clock|clkbuf|spare)} [$inst getName]]} {
            continue
        }
        set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        if {$slower eq "NULL"} {
            continue
        }
        set worst ""
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
            if {[$iterm isOutputSignal]} {
                set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        if {$clock_cell || $worst eq "" || $worst < $slvt_recovery_margin} {
            continue
        }
        dict set recovered [$inst getName] $master
        $inst swapMaster $slower
    }
    puts "eco: [dict size $recovered] SLVT cells with [format %.0f $slvt_recovery_margin] ps to spare given LVT"
    for {set round 1} {$round <= 10} {incr round} {
        set restored 0
        foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $routed_setup_margin] {
            foreach point [get_property $path points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell eq ""} {
                    continue
                }
                set name [get_full_name $cell]
                if {[dict exists $recovered $name]} {
                    [$block findInst $name] swapMaster [dict get $recovered $name]
                    dict unset recovered $name
                    incr restored
                }
            }
        }
        puts "eco: recovery round $round, [format %.1f [extracted_worst_slack max slow]] ps at slow, $restored cells back to SLVT"
        if {$restored == 0} {
            break
        }
    }
    puts "eco: [dict size $recovered] SLVT cells kept their LVT flavor"
}

repair_extracted $eco_rounds

# Buffer each port that a late repair left on logic, because sign-off
# asks for a buffer at every port that switches: a rebuilt gate can take
# the place of the buffer that drove an output
proc ports_on_logic {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set input [expr {[$bterm getIoType] eq "INPUT"}]
            if {($input || [$iterm isOutputSignal]) && ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend bare $bterm
                break
            }
        }
    }
    return $bare
}

set bare_ports [ports_on_logic]
if {[llength $bare_ports] > 0} {
    global_route -start_incremental
    foreach bterm $bare_ports {
        set name late_port_buffer_[incr late_port_buffers]
        set buffer [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] -buffer_name $name -net_name $name]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        [sta::sta_to_db_inst $buffer] setLocation [$pin_box xMin] [$pin_box yMin]
        set_dont_touch $buffer
        puts "eco: buffer $name at port [$bterm getName]"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -verbose 0
    repair_extracted $eco_rounds
}

# Run the level's own last steps on the routed database, where its settings
# name them
if {[info exists eco_after_repair]} {
    foreach script $eco_after_repair {
        source $flow_dir/$script
    }
}

# Check antennas and the router's rules
set antenna_count [check_antennas -report_file $results/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"
drt::check_drc -output_file $results/eco_check_drc.rpt
read_routed_parasitics eco_extract
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner [dict keys $corner_tags] {
    puts "eco: mean register arrival at $corner [format %.1f [mean_clock_arrival core_clk $corner]]"
}

save_stage eco
