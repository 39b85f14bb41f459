# Port budget references of the top

source [file join [file dirname [info script]] .. flow load.tcl]
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_REFERENCE)
proc progress {text} {
    global mode corner
    puts "reference $mode $corner: $text"
    flush stdout
}

# Read the timing views of the corner
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}

# Read the final layout as DEF, which this timer takes, and its extraction
read_physical_views
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Find the register nearest the mean clock arrival of a clock: the mean
# over every register that the clock's rising edge triggers, each at the
# midpoint of its early and late arrival. Partitions and clock gates are no
# registers of the tree.
proc nearest_register {clock_name} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set clock [get_clocks $clock_name]
    if {[lindex [$clock waveform] 0] != 0} {
        error "reference: $clock_name does not rise at 0"
    }

    # Stop on registers that this measure does not cover
    set falling [all_registers -fall_clock $clock_name -clock_pins]
    set latches [all_registers -rise_clock $clock_name -level_sensitive -clock_pins]
    foreach pin [concat $falling $latches] {
        if {![clock_gate_pin $pin]} {
            error "reference: [get_full_name $pin] is clocked by the falling edge of $clock_name or is a latch"
        }
    }

    set latency {}
    foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
        set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
        if {[$master isBlock] || [clock_gate_pin $pin]} {
            continue
        }
        if {[llength [get_property $pin clocks]] != 1} {
            error "reference: [get_full_name $pin] is reached by more than one clock"
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late - $early) > 1e6} {
            error "reference: [get_full_name $pin] has no arrival of $clock_name"
        }
        dict set latency [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    if {[dict size $latency] == 0} {
        error "reference: $clock_name reaches no register"
    }

    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
    set ranked {}
    dict for {name time} $latency {
        lappend ranked [list [expr {abs($time - $mean)}] $name $time]
    }
    set ranked [lsort -real -index 0 [lsort -index 1 $ranked]]
    set by_time [lsort -real -index 2 $ranked]
    return [list $mean [dict size $latency] [lindex $ranked 0] [lindex $by_time 0] [lindex $by_time end]]
}

proc clock_gate_pin {pin} {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            return 1
        }
    }
    return 0
}

# Stand in for the sign-off helper while the mode's constraints are read,
# so that each reference is measured where the constraints ask for it,
# with the clocks, derates, case analysis and port drivers set so far
set measured {}
proc at_mean_arrival {clock_name} {
    global measured
    lassign [nearest_register $clock_name] mean count nearest earliest latest
    set register [lindex $nearest 1]
    if {[dict exists $measured $clock_name] && [lindex [dict get $measured $clock_name] 0] ne $register} {
        error "reference: $clock_name takes [lindex [dict get $measured $clock_name] 0] and then $register in one mode"
    }
    dict set measured $clock_name [list $register [lindex $nearest 2] $mean $count \
        [lindex $earliest 1] [lindex $earliest 2] [lindex $latest 1] [lindex $latest 2]]
    progress "$clock_name from $register at [format %.3f [lindex $nearest 2]] ps, mean [format %.3f $mean] ps of $count registers"
    return [list -clock $clock_name -reference_pin [get_pins $register]]
}

# Copy the mode's constraints without the helper, and read them
set sdc_dir [file dirname $out]/[file rootname [file tail $out]]_sdc
file delete -force $sdc_dir
file mkdir $sdc_dir
set first [lindex $::env(HANDOFF_MODE_SDC) 0]
foreach sdc [glob [file dirname $first]/*.sdc] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $text {} text
    set channel [open $sdc_dir/[file tail $sdc] w]
    puts -nonewline $channel $text
    close $channel
}
foreach sdc $::env(HANDOFF_MODE_SDC) {
    progress "reading $sdc"
    source $sdc_dir/[file tail $sdc]
}
if {[dict size $measured] == 0} {
    error "reference: the constraints of $mode ask for no reference"
}

# Write one line a clock
set channel [open $out.new w]
puts $channel "# clock register latency_ps mean_ps registers earliest earliest_ps latest latest_ps"
dict for {clock_name values} $measured {
    lassign $values register time mean count earliest earliest_time latest latest_time
    puts $channel [join [list $clock_name $register [format %.4f $time] [format %.4f $mean] $count \
        $earliest [format %.4f $earliest_time] $latest [format %.4f $latest_time]] \t]
}
close $channel
file rename -force $out.new $out
progress "wrote $out"
