# Fill and final views

source [file dirname [info script]]/corners.tcl
load_corner_stage eco
set block [ord::get_db_block]

# Fill every gap in the rows. Decap cells are left out, because their
# metal, laid in after routing, can break spacing to the signal wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction, which
# drops the router's patches
save_stage final
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v

# Extract in OpenROAD into final.spef, and read the constraints again on
# the extracted wires for the port budgets' reference registers
read_routed_parasitics final
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics final

# Time both corners
set report_file $results/final_report.txt
set channel [open $report_file w]
foreach corner [dict keys $corner_tags] {
    foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 1}
        puts $channel "$corner $side: [regsub -all {\s+} [string trim $text] { }]"
    }
    puts $channel "$corner: mean register arrival [format %.1f [mean_clock_arrival core_clk $corner]]"
}
with_output_to_variable setup_tns {report_tns -digits 1}
with_output_to_variable hold_tns {report_tns -min -digits 1}
puts $channel "setup [string trim $setup_tns], hold [string trim $hold_tns]"

# Count the router's markers. An empty report is a clean check, and a
# report whose markers can't be counted stops the stage.
set drc_channel [open $results/eco_check_drc.rpt]
set drc_text [string trim [read $drc_channel]]
close $drc_channel
set drc_count [llength [regexp -all -inline -line {^\s*violation type} $drc_text]]
if {$drc_text ne "" && $drc_count == 0} {
    error "finish: no marker counted in the non-empty $results/eco_check_drc.rpt"
}
puts $channel "router markers after the ECO: $drc_count"

# Count the cells
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $channel "cells $cells, cell area [format %.1f $cell_area] um2, utilization [format %.1f [expr {100 * $cell_area / ($core_area - $macro_area)}]]%"
close $channel
report_clock_skew -digits 1
puts [exec cat $report_file]
