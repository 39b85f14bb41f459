# Partition views for the top

source [file dirname [info script]]/load.tcl
set corner $::env(FLOW_CORNER)
set tag [string toupper $corner]
read_db $results/final.odb

# Read one corner only. With several loaded, the fast model would get the
# slow corner's clock-to-output and hide hold misses at the top.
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

# Copy the constraints without their driving cells, which the model would
# otherwise count into every arc from the clock port
set sdc_dir $results/views_sdc
file mkdir $sdc_dir
foreach sdc [glob [file dirname $::env(FLOW_SDC)]/*.sdc] {
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set channel [open $sdc_dir/[file tail $sdc] w]
    puts -nonewline $channel $text
    close $channel
}
set ::env(FLOW_SDC) $sdc_dir/[file tail $::env(FLOW_SDC)]

# Time the routed tree on extracted wires
report_wns
set ::clock_tree_built 1
read_constraints
prepare_timing
set_propagated_clock [all_clocks]
read_routed_parasitics views_$corner
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model, and the abstract once
write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
