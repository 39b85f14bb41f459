# Port budget check of the constraints as read

set platform $::env(PLATFORM_DIR)
set out $::env(BUDGET_OUT)
file mkdir $out
proc progress {text} {
    puts "port budgets: $text"
    flush stdout
}

# Read the layout and the slow libraries
foreach flavor {RVT LVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$master.lib
}
foreach lib $::env(BUDGET_BLOCK_LIBS) {
    read_liberty $lib
}
progress "reading $::env(BUDGET_DB)"
read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
foreach sdc $::env(BUDGET_SDC) {
    progress "reading $sdc"
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the constraints back as the timer holds them
set written $out/applied.sdc
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel

# Collect the largest -max delay of each port and direction
set applied [dict create]
set lines 0
foreach line [split [regsub -all {\\\n} $text { }] \n] {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.e]+)\s.*-max.*\[get_ports\s+\{([^\}]*)\}\]\s*$} $line -> kind value ports]
            && ![regexp {^set_(input|output)_delay\s+([-0-9.e]+)\s.*-max.*\[get_ports\s+([^\]\{\}]*)\]\s*$} $line -> kind value ports]} {
        continue
    }
    incr lines
    foreach port $ports {
        set key "$kind [string trim $port "{}"]"
        if {![dict exists $applied $key] || $value > [dict get $applied $key]} {
            dict set applied $key $value
        }
    }
}
if {$lines == 0} {
    error "port budgets: no set_input_delay or set_output_delay -max in $written"
}
progress "$lines port delay lines read back"

# Hold every port of each group to its budget
set failures 0
foreach {kind pattern budget} $::env(BUDGET_RULES) {
    set ports [get_ports $pattern -filter "direction == ${kind}"]
    if {[llength $ports] == 0} {
        progress "FAIL $kind $pattern matches no port"
        incr failures
        continue
    }
    set short {}
    set least {}
    foreach port $ports {
        set name [get_full_name $port]
        set key "$kind $name"
        if {![dict exists $applied $key]} {
            lappend short "$name (none)"
            continue
        }
        set value [dict get $applied $key]
        if {$least eq "" || $value < $least} {
            set least $value
        }
        if {$value < $budget - 0.01} {
            lappend short "$name ($value)"
        }
    }
    if {[llength $short] > 0} {
        progress "FAIL $kind $pattern: [llength $short] of [llength $ports] ports below the budget of $budget ps: [lrange $short 0 3]"
        incr failures
    } else {
        progress "pass $kind $pattern: [llength $ports] ports at $least ps or more, budget $budget ps"
    }
}
if {$failures > 0} {
    error "port budgets: $failures groups fail"
}
progress "PASS"
