# Floorplan and scan check

source [file join [file dirname [info script]] .. flow load.tcl]
read_db $results/$::env(CHECK_DB).odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set report {}

# Take the targets from the specification
set targets {
    dsr_lane {
        utilization 54.0
        top_layer M6
        supply_layer M6
        pin_rules {
            {input north 0.0 0.5}
            {output north 0.5 1.0}
            {{scan_in* scan_out*} north 0.0 1.0}
        }
    }
    dsr_encoder {
        utilization 46.0
        top_layer M6
        supply_layer M6
        pin_rules {
            {{enc_job_* enc_tb_*} west 0.0 1.0}
            {enc_cw_* east 0.0 1.0}
        }
    }
    dsr_top {
        top_layer M7
        supply_layer M7
        channel 12.0
        reserved_m7 0.333
        pin_rules {
            {s_axis_* west 0.0 1.0}
            {{ref_* echo_*} east 0.0 1.0}
            {{ring_* scan_* core_clk ring_clk core_rst_n ring_rst_n test_mode sector_id*} south 0.0 1.0}
        }
    }
    dsr_top_eco {
        top_layer M7
        supply_layer M7
        channel 12.0
        reserved_m7 0.333
        pin_rules {
            {s_axis_* west 0.0 1.0}
            {{ref_* echo_*} north 0.6 1.0}
            {{ring_* scan_* core_clk ring_clk core_rst_n ring_rst_n test_mode sector_id*} south 0.0 1.0}
        }
        moved_ports {ref_* echo_*}
        moved_pin_layer M7
    }
}
set utilization_tolerance 2.0
set chain_limit 1000
set target_name [expr {[info exists ::env(CHECK_TARGET)] ? $::env(CHECK_TARGET) : $level}]
set target [dict get $targets $target_name]
set report_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : $results}]
file mkdir $report_dir
puts "floorplan check: $results/$::env(CHECK_DB).odb against the $target_name targets"

proc check {ok message} {
    global failures report
    if {$ok} {
        lappend report "pass: $message"
    } else {
        lappend report "FAIL: $message"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Measure the starting utilization: synthesized cells over the core less the macros
if {[dict exists $target utilization]} {
    set cell_area 0.0
    set channel [open $::env(FLOW_NETLIST)]
    set netlist [read $channel]
    close $channel
    set unknown {}
    foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+_ASAP7_75t_[RLS]+)\s} $netlist] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            lappend unknown $master_name
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    check [expr {[llength $unknown] == 0 && $cell_area > 0}] "every netlist cell is in the libraries [lrange [lsort -unique $unknown] 0 3]"
    set macro_area 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [um [$box dx]] * [um [$box dy]]}]
    }
    set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set goal [dict get $target utilization]
    check [expr {abs($utilization - $goal) <= $utilization_tolerance}] \
        [format "starting utilization %.1f%% (cells %.0f um2, core less macros %.0f um2), target %.0f%% +- %.0f" \
            $utilization $cell_area $free_area $goal $utilization_tolerance]
}

# Check that macros are upright, fixed, inside the core and apart, with
# their halos free of cells and rows
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    check [expr {[$inst getOrient] in {R0 MX MY R180}}] "macro $name is upright ([$inst getOrient])"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "macro $name is fixed"
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "macro $name lies inside the core"
    set keepout [odb::Rect x [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders {}
    foreach other [$block getInsts] {
        if {$other ne $inst && [$other isPlaced] && [overlaps [$other getBBox] $keepout]} {
            if {[[$other getMaster] isBlock]} {
                if {[overlaps [$other getBBox] $box]} {
                    lappend intruders [$other getName]
                }
            } else {
                lappend intruders [$other getName]
            }
        }
    }
    check [expr {[llength $intruders] == 0}] "macro $name and its $macro_halo um halo hold no other cell [lrange $intruders 0 3]"
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            incr rows
        }
    }
    check [expr {$rows == 0}] "no placement row reaches into the halo of $name"
}

# Check that the SRAMs' pin edges face logic, never the core edge or
# another macro's back
set srams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in $sram_masters} {
        lappend srams $inst
    }
}
proc pin_side {inst} {
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
            incr west
        } else {
            incr east
        }
    }
    return [expr {$west >= $east ? "west" : "east"}]
}
foreach inst $srams {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set front [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
            continue
        }
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set front [expr {min($front, [$box xMin] - [$other_box xMax])}]
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set front [expr {min($front, [$other_box xMin] - [$box xMax])}]
        }
    }
    check [expr {[um $front] >= 3.0}] [format "macro %s has %.1f um of room before its %s pin edge" [$inst getName] [um $front] $side]
}

# Check that the lane's macros stand in one row along the outer edge, in
# pairs whose pin edges share a gap
if {[info exists macro_style] && $macro_style eq "paired_row"} {
    set row {}
    foreach inst $macros {
        lappend row [list $inst [[$inst getBBox] xMin]]
    }
    set row [lsort -integer -index 1 $row]
    set bottoms {}
    foreach entry $row {
        lappend bottoms [[[lindex $entry 0] getBBox] yMin]
    }
    check [expr {[um [expr {[tcl::mathfunc::max {*}$bottoms] - [$core yMin]}]] < 1.0}] "lane macros stand in one row along the core's south edge"
    foreach {west east} $row {
        set west [lindex $west 0]
        set east [lindex $east 0]
        check [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}] \
            "macros [$west getName] and [$east getName] face a shared pin gap"
    }
}

# Check that the lanes face the central channel, that no channel is wider
# than the limit and that a third of the M7 tracks is reserved evenly
if {[dict exists $target channel]} {
    set limit [dict get $target channel]
    foreach row $lane_rows orientation {MX R0} facing {south north} {
        foreach lane $row {
            set inst [$block findInst $lane]
            check [expr {[$inst getOrient] eq $orientation}] "$lane is placed $orientation ([$inst getOrient])"
            set box [$inst getBBox]
            set south 0
            set north 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set pin_box [$iterm getBBox]
                if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
                    incr south
                } else {
                    incr north
                }
            }
            set side [expr {$south > $north ? "south" : "north"}]
            check [expr {$side eq $facing}] "$lane has its pins on its $side edge, facing the central channel"
        }
    }

    # Find the widest gap beside a partition, to a neighbour or the die edge
    set widest 0
    foreach inst $macros {
        set box [$inst getBBox]
        foreach side {west east south north} {
            set gap [dict get [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
                south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]] $side]
            foreach other $macros {
                set other_box [$other getBBox]
                if {$other eq $inst} {
                    continue
                }
                set overlap_y [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
                set overlap_x [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
                if {$side eq "west" && $overlap_y && [$other_box xMax] <= [$box xMin]} {
                    set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
                }
                if {$side eq "east" && $overlap_y && [$other_box xMin] >= [$box xMax]} {
                    set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
                }
                if {$side eq "south" && $overlap_x && [$other_box yMax] <= [$box yMin]} {
                    set gap [expr {min($gap, [$box yMin] - [$other_box yMax])}]
                }
                if {$side eq "north" && $overlap_x && [$other_box yMin] >= [$box yMax]} {
                    set gap [expr {min($gap, [$other_box yMin] - [$box yMax])}]
                }
            }
            set widest [expr {max($widest, $gap)}]
        }
    }
    check [expr {[um $widest] <= $limit}] [format "every channel is at most %.0f um wide (widest %.2f um)" $limit [um $widest]]

    # Measure the reserved M7 share over the die and over each tenth of it
    set reserved {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            lappend reserved [list [$box xMin] [$box xMax]]
        }
    }
    set goal [dict get $target reserved_m7]
    set slices 10
    set shares {}
    for {set slice 0} {$slice <= $slices} {incr slice} {
        set from [expr {$slice == $slices ? [$die xMin] : [$die xMin] + $slice * [$die dx] / $slices}]
        set to [expr {$slice == $slices ? [$die xMax] : $from + [$die dx] / $slices}]
        set covered 0
        foreach span $reserved {
            lassign $span low high
            set covered [expr {$covered + max(0, min($high, $to) - max($low, $from))}]
        }
        lappend shares [expr {double($covered) / ($to - $from)}]
    }
    set whole [lindex $shares end]
    set slice_shares [lrange $shares 0 end-1]
    check [expr {abs($whole - $goal) <= 0.01}] [format "M7 reserved over %.1f%% of the die's width, target %.1f%%" [expr {100 * $whole}] [expr {100 * $goal}]]
    check [expr {[tcl::mathfunc::min {*}$slice_shares] >= $goal - 0.03 && [tcl::mathfunc::max {*}$slice_shares] <= $goal + 0.03}] \
        [format "M7 reservation even: each tenth of the die %.1f%% to %.1f%%" [expr {100 * [tcl::mathfunc::min {*}$slice_shares]}] [expr {100 * [tcl::mathfunc::max {*}$slice_shares]}]]
}

# Check that vias join every macro's supply pins to the grid
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set pin_layer ""
        set mterm [[$inst getMaster] findMTerm $net_name]
        if {$mterm ne "NULL"} {
            set pin_layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
        }
        set vias 0
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia] || ![overlaps $shape $box]} {
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq $pin_layer} {
                        incr vias
                    }
                }
            }
        }
        check [expr {$vias > 0}] "grid reaches $net_name of macro [$inst getName] ($vias vias from $pin_layer)"
    }
}

# Check the pins against the specification's edges
set edge_of {north top south bottom east right west left}
proc pin_edge {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box xMin] <= [$die xMin]} { return west }
    return inside
}
proc pin_fraction {bterm edge} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge in {north south}} {
        return [expr {double([$box xMin] + [$box xMax]) / 2 / [$die xMax]}]
    }
    return [expr {double([$box yMin] + [$box yMax]) / 2 / [$die yMax]}]
}
set signal_ports {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    } else {
        lappend signal_ports $bterm
    }
}
check [expr {[llength $unplaced] == 0}] "all [llength $signal_ports] signal ports have a placed pin [lrange $unplaced 0 3]"
foreach rule [dict get $target pin_rules] {
    lassign $rule selector edge from to
    set misplaced {}
    set count 0
    foreach bterm $signal_ports {
        set name [$bterm getName]
        set scan [string match scan_* $name]
        if {$selector in {input output}} {
            if {$scan || [string tolower [$bterm getIoType]] ne $selector} {
                continue
            }
        } else {
            set hit 0
            foreach pattern $selector {
                if {[string match $pattern $name]} {
                    set hit 1
                }
            }
            if {!$hit} {
                continue
            }
        }
        incr count
        set fraction [pin_fraction $bterm $edge]
        if {[pin_edge $bterm] ne $edge || $fraction < $from || $fraction > $to} {
            lappend misplaced $name
        }
    }
    check [expr {$count > 0 && [llength $misplaced] == 0}] \
        "$count ports of $selector on the $edge edge within $from to $to of its length [lrange $misplaced 0 4]"
}

# Check that moved pins stand on their layer clear of the reserved M7
# stripes, and that every other pin stays where the base DEF has it
if {[dict exists $target moved_ports]} {
    set moved_patterns [dict get $target moved_ports]
    set moved {}
    set unmoved {}
    foreach bterm $signal_ports {
        set hit 0
        foreach pattern $moved_patterns {
            if {[string match $pattern [$bterm getName]]} {
                set hit 1
            }
        }
        if {$hit} {
            lappend moved $bterm
        } else {
            lappend unmoved $bterm
        }
    }

    if {![info exists reserved]} {
        set reserved {}
    }
    set pin_layer [dict get $target moved_pin_layer]
    set off_layer {}
    set on_stripe {}
    foreach bterm $moved {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
                if {$layer ne $pin_layer} {
                    lappend off_layer [$bterm getName]
                }
                if {$layer ne "M7"} {
                    continue
                }
                foreach span $reserved {
                    lassign $span low high
                    if {[$box xMin] < $high && $low < [$box xMax]} {
                        lappend on_stripe [$bterm getName]
                    }
                }
            }
        }
    }
    check [expr {[llength $moved] > 0 && [llength $off_layer] == 0}] \
        "[llength $moved] moved ports of $moved_patterns have their pins on $pin_layer [lrange [lsort -unique $off_layer] 0 4]"
    check [expr {[llength $reserved] > 0 && [llength $on_stripe] == 0}] \
        "no moved pin overlaps one of the [llength $reserved] reserved M7 stripes [lrange [lsort -unique $on_stripe] 0 4]"

    # Read layer, box and placement of each base pin
    set base_pins {}
    set base_def ""
    if {[info exists ::env(CHECK_BASE_DEF)]} {
        set base_def $::env(CHECK_BASE_DEF)
    }
    if {$base_def eq "" || ![file readable $base_def]} {
        check 0 "base revision DEF readable (CHECK_BASE_DEF '$base_def')"
    } else {
        set channel [open $base_def]
        set text [read $channel]
        close $channel
        set def_units 0
        regexp -line {^UNITS DISTANCE MICRONS (\d+)} $text -> def_units
        set start [string first "\nPINS " $text]
        set end [string first "\nEND PINS" $text]
        set unread {}
        if {$def_units > 0 && $start >= 0 && $end > $start} {
            set section [string range $text [string first ";" $text $start]+1 $end]
            foreach entry [lrange [split $section ";"] 0 end-1] {
                if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
                    lappend unread [string range [string trim $entry] 0 40]
                    continue
                }
                if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
                    continue
                }
                set layers [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry]
                if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
                    lappend unread $name
                    continue
                }
                if {[llength $layers] != 6 || $orient ne "N"} {
                    lappend unread $name
                    continue
                }
                lassign $layers shape layer x1 y1 x2 y2
                set scale [expr {double($dbu) / $def_units}]
                dict set base_pins $name [list $layer [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
                    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]]
            }
        }
        check [expr {[dict size $base_pins] > 0 && [llength $unread] == 0}] \
            "[dict size $base_pins] signal pins read from the base DEF [file tail $base_def], none unread [lrange $unread 0 3]"

        # Compare each unmoved pin, a single box, with the base
        set displaced {}
        foreach bterm $unmoved {
            set name [$bterm getName]
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
                    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            if {![dict exists $base_pins $name] || $boxes ne [list [dict get $base_pins $name]]} {
                lappend displaced $name
            }
        }
        check [expr {[llength $unmoved] > 0 && [llength $displaced] == 0}] \
            "[llength $unmoved] other ports keep their pins as in the base DEF [lrange $displaced 0 4]"
    }
}

# Check the routing layers and supply pins
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check [expr {[lindex [split $signal_layers -] 1] eq $top_layer}] "signal routing stops at $top_layer ($signal_layers)"
check [expr {$supply_pin_layer eq [dict get $target supply_layer]}] "supply pins on [dict get $target supply_layer] ($supply_pin_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
            if {[$bterm getSigType] in {POWER GROUND} && $layer ne "NULL" && [$layer getName] ne $supply_pin_layer} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
check [expr {[llength $high_pins] == 0}] "no pin above $top_layer, supply pins only on $supply_pin_layer [lrange [lsort -unique $high_pins] 0 4]"
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
check [expr {$high_wires == 0}] "no supply wire above $top_layer ($high_wires)"

# Trace each scan chain from scan_in through the SI pins to scan_out
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set driver_inst [$driver getInst]
        set master_name [[$driver_inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$driver_inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set net [[$driver_inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Find the scan inputs and ports that a net reaches through buffers and inverters
proc scan_path_loads {net} {
    set inputs {}
    set ports {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current inversions]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName] $inversions
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master_name]} {
                lappend inputs $inst $inversions
            } elseif {[regexp {^(BUF|HB)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet] $inversions
            } elseif {[regexp {^(INV|CKINV)} $master_name]} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            }
        }
    }
    return [list $inputs $ports]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
        dict set scan_flops [$inst getName] ""
    } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}

# Spare flops have no scan pins and their clock pins tied low, so they are
# left off the chains
set strays {}
set spare_flops 0
foreach name $plain_flops {
    set allowed [regexp {^spare_\d+_\d+_flop$} $name]
    set spare_flops [expr {$spare_flops + $allowed}]
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        lappend strays $name
    }
}
check [expr {[llength $strays] == 0}] \
    "every register outside the reset synchronizers and the $spare_flops spare flops is a scan flop [lrange $strays 0 3]"

set planned_chains 0
set chain_lists {}
foreach entry $scan_chains {
    lassign $entry port first last
    check [expr {$last - $first + 1 > 0}] "chains $first to $last are planned for $port"
    for {set index $first} {$index <= $last} {incr index} {
        incr planned_chains
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
            check 0 "chain $index has its scan_in and scan_out ports"
            continue
        }
        set net [$in_port getNet]
        set length 0
        set clocks {}
        set ended 0
        set broken ""
        set inversions 0
        set order {}
        while {$length <= $chain_limit + 1} {
            lassign [scan_path_loads $net] inputs ports
            if {[llength $inputs] == 0} {
                set at [lsearch -exact $ports "scan_out\[$index\]"]
                set ended [expr {$at >= 0}]
                if {$ended} {
                    incr inversions [lindex $ports [expr {$at + 1}]]
                } else {
                    set broken "ends at [$net getName]"
                }
                break
            }
            if {[llength $inputs] > 2} {
                set broken "forks at [$net getName]"
                break
            }
            lassign $inputs next path_inversions
            incr inversions $path_inversions
            set name [$next getName]
            if {[dict get $scan_flops $name] ne ""} {
                set broken "meets $name of chain [dict get $scan_flops $name]"
                break
            }
            dict set scan_flops $name $index
            dict set clocks [clock_port $next] 1
            lappend order $name
            incr length
            incr inversions
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} {
                set broken "$name has no QN net"
                break
            }
        }
        lappend chain_lists [list $index $port $length $inversions $order]
        check [expr {$ended && $broken eq ""}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($length flops) $broken"
        check [expr {$length <= $chain_limit}] "chain $index holds $length flops, at most $chain_limit"
        check [expr {[dict keys $clocks] eq [list $port]}] "chain $index stays in the $port domain ([dict keys $clocks])"
    }
}
check [expr {$scan_chain_limit <= $chain_limit}] "planned chain length $scan_chain_limit is within $chain_limit"
set unchained {}
dict for {name index} $scan_flops {
    if {$index eq ""} {
        lappend unchained $name
    }
}
check [expr {[llength $unchained] == 0}] "every scan flop of [dict size $scan_flops] is on a chain [lrange $unchained 0 3]"

# Check that a buffer tree takes scan_en to every SE pin in true polarity
set enable_port [$block findBTerm scan_en]
set reached 0
set inverted 0
set widest 0
set pending [list [$enable_port getNet] 0]
while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
            lappend pending [[$inst findITerm Y] getNet] $inversions
        } elseif {[regexp {^(INV|CKINV)} $master_name]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master_name]} {
            incr reached
            if {$inversions % 2} {
                incr inverted
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
check [expr {$reached == [dict size $scan_flops] && $inverted == 0}] "scan_en reaches all $reached SE pins in true polarity ($inverted inverted)"
check [expr {$widest <= 64}] "scan_en tree drives at most 64 loads a net ($widest)"

# Write the chain order as placed, for the shift simulation
set channel [open $report_dir/scan_chains_$::env(CHECK_DB).txt w]
puts $channel "# chain clock flops inversions: then the flops from scan_in to scan_out"
foreach chain $chain_lists {
    lassign $chain index port length inversions order
    puts $channel "chain $index $port $length $inversions"
    foreach name $order {
        puts $channel "  $name"
    }
}
close $channel

# Report and fail on any miss
set channel [open $report_dir/check_$::env(CHECK_DB).txt w]
foreach line $report {
    puts $channel $line
    puts $line
}
puts $channel "$failures failures"
close $channel
if {$failures > 0} {
    error "floorplan check: $failures failures"
}
puts "floorplan check: all [llength $report] items pass"
