# Spare cells

source [file dirname [info script]]/load.tcl
load_stage scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The cluster: kind and master of each spare, in the order placed
set cluster_cells {
    inverter INVx1_ASAP7_75t_R
    inverter INVx4_ASAP7_75t_R
    buffer   BUFx2_ASAP7_75t_R
    buffer   BUFx6f_ASAP7_75t_R
    nand     NAND2x1_ASAP7_75t_R
    nand     NAND2x2_ASAP7_75t_R
    nor      NOR2x1_ASAP7_75t_R
    nor      NOR2x2_ASAP7_75t_R
    and      AND2x2_ASAP7_75t_R
    and      AND2x4_ASAP7_75t_R
    or       OR2x2_ASAP7_75t_R
    aoi      AOI21x1_ASAP7_75t_R
    oai      OAI21x1_ASAP7_75t_R
    xor      XOR2x1_ASAP7_75t_R
    mux      AO22x1_ASAP7_75t_R
    flop     DFFHQNx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set spares_per_cluster [expr {[llength $cluster_cells] / 2}]

# Count the functional cells: all but taps and the macros
set functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr functional
}
set clusters [expr {max(1, round($spare_share * $functional / $spares_per_cluster))}]

# Boxes where no standard cell may stand: macros with their halos, and hard
# placement blockages
set halo [expr {round($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc point_blocked {x y} {
    global blocked
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Sample the standard-cell area along every row. At the top this leaves
# the channels and the edge strips.
set step [expr {round($spare_sample_step * $dbu)}]
set samples {}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
        if {![point_blocked $x $y]} {
            lappend samples [list $x $y]
            set row_area [expr {$row_area + double($step) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        }
    }
}
set sample_count [llength $samples]
puts "spares: $functional functional cells, [format %.0f $row_area] um2 of standard-cell area in $sample_count points"
puts "spares: $clusters clusters of $spares_per_cluster spares and a tie cell"

# Distance from every point to its nearest centre, and the farthest point
proc nearest_distances {centres} {
    global samples
    set distances {}
    foreach point $samples {
        lassign $point x y
        set best 1e18
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    return $distances
}

# Farthest-point selection, from the point nearest the area's middle
set sum_x 0.0
set sum_y 0.0
foreach point $samples {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set mid_x [expr {$sum_x / $sample_count}]
set mid_y [expr {$sum_y / $sample_count}]
proc nearest_sample {x y} {
    global samples
    set best {}
    set best_distance 1e18
    foreach point $samples {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}
set centres [list [nearest_sample $mid_x $mid_y]]
set nearest {}
foreach point $samples {
    lassign $point x y
    lassign [lindex $centres 0] cx cy
    lappend nearest [expr {abs($x - $cx) + abs($y - $cy)}]
}
while {[llength $centres] < $clusters} {
    set far_index 0
    set far 0
    set index 0
    foreach distance $nearest {
        if {$distance > $far} {
            set far $distance
            set far_index $index
        }
        incr index
    }
    set centre [lindex $samples $far_index]
    lappend centres $centre
    lassign $centre cx cy
    set updated {}
    set index 0
    foreach point $samples distance $nearest {
        lassign $point x y
        set new [expr {abs($x - $cx) + abs($y - $cy)}]
        lappend updated [expr {min($distance, $new)}]
    }
    set nearest $updated
}

# Move each centre to the middle of the points it serves, as long as the
# farthest point comes no farther
proc worst {distances} {
    set far 0
    foreach distance $distances {
        set far [expr {max($far, $distance)}]
    }
    return $far
}
set best_centres $centres
set best_worst [worst [nearest_distances $centres]]
puts "spares: farthest point [format %.1f [expr {$best_worst / double($dbu)}]] um after selection"
for {set round 0} {$round < $spare_rounds} {incr round} {
    set boxes [lrepeat [llength $centres] {}]
    foreach point $samples {
        lassign $point x y
        set best_index 0
        set best 1e18
        set index 0
        foreach centre $centres {
            lassign $centre cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance < $best} {
                set best $distance
                set best_index $index
            }
            incr index
        }
        set box [lindex $boxes $best_index]
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        lset boxes $best_index $box
    }
    set moved {}
    foreach box $boxes centre $centres {
        if {$box eq {}} {
            lappend moved $centre
            continue
        }
        lassign $box x0 y0 x1 y1
        lappend moved [nearest_sample [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set centres $moved
    set moved_worst [worst [nearest_distances $centres]]
    if {$moved_worst < $best_worst} {
        set best_worst $moved_worst
        set best_centres $centres
    }
}
set centres $best_centres
puts "spares: farthest point [format %.1f [expr {$best_worst / double($dbu)}]] um from a cluster centre"

# Free spans of the rows at a height, nearest a point first: inside a row,
# clear of the fixed cells and of the blocked boxes
proc free_spans {y x} {
    global block blocked
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            lappend rows $row
        }
    }
    if {[llength $rows] == 0} {
        return {}
    }
    set y_min [[[lindex $rows 0] getBBox] yMin]
    set y_max [[[lindex $rows 0] getBBox] yMax]
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
            continue
        }
        set other [$inst getBBox]
        if {[$other yMax] > $y_min && [$other yMin] < $y_max} {
            lappend taken [list [$other xMin] [$other xMax]]
        }
    }
    foreach shape $blocked {
        lassign $shape x0 y0 x1 y1
        if {$y1 > $y_min && $y0 < $y_max} {
            lappend taken [list $x0 $x1]
        }
    }
    set spans {}
    foreach row $rows {
        set box [$row getBBox]
        set site_width [[$row getSite] getWidth]
        set left [$box xMin]
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span x0 x1
            if {$x1 <= $left || $x0 >= [$box xMax]} {
                continue
            }
            if {$x0 > $left} {
                lappend spans [list $row $left $x0]
            }
            set left [expr {max($left, [$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width)}]
        }
        if {$left < [$box xMax]} {
            lappend spans [list $row $left [$box xMax]]
        }
    }
    set ordered {}
    foreach span $spans {
        lassign $span row x0 x1
        set gap [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
        lappend ordered [list $gap {*}$span]
    }
    return [lsort -integer -index 0 $ordered]
}

# Place cells in the rows nearest a point: along the centre's row, then the
# rows above and below in turn, each cell as near the point as it fits
proc place_group {members cx cy} {
    global block
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set placed {}
    for {set level 0} {$level < 200 && [llength $members] > 0} {incr level} {
        set offset [expr {($level % 2 ? -1 : 1) * (($level + 1) / 2) * $row_height}]
        foreach entry [free_spans [expr {$cy + $offset}] $cx] {
            lassign $entry gap row x0 x1
            if {$gap > 5000 || [llength $members] == 0} {
                continue
            }
            set site_width [[$row getSite] getWidth]
            set x [expr {max($x0, min($cx, $x1))}]
            set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site_width) * $site_width}]
            # Fill the span from the point outwards, rightwards first
            set width 0
            foreach member $members {
                incr width [[[lindex $member 0] getMaster] getWidth]
            }
            set left [expr {max($x0, min($x - $width / 2, $x1 - $width))}]
            set left [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin] + $site_width - 1) / $site_width) * $site_width}]
            set rest {}
            foreach member $members {
                set inst [lindex $member 0]
                set cell_width [[$inst getMaster] getWidth]
                if {$left + $cell_width <= $x1} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $left [[$row getBBox] yMin]
                    $inst setPlacementStatus FIRM
                    lappend placed $member
                    incr left $cell_width
                } else {
                    lappend rest $member
                }
            }
            set members $rest
        }
    }
    if {[llength $members] > 0} {
        error "spares: no room for [llength $members] cells near [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]"
    }
    return $placed
}

# Make the clusters: the tie cell and the spares in the rows at the centre,
# fixed there, so that legalization moves the other cells around them. Every
# input is tied low and every output left open. The flop stays free of
# dont_touch, since the tree builder stops at a kept register; its clock
# pin is on the tie net and it has no scan pins.
set list_file [open $results/spares.csv w]
puts $list_file "instance,master,kind,cluster,x_um,y_um"
set cluster 0
foreach centre $centres {
    lassign $centre cx cy
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set kept [list $tie]
    set members [list [list $tie tie $tie_master]]
    set index 0
    foreach {kind master_name} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${cluster}_${index}_$kind]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
        if {$kind ne "flop"} {
            lappend kept $inst
        }
        lappend members [list $inst $kind $master_name]
        incr index
    }

    # Place the cluster around its centre
    foreach member [place_group $members $cx $cy] {
        lassign $member inst kind master_name
        if {$kind ne "tie"} {
            lassign [$inst getLocation] x y
            puts $list_file [format "%s,%s,%s,%d,%.3f,%.3f" [$inst getName] $master_name $kind $cluster \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
    foreach inst $kept {
        $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr cluster
}
close $list_file
global_connect
puts "spares: [expr {$cluster * $spares_per_cluster}] spares in $cluster clusters,\
    [format %.2f [expr {100.0 * $cluster * $spares_per_cluster / $functional}]]% of the functional cells"

save_stage spares
