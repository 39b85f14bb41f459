# Port slacks of the hand-off constraints

set handoff $::env(PORTS_HANDOFF)
set sdc_dir [file normalize $handoff/sdc]
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set side $::env(PORTS_SIDE)
set out $::env(PORTS_OUT)
proc progress {text} {
    global mode corner
    puts "ports $mode $corner: $text"
    flush stdout
}

# Refuse constraints that read a file from outside the hand-off folder
foreach sdc [glob $sdc_dir/*.sdc] {
    set channel [open $sdc]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string first /opt/signoff $line] >= 0 || [regexp {\mat_mean_arrival\M|\mmean_clock_arrival\M} $line]} {
            error "ports: [file tail $sdc]:$number names the sign-off helper: $line"
        }
        if {[regexp {^\s*source\M} $line]
                && ![regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] [^/\s\]]+\]\s*$} $line]} {
            error "ports: [file tail $sdc]:$number sources a file from outside its folder: $line"
        }
    }
    close $channel
}

# Read the timing views of the corner
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}

# Link the hand-off netlist
progress "linking $handoff/dsr_top.v"
read_verilog $handoff/dsr_top.v
link_design dsr_top

# Read the mode's constraints from the hand-off folder. Any source of a
# file elsewhere stops the run, so that no helper outside it can be read.
set handoff_corner $corner
rename ::source ::handoff_source
proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[file dirname $file] ne $::sdc_dir} {
        error "ports: the constraints source $file"
    }
    uplevel 1 [list ::handoff_source {*}$args]
}
foreach sdc $::env(PORTS_SDC) {
    progress "reading $sdc_dir/$sdc"
    read_sdc $sdc_dir/$sdc
}
rename ::source {}
rename ::handoff_source ::source

# Time on the hand-off extraction with propagated clocks, on-chip variation
# and the recovery, removal and clock gating checks
set_propagated_clock [all_clocks]
read_spef $handoff/dsr_top_$corner.spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst path of every endpoint, with its startpoint
progress "timing $side paths"
set channel [open $out.new w]
set count 0
foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    puts $channel [join [list slack $side $slack $endpoint $startpoint] \t]
    incr count
}
puts $channel end
close $channel
file rename -force $out.new $out
progress "wrote $count endpoints to $out"
