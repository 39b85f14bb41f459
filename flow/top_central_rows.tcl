# Routing-only stretch of the central channel

# Take the rows out of the central channel beside the outputs of the west
# column's lanes, so that no cell, rail or grid via stands there. Every
# east-west net east of the encoder crosses this stretch.
set block [ord::get_db_block]
set north_box [[$block findInst [lindex $lane_rows 0 0]] getBBox]
set south_box [[$block findInst [lindex $lane_rows 1 0]] getBBox]
set cut_west [expr {[$north_box xMin] + round($central_free_from * ([$north_box xMax] - [$north_box xMin]))}]
set cut_east [$north_box xMax]
set removed_sites 0

# West of that stretch, where the lanes' inputs sit, a band in the middle
# of the channel's height is taken out too, and rows stay only along the
# lane edges
set band_low [expr {[$south_box yMax] + round([lindex $central_band_free 0] * ([$north_box yMin] - [$south_box yMax]))}]
set band_high [expr {[$south_box yMax] + round([lindex $central_band_free 1] * ([$north_box yMin] - [$south_box yMax]))}]
set band_sites 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$south_box yMax] || [$box yMax] > [$north_box yMin]} {
        continue
    }
    set row_middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$row_middle > $band_low && $row_middle < $band_high && [$box xMin] < $cut_east && [$box xMax] > [$north_box xMin]} {
        set name [$row getName]
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set orient [$row getOrient]
        set sites [$row getSiteCount]
        odb::dbRow_destroy $row
        set west_sites [expr {max(0, ([$north_box xMin] - $origin_x) / $site_width)}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
        }
        set east_first [expr {min($sites, ($cut_east - $origin_x + $site_width - 1) / $site_width)}]
        if {$east_first < $sites} {
            odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $site_width}] $origin_y \
                $orient HORIZONTAL [expr {$sites - $east_first}] $site_width
        }
        incr band_sites [expr {$east_first - $west_sites}]
        continue
    }
    if {[$box xMax] <= $cut_west || [$box xMin] >= $cut_east} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row

    # Keep the parts west and east of the stretch
    set west_sites [expr {max(0, ($cut_west - $origin_x) / $site_width)}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_first [expr {min($sites, ($cut_east - $origin_x + $site_width - 1) / $site_width)}]
    if {$east_first < $sites} {
        odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $site_width}] $origin_y \
            $orient HORIZONTAL [expr {$sites - $east_first}] $site_width
    }
    incr removed_sites [expr {$east_first - $west_sites}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "floorplan: no rows in the central channel from x %.2f to %.2f um (%d sites)" \
    [expr {double($cut_west) / $dbu}] [expr {double($cut_east) / $dbu}] $removed_sites]
puts [format "floorplan: no rows from y %.2f to %.2f um west of there (%d sites)" \
    [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] $band_sites]

# Keep room at each partition's clock pin for the buffer that the routed
# stage may put in front of it. The rows along the lanes are full there,
# and a buffer legalized 55 to 60 um off took its lane 50 to 60 ps late
# (run 46). The routed stage takes the blockages out again.
source $flow_dir/top_clock_room.tcl
set room_halo [expr {round($macro_halo * $dbu)}]
set room_length [expr {round([lindex $clock_pin_room 0] * $dbu)}]
set room_depth [expr {round([lindex $clock_pin_room 1] * $dbu)}]
foreach partition [clocked_partitions $block] {
    lassign [clock_pin_room $partition $room_halo $room_length $room_depth] x_min y_min x_max y_max
    odb::dbBlockage_create $block $x_min $y_min $x_max $y_max
    puts [format "floorplan: room for the level buffer of %s at (%.2f, %.2f) um" [$partition getName] \
        [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]]
}
