# Setup paths by cause

# Time the slow corner alone, as sign-off does
set corner_tags {slow SS}
source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set out $::env(CLASS_OUT)
set slack_limit $::env(CLASS_SLACK)
file mkdir $out

# Classes by launch and capture point, first match wins. A point is the
# register's name, the port's name, or the macro's kind (sram, block, gate)
# with its instance; an empty pattern matches any point.
set class_rules {
    dsr_lane {
        {"scan enable" {^port (scan_en|test_mode)$} {}}
        {"reset copy" {^port core_rst_n$} {}}
        {"boundary in" {^port } {}}
        {"boundary out" {} {^port }}
        {"SRAM read cone" {^sram } {}}
        {"SRAM address and data" {} {^sram }}
        {"clock gate enable" {} {^gate }}
        {"precoding multiply" {u_precode\.} {u_precode\.}}
        {"QAM map to precoding" {} {u_precode\.}}
        {"QAM map" {} {u_map\.}}
        {"bit selection" {} {u_select\.}}
        {"window and records" {} {u_(window|records|readout)\.}}
        {"other" {} {}}
    }
    dsr_encoder {
        {"scan enable" {^port (scan_en|test_mode)$} {}}
        {"reset copy" {^port core_rst_n$} {}}
        {"boundary in" {^port } {}}
        {"boundary out" {} {^port }}
        {"SRAM read cone" {^sram } {}}
        {"SRAM address and data" {} {^sram }}
        {"clock gate enable" {} {^gate }}
        {"CRC" {} {u_crc\.}}
        {"rotate network" {} {u_ldpc\.(g_slice\[[0-9]+\]\.accumulator_bank|f_)}}
        {"LDPC control" {} {u_ldpc\.}}
        {"output" {} {u_output\.}}
        {"other" {} {}}
    }
    dsr_top {
        {"scan enable" {^port (scan_en|test_mode)$} {}}
        {"output convergence" {} {^port ref_}}
        {"boundary in" {^port } {}}
        {"boundary out" {} {^port }}
        {"partition to top" {^block } {}}
        {"top to partition" {} {^block }}
        {"clock gate enable" {} {^gate }}
        {"descriptor queue" {} {u_desc_queue\.}}
        {"other" {} {}}
    }
}

# Name a path's end: port, macro pin or register
proc point_name {point} {
    set object [get_property $point pin]
    if {[get_ports -quiet [get_full_name $object]] ne ""} {
        return "port [get_full_name $object]"
    }
    set cell [get_cells -of_objects $object]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[string match fakeram* $master]} {
        return "sram $name"
    }
    if {[string match dsr_* $master]} {
        return "block $name"
    }
    if {[string match ICG* $master]} {
        return "gate $name"
    }
    return $name
}

proc classify {level start end} {
    foreach rule [dict get $::class_rules $level] {
        lassign $rule class start_pattern end_pattern
        if {($start_pattern eq "" || [regexp -- $start_pattern $start])
                && ($end_pattern eq "" || [regexp -- $end_pattern $end])} {
            return $class
        }
    }
    error "path-classes: no class for $start to $end"
}

# Load the layout on sign-off's extraction at SS with the func mode's constraints
read_db $::env(CLASS_DB)
read_corner_views
report_wns
set ::clock_tree_built 1
prepare_timing

# Read the wires ahead of the constraints, because the port budgets take
# their reference register from the clock arrivals
read_spef -corner slow $::env(CLASS_SPEF)
foreach sdc $::env(CLASS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "path-classes: $level, $::env(CLASS_DB) on $::env(CLASS_SPEF)"

# Take sign-off's endpoints under the limit with their slack, in ps. The
# timer here only names each one's startpoint, because the port budgets'
# reference register can differ between the two sessions.
set endpoints {}
set channel [open $::env(CLASS_SIGNOFF_TABLE)]
foreach line [split [read $channel] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
        continue
    }
    set slack [lindex $fields 4]
    set endpoint [lindex $fields 5]
    if {![string is double -strict $slack] || $endpoint eq ""} {
        error "path-classes: unreadable line in $::env(CLASS_SIGNOFF_TABLE): $line"
    }
    set slack [expr {$slack * 1000.0}]
    if {$slack < $slack_limit && (![dict exists $endpoints $endpoint] || $slack < [dict get $endpoints $endpoint])} {
        dict set endpoints $endpoint $slack
    }
}
close $channel
puts "path-classes: [dict size $endpoints] endpoints of sign-off under $slack_limit ps"

set table [open $out/paths.tsv w]
puts $table "class\tslack_ps\tstart\tend"
set classes [dict create]
dict for {endpoint slack} $endpoints {
    set pin [get_ports -quiet $endpoint]
    if {$pin eq ""} {
        set pin [get_pins -quiet $endpoint]
    }
    if {$pin eq ""} {
        error "path-classes: sign-off's endpoint $endpoint is not in the layout"
    }
    set path [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
    if {[llength $path] != 1} {
        error "path-classes: no path to $endpoint"
    }
    set points [get_property $path points]
    set start [point_name [lindex $points 0]]
    set end [point_name [lindex $points end]]
    set class [classify $level $start $end]
    puts $table [format "%s\t%.1f\t%s\t%s" $class $slack $start $end]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0.0 1e9]
    }
    lassign [dict get $classes $class] count total worst
    dict set classes $class [list [incr count] [expr {$total + min($slack, 0.0)}] [expr {min($worst, $slack)}]]
}
close $table

# Summarize, worst class first
set summary [open $out/classes.txt w]
set line [format "%-24s %9s %10s %10s" class endpoints "worst ps" "total ps"]
puts $line
puts $summary $line
set rows {}
dict for {class figures} $classes {
    lappend rows [list $class {*}$figures]
}
foreach row [lsort -real -index 3 $rows] {
    lassign $row class count total worst
    set line [format "%-24s %9d %10.1f %10.1f" $class $count $worst $total]
    puts $line
    puts $summary $line
}
close $summary
puts "path-classes: [dict size $endpoints] endpoints under $slack_limit ps in [dict size $classes] classes, $out/classes.txt"
