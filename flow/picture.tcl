# Layout picture

source [file dirname [info script]]/load.tcl
read_physical_views
read_def $::env(FLOW_PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Take the scale from the rule, else fit the die's longer side to the size
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
    set resolution $::env(FLOW_PICTURE_RESOLUTION)
} else {
    set size [expr {[info exists ::env(FLOW_PICTURE_SIZE)] ? $::env(FLOW_PICTURE_SIZE) : 1000}]
    set resolution [expr {max($die_right - $die_left, $die_top - $die_bottom) / $size}]
}

# Group the signal pins by the floorplan's selectors, scan pins first so
# that the lane's direction groups leave them out. Each group is split by
# the edge that its pins lie on, so that a name follows the pins that the
# ECO moves.
set selectors [list {scan_in* scan_out*}]
foreach region $pin_regions {
    lappend selectors [lindex $region 0]
}
set claimed {}
set groups {}
foreach selector $selectors {
    set spans {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[dict exists $claimed $name] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$selector in {input output}} {
            set match [string equal -nocase [$bterm getIoType] $selector]
        } else {
            set match 0
            foreach pattern $selector {
                set match [expr {$match || [string match $pattern $name]}]
            }
        }
        if {!$match} {
            continue
        }
        dict set claimed $name 1

        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distances [list \
            south [expr {$y - $die_bottom}] north [expr {$die_top - $y}] \
            west [expr {$x - $die_left}] east [expr {$die_right - $x}]]
        set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
        dict lappend spans $edge [expr {$edge in {south north} ? $x : $y}]
    }
    set text [expr {$selector in {input output} ? "${selector}s" : [join $selector " "]}]
    dict for {edge along} $spans {
        set first [tcl::mathfunc::min {*}$along]
        set last [tcl::mathfunc::max {*}$along]
        lappend groups [list $edge $text [expr {($first + $last) / 2}] [expr {$last - $first}]]
    }
}

# Put each group's name beyond its pin markers, narrow groups first, in the
# first row where it meets no other name. The viewer draws a marker 2% of
# the die's longer side long and gives no text metrics, so the width of a
# name is estimated from the font size, and the picture's area is widened
# to hold every name.
set pin_font 18
set line_height [expr {1.4 * $pin_font * $resolution}]
set marker_gap [expr {0.02 * max($die_right - $die_left, $die_top - $die_bottom) + 12 * $resolution}]
set area [list $die_left $die_bottom $die_right $die_top]
set labels {}
set boxes {}
foreach group [lsort -real -index 3 $groups] {
    lassign $group edge text along
    set width [expr {(0.75 * $pin_font * [string length $text] + 4) * $resolution}]
    for {set row 0} {true} {incr row} {
        set outward [expr {$marker_gap + ($row + 0.5) * $line_height}]
        set downward [expr {$along - $row * $line_height}]
        switch $edge {
            south {lassign [list $along [expr {$die_bottom - $outward}] center 0] x y anchor shift}
            north {lassign [list $along [expr {$die_top + $outward}] center 0] x y anchor shift}
            west {lassign [list [expr {$die_left - $marker_gap}] $downward "right center" -0.5] x y anchor shift}
            east {lassign [list [expr {$die_right + $marker_gap}] $downward "left center" 0.5] x y anchor shift}
        }
        set middle [expr {$x + $shift * $width}]
        set box [list [expr {$middle - $width / 2}] [expr {$y - 0.49 * $line_height}] \
            [expr {$middle + $width / 2}] [expr {$y + 0.49 * $line_height}]]

        lassign $box box_left box_bottom box_right box_top
        set free 1
        foreach placed $boxes {
            lassign $placed left bottom right top
            if {$box_left < $right && $left < $box_right && $box_bottom < $top && $bottom < $box_top} {
                set free 0
            }
        }
        if {$free} {
            break
        }
    }
    lappend boxes $box
    lappend labels [list $x $y $text $anchor]

    lassign $area left bottom right top
    set area [list [expr {min($left, $box_left)}] [expr {min($bottom, $box_bottom)}] \
        [expr {max($right, $box_right)}] [expr {max($top, $box_top)}]]
}

# Leave a margin of a few pixels all round
set margin [expr {8 * $resolution}]
lassign $area left bottom right top
set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] \
    [expr {$right + $margin}] [expr {$top + $margin}]]

# Draw the cells and pins without the supply grid and the routing, which
# cover them at this scale. Every standard cell and block is filled, since
# an outline alone is below a pixel.
gui::show {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Detailed view" visible true

    # Fill the logic yellow and the blocks teal
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            gui::highlight_inst [$inst getName] 2
        } elseif {[$master getType] eq "CORE"} {
            gui::highlight_inst [$inst getName] 1
        }
    }

    # Draw only the wires of the listed nets, such as a metal change's, and
    # mark the listed cells, such as the spares that it uses
    if {[info exists ::env(FLOW_PICTURE_NETS)]} {
        gui::set_display_controls "Shape Types/Routing/*" visible true
        set channel [open $::env(FLOW_PICTURE_NETS)]
        set shown 0
        foreach name [split [read $channel] \n] {
            set name [string trim $name]
            set net [$block findNet $name]
            if {$name eq "" || $net eq "NULL"} {
                continue
            }
            gui::focus_net $net
            gui::highlight_net $name 4
            incr shown
        }
        close $channel
        if {$shown == 0} {
            error "picture: no net of $::env(FLOW_PICTURE_NETS) in the layout"
        }
    }
    if {[info exists ::env(FLOW_PICTURE_CELLS)]} {
        set channel [open $::env(FLOW_PICTURE_CELLS)]
        foreach line [split [read $channel] \n] {
            set name [lindex $line 0]
            if {$name ne ""} {
                gui::highlight_inst $name 5
            }
        }
        close $channel
    }

    # Name the partitions in a large font at the top, and let the viewer
    # name the SRAMs inside a partition, which are too narrow for it
    if {$block_lefs ne {}} {
        gui::set_display_controls "Misc/Instances/Names" visible false
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                set width [ord::dbu_to_microns [$box getDX]]
                set font [expr {min(32, int($width / $resolution / (0.75 * [string length [$inst getName]])))}]
                gui::add_label $x $y [$inst getName] center white $font
            }
        }
    }

    # Name the pin groups
    foreach label $labels {
        lassign $label x y text anchor
        gui::add_label $x $y $text $anchor white $pin_font
    }

    # Check that the picture was written, since the viewer only warns
    file delete -force $::env(FLOW_PICTURE)
    save_image -resolution $resolution -area $area $::env(FLOW_PICTURE)
    if {![file exists $::env(FLOW_PICTURE)]} {
        error "picture: $::env(FLOW_PICTURE) was not written"
    }
    puts "picture: $::env(FLOW_PICTURE) at $resolution um a pixel"
} false
