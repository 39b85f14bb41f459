# Checks of a rerouted layout

source [file dirname [info script]]/load.tcl
set def $::env(METAL_DEF_OUT)
set scratch $results/metal_route
file mkdir $scratch

# Read the views and the rerouted layout
read_physical_views
read_def $def
set block [ord::get_db_block]

# Load the router's own commands
if {![info exists ::env(FLOW_TOOL_SETUP)] || $::env(FLOW_TOOL_SETUP) eq ""} {
    error "metal_check: FLOW_TOOL_SETUP is not set"
}
foreach setup $::env(FLOW_TOOL_SETUP) {
    source $setup
}

# Check the placement
check_placement -verbose

# Check every wire against the router's rules
file delete $scratch/check_drc.rpt
drt::check_drc -output_file $scratch/check_drc.rpt
if {![file exists $scratch/check_drc.rpt]} {
    error "metal_check: the router wrote no $scratch/check_drc.rpt"
}
set channel [open $scratch/check_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel

# Check antennas and the wiring of every net
set antennas [check_antennas -report_file $scratch/check_antenna.rpt]
log_begin $scratch/check_wiring.log
set faults [flow_check_wiring]
log_end

# Accept dead ends on the nets trimmed back from a lost pin, whose stubs
# on the upper layers must stay
set trimmed {}
set joins {}
if {[info exists ::env(METAL_PLAN)]} {
    set channel [open $::env(METAL_PLAN)]
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "trimmed"} {
            lappend trimmed [lindex $line 1]
        } elseif {[lindex $line 0] eq "branch"} {
            dict lappend joins [lindex $line 1] [lrange $line 4 8]
        }
    }
    close $channel
}

# Accept a dead end or an overlap of a kept net inside the place where a
# new branch joins it, 0.1 um around the join. The branch lands on the kept
# wire there, and sign-off's trace judges only opens and shorts.
proc at_join {net layer x y} {
    global joins
    if {![dict exists $joins $net]} {
        return 0
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach box [dict get $joins $net] {
        lassign $box join_layer x1 y1 x2 y2
        if {$join_layer eq $layer && $x * $units >= $x1 - 100 && $x * $units <= $x2 + 100
                && $y * $units >= $y1 - 100 && $y * $units <= $y2 + 100} {
            return 1
        }
    }
    return 0
}
set channel [open $scratch/check_wiring.log]
set stubs 0
foreach {line kind net layer x y} [regexp -all -inline -line {^(\w+) (\S+) (\S+) \(([-\d.]+), ([-\d.]+)\).*$} [read $channel]] {
    if {$kind eq "DeadEnd" && $net in $trimmed} {
        puts "metal_check: accepted stub $line"
        incr stubs
    } elseif {$kind in {DeadEnd Overlap} && [at_join $net $layer $x $y]} {
        puts "metal_check: accepted join $line"
        incr stubs
    }
}
close $channel
set faults [expr {$faults - $stubs}]

# Check that every listed net with two or more pins has wire
set channel [open $::env(METAL_NETS)]
set unrouted {}
set listed 0
foreach name [split [read $channel] \n] {
    set name [string trim $name]
    if {$name eq "" || [string index $name 0] eq "#"} {
        continue
    }
    incr listed
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal_check: listed net $name is not in $def"
    }
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals >= 2 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
close $channel

puts "metal_check: $markers router markers, $antennas antenna violations,\
    $faults wiring faults, [llength $unrouted] of $listed listed nets unrouted"
if {$markers > 0 || $antennas > 0 || $faults > 0 || [llength $unrouted] > 0} {
    error "metal_check: FAIL $def (see $scratch/check_drc.rpt)"
}
puts "metal_check: PASS $def"
