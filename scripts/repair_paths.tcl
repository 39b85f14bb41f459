# Paths behind the repair cells

set level $::env(REPAIR_LEVEL)
set out $::env(REPAIR_OUT)
file mkdir $out

proc progress {text} {
    global level
    puts "repair-paths: $level: $text"
}

# Stop on a Tcl error too, so that a broken step never leaves a partial report
proc guarded {body} {
    if {[catch {uplevel 1 $body} message]} {
        puts "repair-paths: FAIL: $message"
        exit 1
    }
}

# Read the layout with the slow and the fast views
progress "reading $::env(REPAIR_DEF)"
guarded {
    foreach lef $::env(REPAIR_LEFS) {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $::env(REPAIR_LIBS_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(REPAIR_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
    read_def $::env(REPAIR_DEF)
}

# Read the flow's constraints on the built tree, as repair saw them. Any
# message while reading them ends the run.
progress "reading the constraints"
guarded {
    set ::clock_tree_built 1
    log_begin $out/read_sdc.log
    foreach sdc $::env(REPAIR_SDC) {
        read_sdc $sdc
    }
    log_end
    set channel [open $out/read_sdc.log]
    set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $channel]]
    close $channel
    if {[llength $complaints] > 0} {
        puts [join $complaints \n]
        error "[llength $complaints] messages while reading the constraints"
    }
    set_propagated_clock [all_clocks]
    read_spef $::env(REPAIR_SPEF)

    # Drivers of nets without loads have no extraction; more than a few
    # hundredths of the cells without it means the wrong file
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no parasitic annotation report"
    }
    set cells [llength [get_cells *]]
    progress "$unannotated of $cells cells drive no extracted net"
    if {$unannotated > 0.01 * $cells} {
        error "$unannotated drivers without parasitics"
    }
}

# Look up a pin or port by its exact name. The timer reads brackets in a
# pattern as a bit of a bus pin but as a character class in an instance
# name, so escape them in the instance name only.
proc find_object {name} {
    set escape {\[ \\\[ \] \\\] * \\* ? \\?}
    set divider [string last / $name]
    if {$divider < 0} {
        set found [get_ports -quiet $name]
    } else {
        set instance [string map $escape [string range $name 0 [expr {$divider - 1}]]]
        set found [get_pins -quiet $instance/[string range $name [expr {$divider + 1}] end]]
    }
    foreach object $found {
        if {[get_full_name $object] eq $name} {
            return $object
        }
    }
    error "no pin or port is named $name"
}

# Worst hold paths at each corner through the first buffer of each chain,
# several to an endpoint, so that chains that meet at a gate are all seen,
# and the capture clock arrival at every register
progress "tracing hold paths"
guarded {
    set channel [open $::env(REPAIR_HOLD_PINS)]
    set heads [lmap name [split [string trim [read $channel]] \n] {find_object $name}]
    close $channel
    set hold [open $out/hold.tsv w]
    set clocks [open $out/clocks.tsv w]
    foreach scene {slow fast} {
        set paths [find_timing_paths -path_delay min -scenes $scene -through $heads -group_path_count 10000000 \
            -endpoint_path_count $::env(REPAIR_HOLD_PATHS) -unique_paths_to_endpoint]
        foreach end $paths {
            set points {}
            foreach point [get_property $end points] {
                lappend points [get_full_name [$point pin]] [$point arrival]
            }
            puts $hold [join [list $scene [$end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] [join $points " "]] \t]
        }
        progress "$scene: [llength $paths] hold paths through [llength $heads] chains"

        set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
        foreach end $paths {
            if {![$end is_output_delay]} {
                puts $clocks [join [list $scene [get_full_name [get_property $end endpoint]] [$end target_clk_delay]] \t]
            }
        }
    }
    close $hold
    close $clocks
}

# Worst setup paths at the slow corner through the drivers of the buffered
# nets and through the rebuilt gates, several to an endpoint
progress "tracing setup paths"
guarded {
    set channel [open $::env(REPAIR_SETUP_PINS)]
    set cells [lmap name [split [string trim [read $channel]] \n] {find_object $name}]
    close $channel
    set paths [find_timing_paths -path_delay max -scenes slow -through $cells -group_path_count 10000000 \
        -endpoint_path_count $::env(REPAIR_SETUP_PATHS) -unique_paths_to_endpoint]
    set channel [open $out/setup.tsv w]
    foreach end $paths {
        set pins [lmap pin [[$end path] pins] {get_full_name $pin}]
        puts $channel [join [list [$end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [join $pins " "]] \t]
    }
    close $channel
    progress "[llength $paths] setup paths through [llength $cells] cells"
}
progress "done"
