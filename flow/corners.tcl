# Slow and fast corners

source [file dirname [info script]]/load.tcl

# Hold is repaired at the fast corner and setup at the slow one, in one session
# Time the slow and fast corners, unless the level adds the typical one
if {![info exists corner_tags]} {
    set corner_tags {slow SS fast FF}
}

proc read_corner_views {} {
    global platform threshold_flavors sram_masters block_libs corner_tags
    define_corners {*}[dict keys $corner_tags]
    dict for {corner tag} $corner_tags {
        foreach flavor $threshold_flavors {
            set vt [dict get {R RVT L LVT SL SLVT} $flavor]
            # Take the platform's release of each family, the earliest one
            foreach family {AO INVBUF OA SEQ SIMPLE} {
                set libs [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]]
                read_liberty -corner $corner [lindex $libs 0]
            }
        }

        # Read the SRAMs' typical view at both corners; the SDC doubles their derate
        foreach master $sram_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }

        # Read each block's own view of this corner
        foreach lib $block_libs {
            read_liberty -corner $corner [regsub {_ss\.lib$} $lib "_[string tolower $tag].lib"]
        }
    }
}

# Load a stage behind the clock tree, so that the port budgets count from
# the mean clock arrival at the registers
proc load_corner_stage {stage} {
    global results
    read_db $results/$stage.odb
    read_corner_views

    # Build the timing graph first: the SDC times the tree, and the messages
    # of linking the fast libraries' arcs must not count against the SDC
    report_wns
    set ::clock_tree_built 1
    read_constraints
    prepare_timing
    set_propagated_clock [all_clocks]
}

# Put a buffer between each input and the gates that it meets at its pin,
# and return their count. Registers and buffers there are left alone, since
# another stage would cost the inputs' budget, and so is the clock. With
# keep, repair may neither size nor remove the buffers.
proc buffer_port_gates {buffer_cell prefix keep} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
            continue
        }
        set gate_pins {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![regexp {^BUF} [$master getName]] && ![$master isSequential] && ![$master isBlock]} {
                lappend gate_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {[llength $gate_pins] == 0} {
            continue
        }
        set name ${prefix}_$count
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $gate_pins] \
            -buffer_name $name -net_name $name]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        [sta::sta_to_db_inst $buffer] setLocation [$pin_box xMin] [$pin_box yMin]
        if {$keep} {
            set_dont_touch $buffer
        }
        puts "buffer at input [$bterm getName] for [llength $gate_pins] gate pins"
        incr count
    }
    return $count
}
