# Flow timing against sign-off

source [file dirname [file normalize [info script]]]/../flow/corners.tcl
set signoff_run $::env(CORRELATE_SIGNOFF)
set mode $::env(CORRELATE_MODE)
set path_count $::env(CORRELATE_PATHS)
set limit $::env(CORRELATE_LIMIT)

# Each check: the flow's corner, sign-off's corner, the side and its report
set checks {
    {slow SS max setup.rpt}
    {fast FF min hold.rpt}
}

# Read sign-off's slacks of every endpoint from its table, one a path group, in ps
proc signoff_slacks {table side} {
    if {![file readable $table]} {
        error "correlate: no sign-off table $table"
    }
    set channel [open $table]
    set slacks {}
    foreach line [split [read $channel] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
            continue
        }
        lassign $fields - - role port slack endpoint
        if {![string is double -strict $slack] || $endpoint eq ""} {
            error "correlate: unreadable line in $table: $line"
        }
        dict lappend slacks $endpoint [expr {$slack * 1000.0}]
    }
    close $channel
    if {[dict size $slacks] == 0} {
        error "correlate: no $side slack in $table"
    }
    return $slacks
}

# Read the paths of sign-off's report as endpoint pin and slack in ps
proc report_paths {report} {
    if {![file readable $report]} {
        error "correlate: no sign-off report $report"
    }
    set channel [open $report]
    set lines [split [read $channel] \n]
    close $channel
    set paths {}
    set previous ""
    set endpoint ""
    foreach line $lines {
        # The arrival's line comes again in the summary of each path
        if {[regexp {^\s+[-0-9.]+\s+data arrival time} $line] && $endpoint eq ""} {
            if {![regexp {[v^] (\S+) \(} $previous -> endpoint]} {
                error "correlate: no endpoint before the arrival in $report: $previous"
            }
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)} $line -> slack]} {
            if {$endpoint eq ""} {
                error "correlate: a slack without an endpoint in $report"
            }
            lappend paths [list $endpoint [expr {$slack * 1000.0}]]
            set endpoint ""
        }
        if {[string trim $line] ne ""} {
            set previous $line
        }
    }
    if {[llength $paths] == 0} {
        error "correlate: no path read from $report"
    }
    return $paths
}

# Take the worst endpoints, after checking the report against the table
set worst {}
foreach check $checks {
    lassign $check corner tag side report
    set folder $signoff_run/timing/$mode/$tag
    set slacks [signoff_slacks $folder/sta.tsv $side]
    foreach path [report_paths $folder/$report] {
        lassign $path endpoint slack
        set found 0
        if {[dict exists $slacks $endpoint]} {
            foreach listed [dict get $slacks $endpoint] {
                if {abs($listed - $slack) <= 0.1} {
                    set found 1
                }
            }
        }
        if {!$found} {
            error "correlate: $report has $endpoint at [format %.1f $slack] ps, which the table of that run does not"
        }
    }
    set ranked {}
    dict for {endpoint listed} $slacks {
        lappend ranked $endpoint [tcl::mathfunc::min {*}$listed]
    }
    set ranked [lsort -real -stride 2 -index 1 $ranked]
    dict set worst $corner [lrange $ranked 0 [expr {2 * $path_count - 1}]]
    puts "correlate: $tag $side, [dict size $slacks] endpoints, worst [format %.1f [lindex $ranked 1]] ps, report agrees"
}

# Load the layout with both corners
read_db $::env(CORRELATE_DB)
read_corner_views
report_wns
set ::clock_tree_built 1
prepare_timing

# Time on the routed stages' extraction, or on a given SPEF file, which
# tells the extraction from the timer
proc load_parasitics {} {
    global corner_tags
    if {[info exists ::env(CORRELATE_SPEF)] && $::env(CORRELATE_SPEF) ne ""} {
        foreach corner [dict keys $corner_tags] {
            read_spef -corner $corner $::env(CORRELATE_SPEF)
        }
        puts "correlate: parasitics from $::env(CORRELATE_SPEF)"
    } else {
        read_routed_parasitics correlate
        puts "correlate: parasitics from the routed stages' extraction"
    }
}

# Read sign-off's constraints of the mode on extracted wires, because the
# port budgets take their reference register from the arrivals at hand
load_parasitics
foreach sdc $::env(CORRELATE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
load_parasitics

# Time each endpoint and compare
set failures 0
set largest 0.0
foreach check $checks {
    lassign $check corner tag side
    puts ""
    puts [format "%-56s %10s %10s %8s" "$tag $side endpoint" sign-off flow difference]
    foreach {endpoint signoff_slack} [dict get $worst $corner] {
        set object [get_pins -quiet $endpoint]
        if {$object eq ""} {
            set object [get_ports -quiet $endpoint]
        }
        if {$object eq ""} {
            error "correlate: the layout has no pin or port $endpoint"
        }
        set flow_slack ""
        foreach path [find_timing_paths -to $object -path_delay $side -scene $corner \
                -group_path_count 100 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$flow_slack eq "" || $slack < $flow_slack} {
                set flow_slack $slack
            }
        }
        if {$flow_slack eq ""} {
            error "correlate: no $side path to $endpoint at $corner"
        }
        set difference [expr {$flow_slack - $signoff_slack}]
        set largest [expr {max($largest, abs($difference))}]
        set mark ""
        if {abs($difference) > $limit} {
            set mark " over"
            incr failures
        }
        puts [format "%-56s %10.1f %10.1f %8.1f%s" $endpoint $signoff_slack $flow_slack $difference $mark]
    }
}

puts ""
puts "correlate: $level largest difference [format %.1f $largest] ps, limit $limit ps, $failures over"
if {$failures > 0} {
    exit 1
}
