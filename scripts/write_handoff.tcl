# Hand-off timing model of the top

source [file join [file dirname [info script]] .. flow load.tcl]
set corner $::env(HANDOFF_CORNER)
set tag [string toupper $corner]
set out $::env(HANDOFF_OUT)

# Read one corner only, so that each model gets its own corner's
# clock-to-output, and the partitions' SRAMs at their typical view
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

# Stop on a partition without its view of this corner beside its SS view,
# since the chip and the port check time the top with the partitions' views
foreach lib $::env(HANDOFF_BLOCK_VIEWS) {
    set corner_lib [regsub {_ss\.lib$} $lib "_$corner.lib"]
    if {![string match *_$corner.lib $corner_lib] || ![file exists $corner_lib]} {
        error "handoff: no $corner view of [file tail $lib] beside it"
    }
}

# Link the top with its partitions' own netlists. With the partitions'
# views in their place, every arc that crosses a partition pin took on the
# view's own error there, up to 5.4 ps at scan_en.
foreach {design netlist spef} $::env(HANDOFF_PARTITIONS) {
    read_verilog $netlist
}
read_verilog $::env(HANDOFF_NETLIST)
link_design -hier $level
set block [ord::get_db_block]

# Annotate the top and each partition instance with its own extraction.
# Linking names the copies after the first by their instance, as
# dsr_lane_u_lane1.
read_spef $::env(HANDOFF_SPEF)
foreach {design netlist spef} $::env(HANDOFF_PARTITIONS) {
    set instances 0
    foreach instance [get_cells *] {
        set reference [get_property $instance ref_name]
        if {$reference eq $design || [string match ${design}_u_* $reference]} {
            read_spef -path [get_full_name $instance] $spef
            incr instances
        }
    }
    if {$instances == 0} {
        error "handoff: no instance of $design in $level"
    }
    puts "handoff: $instances instances of $design"
}

# Copy the constraints without their driving cells, which the model would
# otherwise count into every arc from the clock port
set sdc_dir $results/sdc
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

# Time the routed tree on the layout's own extraction
report_wns
set ::clock_tree_built 1
read_constraints
prepare_timing
set_propagated_clock [all_clocks]

# Double the derate on the partitions' SRAMs, as their own constraints do,
# because their Liberty is a typical view at every corner
set sram_cells [get_lib_cells [lmap master $sram_masters { string cat */ $master }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
puts "handoff: $level at $tag, core clock period [format %g [get_property [get_clocks core_clk] period]] ps"

# Note that the port budgets count here from the mean clock arrival at the
# registers of every level, not at the top's own as at sign-off, so port
# paths read other slacks than sign-off's. The model's arcs run from pin to
# pin and do not depend on it.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model
set lib_file $out/${level}_$corner.lib
# Name the library after the grade too, so that the chip can tell the
# grades' views apart: dsr_top_ss at 1.125 GHz, dsr_top_1200_ss at 1.2 GHz
set grade [expr {[info exists ::env(HANDOFF_GRADE)] ? $::env(HANDOFF_GRADE) : ""}]
write_timing_model -library_name ${level}${grade}_$corner $lib_file
puts "handoff: wrote $lib_file"
