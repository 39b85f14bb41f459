# Synthesis of one level

lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Read the slow-corner libraries, LVT first
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read the macros last, because their Liberty is in ns
set macros [dict get {
    dsr_lane    {fakeram_256x128 fakeram_256x64}
    dsr_encoder {fakeram7_64x256}
    dsr_top     {}
} $level]
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Bar the tiny cells, as the router's repair does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Use only flops with a scan twin, because layout swaps every flop for it
set_dont_use {SDF* DFFHQx4_* DFFLQx4_*}

# Keep sequential cells out of SLVT
set_dont_use {DFF*_SL DHL*_SL DLL*_SL ICG*_SL}

# Read the RTL, with the partitions as black boxes at the top
set box_options {}
if {$level eq "dsr_top"} {
    set box_options {-blackbox dsr_encoder -blackbox dsr_lane}
}
read_rtl -top $level {*}$box_options $rtl_files

# Name the synchronous resets
set_reset_inputs [dict get {
    dsr_lane    core_rst_n
    dsr_encoder core_rst_n
    dsr_top     {core_rst_n ring_rst_n}
} $level]

# Keep every register as written, holding its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# Read the constraints of the level's grade
set sdc_file [expr {[info exists env(SYNTH_SDC)] ? $env(SYNTH_SDC) : "constraints/$level.sdc"}]
read_sdc -read_dir /opt/signoff $sdc_file

# Take the clocks as ideal at the registers. Port budgets count from the mean
# arrival there, and gatesyn would otherwise take the tree off every output.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Keep every instantiated clock gate, also those that are always open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: $level with [llength $gates] clock gates kept"

synthesize -effort high -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv

# Count standard cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set other_count 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
        dict incr counts $vt
    } else {
        incr other_count
    }
}
set total 0
foreach count [dict values $counts] {
    incr total $count
}
set channel [open $out_dir/vt.txt w]
puts $channel "level $level"
puts $channel "cells $total"
puts $channel "other_instances $other_count"
foreach {vt name} {L LVT R RVT SL SLVT} {
    puts $channel [format "%s %d %.1f%%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
close $channel

# Fail above the specification's SLVT share
set slvt_share [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
puts [format "synth: %s has %d cells, %.1f%% SLVT" $level $total $slvt_share]
if {$slvt_share > 32.0} {
    puts [format "synth: SLVT share %.1f%% is over 32%%" $slvt_share]
    exit 1
}
