# Design loading

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(FLOW_LEVEL)
set results $::env(FLOW_RESULTS)
set platform $::env(PLATFORM_DIR)
set block_lefs [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]
set block_libs [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]
set threshold_flavors {R L SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
source $flow_dir/settings/$level.tcl

# Then the settings in which a faster grade differs
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
    source $::env(FLOW_GRADE_SETTINGS)
}

proc physical_views {} {
    global platform threshold_flavors sram_masters block_lefs
    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach flavor $threshold_flavors {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $sram_masters {
        lappend lefs $platform/lef/$master.lef
    }
    return [concat $lefs $block_lefs]
}

proc read_physical_views {} {
    foreach lef [physical_views] {
        read_lef $lef
    }
}

# Read the slow corner only, at which placement is judged
proc read_timing_views {} {
    global platform threshold_flavors sram_masters block_libs
    foreach flavor $threshold_flavors {
        set tag [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_SS_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
    foreach master $sram_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
    foreach lib $block_libs {
        read_liberty $lib
    }
}

# Read the SDC and stop on any message it raises, so that a constraint
# that matches nothing ends the run instead of passing as a warning.
proc read_constraints {} {
    global results
    set sdc_log $results/read_sdc.log
    log_begin $sdc_log
    read_sdc $::env(FLOW_SDC)
    # Then the flow's own additions, where the level has them
    set flow_sdc [file rootname $::env(FLOW_SDC)]_flow.sdc
    if {[file exists $flow_sdc]} {
        read_sdc $flow_sdc
    }
    log_end
    set channel [open $sdc_log]
    set complaints [regexp -all -inline -line {^.*(WARNING|ERROR).*$} [read $channel]]
    close $channel
    foreach {line kind} $complaints {
        puts $line
    }
    if {[llength $complaints] > 0} {
        error "constraints: [expr {[llength $complaints] / 2}] messages while reading $::env(FLOW_SDC)"
    }
}

# Set wire parasitics and keep repairs off the cells that synthesis avoids.
# Repairs add SLVT only where the level's settings allow it, because its
# leakage is about ten times LVT's.
proc prepare_timing {} {
    global platform
    source $platform/setRC.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
    if {![info exists ::repair_slvt] || !$::repair_slvt} {
        set_dont_use {*_ASAP7_75t_SL}
    }

    # Load the router's own commands and the level's tool settings
    if {[info exists ::env(FLOW_TOOL_SETUP)]} {
        foreach setup $::env(FLOW_TOOL_SETUP) {
            source $setup
        }
    }

    # Give back slack beyond the target where the level asks for it
    if {[info exists ::spend_slack] && $::spend_slack} {
        flow_spend_slack
    }
}

proc load_netlist {} {
    global level
    read_physical_views
    read_timing_views
    read_verilog $::env(FLOW_NETLIST)
    link_design $level
    read_constraints
    prepare_timing
}

proc load_stage {stage} {
    global results
    read_db $results/$stage.odb
    read_timing_views
    read_constraints
    prepare_timing
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    puts "saved $results/$stage.odb"
}

# Extract the routed wires in OpenROAD and read them into every corner.
# The router's own extraction splits a long wire into short pieces with
# its capacitance spread along them, where OpenRCX, which sign-off runs,
# keeps one resistor a wire segment with its capacitance at one end. On
# the top's long clock trunks that read hold at FF up to 21 ps better than
# sign-off does, so the routed stages time on this extraction.
proc read_routed_parasitics {name} {
    global results platform corner_tags flow_dir
    set def $results/$name.def
    set spef $results/$name.spef
    write_def $def
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    set openroad [expr {[info exists ::env(FLOW_OPENROAD)] ? $::env(FLOW_OPENROAD) : "openroad"}]
    exec env EXTRACT_LEFS=[physical_views] EXTRACT_DEF=$def EXTRACT_CUTS=$cuts \
        EXTRACT_RULES=$platform/rcx_patterns.rules EXTRACT_SPEF=$spef \
        $openroad -no_splash -no_init -threads 1 -exit $flow_dir/extract_routed.tcl > $results/${name}_extraction.log 2>@1
    if {![file exists $spef]} {
        error "read_routed_parasitics: OpenROAD wrote no $spef, see $results/${name}_extraction.log"
    }
    if {[info exists corner_tags]} {
        foreach corner [dict keys $corner_tags] {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
    puts "read_routed_parasitics: $spef"
}
