# Flat timing across the levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM_DIR)
set constraints_dir $::env(FLAT_CONSTRAINTS)
set sdc_prefix [expr {[info exists ::env(FLAT_SDC_PREFIX)] ? $::env(FLAT_SDC_PREFIX) : "dsr_top"}]
set skew_limit $::env(FLAT_SKEW_LIMIT)
set tag [string toupper $corner]
set run "flat $mode $corner"
set failures {}
set summary {}
set started [clock seconds]
file mkdir $out

proc progress {text} {
    global run started
    puts [format "%s: %s (%d s)" $run $text [expr {[clock seconds] - $started}]]
}

proc figure {name value} {
    global summary
    lappend summary "$name $value"
    puts "    $name $value"
}

proc fail {text} {
    global failures
    lappend failures $text
    puts "    FAIL $text"
}

proc finish {} {
    global out run failures summary
    if {[llength $failures]} {
        lappend summary "result FAIL"
    } else {
        lappend summary "result PASS"
    }
    set channel [open $out/summary.txt w]
    puts $channel [join $summary \n]
    close $channel
    if {[llength $failures]} {
        puts "$run: FAIL, [llength $failures] checks failed: [join $failures {; }]"
        exit 1
    }
    puts "$run: PASS"
    exit 0
}

# Stop on a Tcl error too, so that a broken step never reads as a pass
proc guarded {body} {
    if {[catch {uplevel 1 $body} message]} {
        fail "script error: $message"
        finish
    }
}

if {$mode ni {func shift shift_free skew}} {
    fail "unknown mode $mode"
    finish
}

# Read the kit's views at one corner
progress "reading the $tag views"
guarded {
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SEQ SIMPLE} {
            set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]]
            read_liberty [lindex $libs 0]
        }
    }
    set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

# Fail on the messages that a file raises, except those named
proc check_messages {log label {allowed {}}} {
    set channel [open $log]
    set complaints [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} [read $channel]]
    close $channel
    set counted {}
    foreach line $complaints {
        set known 0
        foreach pattern $allowed {
            if {[regexp $pattern $line]} {
                set known 1
            }
        }
        if {!$known} {
            puts "    $line"
            lappend counted $line
        }
    }
    if {[llength $counted]} {
        fail "[llength $counted] messages while $label ([file tail $log])"
    }
}

# Link the three netlists as one design. Tap cells have no timing view.
progress "linking $::env(FLAT_NETLIST_TOP) with its partitions"
guarded {
    log_begin $out/link.log
    read_verilog $::env(FLAT_NETLIST_LANE)
    read_verilog $::env(FLAT_NETLIST_ENCODER)
    read_verilog $::env(FLAT_NETLIST_TOP)
    link_design -hier dsr_top
    log_end
    check_messages $out/link.log "linking the netlists" {{LPN-0068} {STA-0198\].*TAPCELL_ASAP7_75t_R is neither}}
}

# Annotate the top and every partition instance with its own extraction
guarded {
    log_begin $out/read_spef.log
    set partition_spef [dict create dsr_lane $::env(FLAT_SPEF_LANE) dsr_encoder $::env(FLAT_SPEF_ENCODER)]
    read_spef $::env(FLAT_SPEF_TOP)
    set partitions {}
    foreach instance [get_cells * -filter "ref_name =~ dsr_*"] {
        set name [get_full_name $instance]
        set spef [dict get $partition_spef [get_property $instance ref_name]]
        if {[info exists ::env(FLAT_SPEF_$name)]} {
            set spef $::env(FLAT_SPEF_$name)
            puts "    $name takes $spef"
        }
        progress "reading $spef into $name"
        read_spef -path $name $spef
        lappend partitions $name
    }
    log_end
    check_messages $out/read_spef.log "reading the parasitics"
    figure partition_instances [llength $partitions]
    if {[llength $partitions] != 5} {
        fail "expected 5 partition instances, found [llength $partitions]"
    }
}

# Check the annotation. The extraction writes no net for some full-adder
# outputs that feed a neighbouring cell, for an input port that drives
# nothing, for the open output of an unused spare cell, nor for a net that
# a metal change left without loads, so those are listed and allowed.
guarded {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "no annotation count in the report"
        set unannotated 0
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no partial annotation count in the report"
        set partial 0
    }
    set others {}
    set loadless {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set port [get_ports -quiet $name]
        if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [regexp {(^|/)spare_\d+_\d+_[a-z]+/[A-Z]+$} $name]
            && [llength [get_nets -quiet -of_objects $pin]] == 0} {
            continue
        }
        if {$pin ne "" && [string match FAx1_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {$pin ne "" && [llength [get_nets -quiet -of_objects $pin]] == 1} {
            set net [get_nets -of_objects $pin]
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                    && [llength [get_ports -quiet -of_objects $net]] == 0} {
                lappend loadless $name
                continue
            }
        }
        lappend others $name
    }
    set channel [open $out/unannotated.txt w]
    puts $channel $annotation
    close $channel
    figure unannotated_drivers $unannotated
    figure unannotated_drivers_not_adder [llength $others]
    figure drivers_without_loads [llength $loadless]
    if {[llength $loadless]} {
        puts "flat: [llength $loadless] drivers of nets without loads: [join [lrange $loadless 0 9] { }]"
    }
    figure partially_annotated_drivers $partial
    if {[llength $others] || $partial} {
        fail "[llength $others] unannotated and $partial partially annotated drivers beyond the adder outputs (unannotated.txt)"
    }
}

proc in_level {name} {
    global partitions
    foreach partition $partitions {
        if {[string match $partition/* $name]} {
            return $partition
        }
    }
    return top
}

# Port budgets count from the register nearest the mean clock arrival, as
# at_mean_arrival of sign-off's helper picks it. Sign-off times the top with
# its partitions as macros, so only the top's own registers count: the
# partitions' registers, SRAMs and clock gates are left out here too.
set reference_pins [dict create]

proc at_mean_arrival {clock} {
    global reference_pins
    if {![dict exists $reference_pins $clock]} {
        set_propagated_clock [all_clocks]
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            if {[in_level $name] ne "top" || [string match fakeram* [get_property $cell ref_name]]} continue
            if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
            if {[llength [get_property $pin clocks]] != 1} {
                error "$name takes more than one clock"
            }
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
                error "$name has no arrival of $clock"
            }
            lappend arrivals [list $name $pin [expr {($late + $early) / 2.0}]]
        }
        if {![llength $arrivals]} {
            error "no register of the top takes $clock"
        }
        set total 0.0
        foreach entry $arrivals {
            set total [expr {$total + [lindex $entry 2]}]
        }
        set mean [expr {$total / [llength $arrivals]}]
        set ranked [lmap entry $arrivals { linsert $entry 0 [expr {abs([lindex $entry 2] - $mean)}] }]
        set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
        dict set reference_pins $clock [lindex $nearest 2]
        figure reference_${clock}_registers [llength $arrivals]
        figure reference_${clock}_mean [format %.2f $mean]
        figure reference_${clock}_pin [lindex $nearest 1]
        figure reference_${clock}_arrival [format %.2f [lindex $nearest 3]]
    }
    return [list -clock $clock -reference_pin [dict get $reference_pins $clock]]
}

# Copy the constraints with the line that sources sign-off's helper left
# out, so that the procedure above sets the reference. The shift mode with
# the scan controls free also loses the case analysis on them.
guarded {
    set copy_dir $out/sdc
    file mkdir $copy_dir
    set helper_lines 0
    foreach sdc [glob $constraints_dir/*.sdc] {
        set channel [open $sdc]
        set text [read $channel]
        close $channel
        incr helper_lines [regsub -all -line {^[ \t]*source[ \t]+/opt/signoff/sdc\.tcl[ \t]*$} $text "" text]
        if {$mode eq "shift_free"} {
            foreach port {scan_en test_mode} {
                set pattern "^\[ \t\]*set_case_analysis\[ \t\]+1\[ \t\]+\\\[get_ports\[ \t\]+$port\\\]\[ \t\]*$"
                incr removed($port) [regsub -all -line $pattern $text "" text]
            }
        }
        set channel [open $copy_dir/[file tail $sdc] w]
        puts -nonewline $channel $text
        close $channel
    }
    figure helper_lines_removed $helper_lines
    if {$helper_lines == 0} {
        fail "no line sourcing sign-off's helper found in $constraints_dir"
    }
    if {$mode eq "shift_free"} {
        foreach port {scan_en test_mode} {
            figure case_analysis_removed_$port $removed($port)
            if {$removed($port) == 0} {
                fail "no case analysis on $port found to remove"
            }
        }
    }
    switch $mode {
        func - skew {
            set sdc_files [list $copy_dir/$sdc_prefix.sdc $copy_dir/dsr_top_func.sdc]
        }
        shift - shift_free {
            set sdc_files [list $copy_dir/${sdc_prefix}_shift.sdc]
        }
    }
}

# Read the constraints behind the routed tree. Build the graph first, and
# fail on any message that the constraints raise.
guarded {
    report_wns
    set sdc_log $out/read_sdc.log
    log_begin $sdc_log
    foreach sdc $sdc_files {
        progress "reading $sdc"
        read_sdc $sdc
    }
    log_end
    check_messages $sdc_log "reading the constraints"
    set_propagated_clock [all_clocks]
    if {[namespace exists ::clock_arrival]} {
        fail "the constraints sourced sign-off's helper, so its reference stands"
    }
    foreach clock {core_clk ring_clk} {
        if {![dict exists $reference_pins $clock]} {
            fail "no port budget counts from $clock"
        }
    }
}

# Hold the functional clock to the speed grade's period, where one is given
if {[info exists ::env(FLAT_CORE_PERIOD)] && $mode in {func skew}} {
    guarded {
        set period [get_property [get_clocks core_clk] period]
        figure core_clk_period [format %.1f $period]
        if {abs($period - $::env(FLAT_CORE_PERIOD)) > 0.5} {
            fail [format "core_clk period %.1f ps where the grade has %s ps" $period $::env(FLAT_CORE_PERIOD)]
        }
    }
}

# Double the derate on the SRAMs, as each partition's own constraints do,
# because their Liberty is a typical view at every corner
guarded {
    set sram_lib_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
    set_timing_derate -early -cell_delay 0.90 $sram_lib_cells
    set_timing_derate -late -cell_delay 1.10 $sram_lib_cells
}

# Worst slack of the paths that the options select, or "none"
proc worst_slack {delay args} {
    set worst none
    foreach path [find_timing_paths -path_delay $delay {*}$args] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "none"} {
        set worst [format %.1f $worst]
    }
    return $worst
}

# Time the mode
if {$mode ne "skew"} {
    guarded {
        progress "timing"
        report_worst_slack -max -digits 1
        set partition_pins [get_pins -of_objects [get_cells $partitions]]
        set register_clock_pins [all_registers -clock_pins]
        set register_data_pins [all_registers -data_pins]
        foreach {delay name} {max setup min hold} {
            set all [worst_slack $delay]
            set registers [worst_slack $delay -from $register_clock_pins -to $register_data_pins]
            set crossing [worst_slack $delay -from $register_clock_pins -through $partition_pins -to $register_data_pins]
            set inputs [worst_slack $delay -from [all_inputs -no_clocks]]
            set outputs [worst_slack $delay -to [all_outputs]]
            figure ${name}_wns $all
            figure ${name}_wns_register_to_register $registers
            figure ${name}_wns_across_partition_pins $crossing
            figure ${name}_wns_from_inputs $inputs
            figure ${name}_wns_to_outputs $outputs
            figure ${name}_tns [format %.1f [total_negative_slack -$delay]]
            figure ${name}_violating_endpoints [sta::endpoint_violation_count $delay]
            set groups [list "over all paths" $all "between registers" $registers "across partition pins" $crossing \
                "from the input ports" $inputs "to the output ports" $outputs]
            foreach {label value} $groups {
                if {$value eq "none"} {
                    fail "no $name path timed $label"
                }
            }

            # Judge every path, and name the group that misses: between
            # registers, across the levels too, and the port paths against
            # the top's own reference register
            foreach {label value} $groups {
                if {$value ne "none" && $value < 0} {
                    fail "$name slack $value ps $label"
                }
            }
        }

        # Write the worst port paths
        with_output_to_variable text {
            foreach delay {max min} {
                report_checks -path_delay $delay -from [all_inputs -no_clocks] -group_path_count 5 -sort_by_slack \
                    -fields {slew cap fanout} -digits 1
                report_checks -path_delay $delay -to [all_outputs] -group_path_count 5 -sort_by_slack \
                    -fields {slew cap fanout} -digits 1
            }
        }
        set channel [open $out/port_paths.rpt w]
        puts $channel $text
        close $channel

        # Write the worst paths of each group
        with_output_to_variable text {
            report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
        }
        set channel [open $out/setup_paths.rpt w]
        puts $channel $text
        close $channel
        with_output_to_variable text {
            report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1
        }
        set channel [open $out/hold_paths.rpt w]
        puts $channel $text
        close $channel
    }

    # Find registers with no clock at their clock pin
    guarded {
        progress "checking register clock pins"
        set unclocked {}
        set unclocked_scan {}
        foreach pin $register_clock_pins {
            if {[get_property $pin clocks] ne ""} continue
            set name [get_full_name $pin]
            lappend unclocked $name
            if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend unclocked_scan $name
            }
        }
        set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
        figure register_clock_pins [llength $register_clock_pins]
        figure scan_flops [llength $scan_cells]
        figure unclocked_registers [llength $unclocked]
        figure unclocked_scan_flops [llength $unclocked_scan]
        set by_level {}
        foreach name $unclocked_scan {
            dict incr by_level [in_level $name]
        }
        dict for {level number} $by_level {
            figure unclocked_scan_flops_$level $number
        }
        set channel [open $out/unclocked.txt w]
        puts $channel [join $unclocked \n]
        close $channel
        if {[llength $scan_cells] == 0} {
            fail "no scan flops found"
        }
        if {$mode eq "shift_free" && [llength $unclocked_scan]} {
            fail "[llength $unclocked_scan] scan flops without a clock (unclocked.txt)"
        }
    }
    progress "done"
    finish
}

# Clock arrival at every register of all levels
guarded {
    progress "reading clock arrivals"
    set core_pins {}
    set sram_pins {}
    set bad {}
    foreach pin [all_registers -clock_pins -rise_clock core_clk] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set name [get_full_name $pin]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
            lappend bad $name
            continue
        }
        set entry [list $name [in_level $name] $late $early]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend sram_pins $entry
        } else {
            lappend core_pins $entry
        }
    }
    set ring_pins {}
    foreach pin [all_registers -clock_pins -rise_clock ring_clk] {
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $late] || abs($late) > 1e6} {
            lappend bad [get_full_name $pin]
            continue
        }
        lappend ring_pins [list [get_full_name $pin] top $late [get_property $pin arrival_min_rise]]
    }
    figure core_register_clock_pins [llength $core_pins]
    figure sram_clock_pins [llength $sram_pins]
    figure ring_register_clock_pins [llength $ring_pins]
    figure registers_without_arrival [llength $bad]
    if {[llength $bad]} {
        fail "[llength $bad] register clock pins without a rising clock arrival"
    }
    if {![llength $core_pins]} {
        fail "no core_clk register found"
        finish
    }
}

# Spread of late arrivals, by level and over all levels
proc spread {label entries {index 2}} {
    set sorted [lsort -real -index $index $entries]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry $index]}]
    }
    figure ${label}_min [format %.1f [lindex $low $index]]
    figure ${label}_max [format %.1f [lindex $high $index]]
    figure ${label}_mean [format %.1f [expr {$total / [llength $entries]}]]
    figure ${label}_spread [format %.1f [expr {[lindex $high $index] - [lindex $low $index]}]]
    return [list $low $high]
}

guarded {
    set levels [dict create]
    foreach entry $core_pins {
        dict lappend levels [lindex $entry 1] $entry
    }
    foreach level [lsort [dict keys $levels]] {
        figure core_${level}_registers [llength [dict get $levels $level]]
        spread core_$level [dict get $levels $level]
    }
    lassign [spread core_all $core_pins] low high
    figure core_all_early_spread [format %.1f [expr {[lindex [lsort -real -index 3 $core_pins] end 3] - [lindex [lsort -real -index 3 $core_pins] 0 3]}]]
    figure worst_pair_earliest "[lindex $low 0] [format %.1f [lindex $low 2]]"
    figure worst_pair_latest "[lindex $high 0] [format %.1f [lindex $high 2]]"
    if {[llength $sram_pins]} {
        spread sram $sram_pins
        spread core_and_sram [concat $core_pins $sram_pins]
    }
    if {[llength $ring_pins]} {
        spread ring $ring_pins
    }

    # Write every arrival for the record
    set channel [open $out/arrivals.txt w]
    puts $channel "# pin level late_ps early_ps"
    foreach entry [concat $core_pins $sram_pins $ring_pins] {
        puts $channel $entry
    }
    close $channel

    set core_spread [expr {[lindex $high 2] - [lindex $low 2]}]
    figure skew_limit $skew_limit
    if {$core_spread > $skew_limit} {
        fail [format "core_clk skew across the levels %.1f ps over %s ps, from %s to %s" \
            $core_spread $skew_limit [lindex $low 0] [lindex $high 0]]
    }
}
progress "done"
finish
