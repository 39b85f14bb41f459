# Port timing of a layout for its timing models

source [file join [file dirname [file normalize [info script]]] .. flow load.tcl]
set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
set tag [string toupper $corner]
set run "models $view $corner"
set started [clock seconds]
file mkdir $out

proc progress {text} {
    global run started
    puts [format "%s: %s (%d s)" $run $text [expr {[clock seconds] - $started}]]
}

# Stop on any Tcl error, so that a broken step never reads as a pass
proc guarded {body} {
    global run
    if {[catch {uplevel 1 $body} message]} {
        puts "$run: FAIL, $message"
        exit 1
    }
}

# Read the kit's views of one corner, as the view writers do
progress "reading the $tag views"
guarded {
    foreach flavor $threshold_flavors {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]]
            read_liberty [lindex $libs 0]
        }
    }
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    read_physical_views
}

# Link the level with its partitions' own netlists, so that a top is timed
# flat on its layout and not on the partitions' models
set partitions [expr {[info exists ::env(MODEL_PARTITIONS)] ? $::env(MODEL_PARTITIONS) : {}}]
progress "linking $::env(MODEL_NETLIST)"
guarded {
    foreach {design netlist spef} $partitions {
        read_verilog $netlist
    }
    read_verilog $::env(MODEL_NETLIST)
    if {[llength $partitions]} {
        link_design -hier $level
    } else {
        link_design $level
    }
}

# Annotate the level and each partition instance with its own extraction
guarded {
    progress "reading $::env(MODEL_SPEF)"
    read_spef $::env(MODEL_SPEF)
    # Linking names the copies after the first by their instance, as
    # dsr_lane_u_lane1
    set instances 0
    foreach instance [get_cells *] {
        set reference [get_property $instance ref_name]
        foreach {design netlist spef} $partitions {
            if {$reference eq $design || [string match ${design}_u_* $reference]} {
                read_spef -path [get_full_name $instance] $spef
                incr instances
            }
        }
    }
    if {[llength $partitions]} {
        progress "read partition extractions into $instances instances"
        if {$instances != $::env(MODEL_PARTITION_INSTANCES)} {
            error "found $instances partition instances, expected $::env(MODEL_PARTITION_INSTANCES)"
        }
    }
}

# Read the constraints behind the routed tree, with their port drivers and
# loads, and the view writer's timer settings
guarded {
    report_wns
    set ::clock_tree_built 1
    read_constraints
    prepare_timing
    set_propagated_clock [all_clocks]

    # Double the derate on the partitions' SRAMs, as their own constraints
    # do, because their Liberty is a typical view at every corner
    if {[llength $partitions]} {
        set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
        set_timing_derate -early -cell_delay 0.90 $sram_cells
        set_timing_derate -late -cell_delay 1.10 $sram_cells
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Time without reconvergence pessimism removal. The port delays count
    # from a register's clock pin, which shares the tree with the capturing
    # registers, and the credit for that would otherwise pick another worst
    # path than the model's arcs, which run from pin to pin.
    set ::sta_crpr_enabled 0
}

# Clock ports, and the launching edge of each clock, which must be at 0
set clock_ports {}
guarded {
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set rise [lindex [$clock waveform] 0]
        if {$rise != 0} {
            error "clock $name rises at [sta::time_sta_ui $rise] ps, not at 0"
        }
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] $name
        }
    }
    progress "clocks [dict values $clock_ports] at ports [dict keys $clock_ports]"
}

# Read a path report with its clock paths expanded. Returns a dict with the
# launch and capture sections' pin lines as {pin time edge}, the check's
# own time as it comes off the required time, and the kind of end.
proc read_path {options} {
    with_output_to_variable text {
        report_checks {*}$options -format full_clock_expanded -fields input_pin -digits 4 -no_line_splits
    }
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    set path [dict create launch {} capture {} kind check clock_edge rise startpoint ""]
    set section launch
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
            set section capture
        } elseif {[regexp {^\s*-?[0-9.]+\s+data required time} $line]} {
            break
        } elseif {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
            dict set path startpoint $startpoint
        } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> time edge pin]} {
            dict lappend path $section [list $pin $time $edge]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold|recovery|removal) time} $line -> time]} {
            dict set path check_time $time
        } elseif {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+(max_delay|min_delay)\s*$} $line -> kind]} {
            dict set path kind $kind
        } elseif {$section eq "capture" && [regexp {clock \S+ \((rise|fall) edge\)} $line -> edge]} {
            dict set path clock_edge $edge
        }
    }
    if {[llength [dict get $path launch]] == 0} {
        error "no pin in the report of the path [join $options]"
    }
    return $path
}

# Time of a pin's line in one section of a read path
proc pin_time {path section pin} {
    foreach line [dict get $path $section] {
        if {[lindex $line 0] eq $pin} {
            return [lindex $line 1]
        }
    }
    error "no line of $pin in the $section path"
}

# Delay of the wire between a port and the pin next to it on the path, which
# the model lumps into the port's capacitance
proc port_wire {path port} {
    set lines [dict get $path launch]
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {[lindex $lines $index 0] eq $port} {
            set next [expr {$index == [llength $lines] - 1 ? $index - 1 : $index + 1}]
            return [format %.3f [expr {abs([lindex $lines $index 1] - [lindex $lines $next 1])}]]
        }
    }
    error "no line of $port in the launch path"
}

# Arrival at each clock port pin, late and early. The driver there delays
# it, and the delay drops out of the model's arcs, which count from the pin.
set clock_port_arrival {}
guarded {
    dict for {clock_port clock} $clock_ports {
        foreach delay {max min} {
            set path [read_path [list -from [get_clocks $clock] -to [get_clocks $clock] -path_delay $delay]]
            if {$path eq ""} {
                error "no path launched by $clock"
            }
            dict set clock_port_arrival $clock $delay [pin_time $path launch $clock_port]
        }
    }
}

# Clock delay from the clock port pin to a register's clock pin on the
# early or late side, in ps
proc clock_delay {pin clock delay} {
    global clock_port_arrival
    set value [get_property $pin arrival_${delay}_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $delay clock arrival at [get_full_name $pin]"
    }
    return [expr {$value - [dict get $clock_port_arrival $clock $delay]}]
}

proc port_slew {port delay edge} {
    set value [get_property $port slew_${delay}_$edge]
    if {![string is double -strict $value]} {
        error "no $delay $edge slew at [get_full_name $port]"
    }
    return $value
}

set table [open $out/ports.csv.partial w]
puts $table "port,direction,clock,edge,check,value,nominal,clock_slew,data_slew,load,port_wire,type,startpoint,endpoint"
set rows 0
set unreached {}

# Inputs: the setup and hold requirement against each clock port, from the
# worst path of each edge. The requirement is the data delay from the port
# pin plus the register's check, less the capture clock's delay from its
# own port pin, which is how the model's setup and hold arcs are defined.
# The drivers' delays at both ports drop out, and their slews stay. A path
# that a path delay bounds gets the same figure, with the clock delay to
# its register, since the model knows no other kind of arc.
progress "measuring the inputs"
guarded {
    foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
        if {[dict exists $clock_ports $port]} {
            continue
        }
        set found 0
        dict for {clock_port clock} $clock_ports {
            foreach edge {rise fall} {
                foreach {delay check capture} {max setup min min hold max} {
                    set options [list -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
                    set path [read_path $options]
                    if {$path eq ""} {
                        continue
                    }
                    set ends [find_timing_paths {*}$options]
                    set end [lindex $ends 0]
                    set endpoint [get_full_name [get_property $end endpoint]]
                    set last [lindex [dict get $path launch] end]
                    if {[llength $ends] != 1 || [lindex $last 0] ne $endpoint} {
                        error "the report and the path object of [join $options] end apart"
                    }
                    set data_delay [expr {[get_property $end arrival] - [pin_time $path launch $port]}]
                    set clock_pin [get_property $end endpoint_clock_pin]
                    set value ""
                    if {$clock_pin ne "" && [dict exists $path check_time]} {
                        set clock_delay [clock_delay $clock_pin $clock $capture]
                        if {$check eq "setup"} {
                            set value [expr {$data_delay - [dict get $path check_time] - $clock_delay}]
                        } else {
                            set value [expr {$clock_delay + [dict get $path check_time] - $data_delay}]
                        }
                        set value [format %.3f $value]
                    }
                    puts $table [join [list $port input $clock [dict get $path clock_edge]/$edge $check $value "" \
                        [format %.3f [port_slew [get_ports $clock_port] $capture rise]] \
                        [format %.3f [port_slew [get_ports $port] $delay $edge]] "" [port_wire $path $port] \
                        [dict get $path kind] $port $endpoint] ,]
                    incr rows
                    set found 1
                }
            }
        }
        if {!$found} {
            lappend unreached $port
        }
    }
}

# Clock-to-output delay of every output from each clock port, latest and
# earliest, at the load that the constraints give: {port clock edge delay}
# to {value clock_slew load port_wire kind startpoint}
proc output_delays {} {
    global clock_ports
    set found {}
    foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
        set load [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] max]
            + [sta::port_ext_wire_cap [get_ports $port] max])}]
        dict for {clock_port clock} $clock_ports {
            foreach edge {rise fall} {
                foreach delay {max min} {
                    set options [list -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $delay]
                    set path [read_path $options]
                    if {$path eq ""} {
                        continue
                    }
                    set last [lindex [dict get $path launch] end]
                    set first [lindex [dict get $path launch] 0]
                    if {[lindex $last 0] ne $port || [lindex $first 0] ne $clock_port} {
                        error "the path [join $options] runs from [lindex $first 0] to [lindex $last 0]"
                    }
                    set value [format %.3f [expr {[lindex $last 1] - [lindex $first 1]}]]
                    set startpoint [dict get $path startpoint]
                    dict set found [list $port $clock rise/$edge $delay] [list $value \
                        [format %.3f [port_slew [get_ports $clock_port] $delay rise]] [format %.3f $load] \
                        [port_wire $path $port] [string map {check output_delay} [dict get $path kind]] $startpoint]
                }
            }
        }
    }
    return $found
}

# Outputs: take each delay once with the constraints' derates, as the top
# sees the layout, and once without. The model's delay arcs are written
# without derates, because the top's own derates apply to them.
guarded {
    progress "measuring the outputs"
    set derated [output_delays]
    progress "measuring the outputs without derates"
    unset_timing_derate
    set nominal [output_delays]
    set measured {}
    dict for {key reading} $derated {
        lassign $key port clock edge delay
        dict set measured $port 1
        lassign $reading value clock_slew load wire kind startpoint
        set nominal_value [lindex [dict get $nominal $key] 0]
        puts $table [join [list $port output $clock $edge $delay $value $nominal_value $clock_slew "" $load \
            $wire $kind $startpoint $port] ,]
        incr rows
    }
    foreach object [all_outputs] {
        set port [get_full_name $object]
        if {![dict exists $measured $port]} {
            lappend unreached $port
        }
    }
}
close $table

set channel [open $out/unreached.txt w]
puts $channel [join $unreached \n]
close $channel
progress "wrote $rows port checks to $out/ports.csv, [llength $unreached] ports with none (unreached.txt)"
if {$rows == 0} {
    puts "$run: FAIL, no port check measured"
    exit 1
}
file rename -force $out/ports.csv.partial $out/ports.csv
puts "$run: measured"
