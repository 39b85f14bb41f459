# Metal revision timing

source [file dirname [info script]]/../../flow/corners.tcl
load_corner_stage final

# Time the revision on extracted wires, with no repair
read_routed_parasitics final_extract
read_constraints
set_propagated_clock [all_clocks]
read_routed_parasitics final_extract
file copy -force $results/final_extract.spef $results/final.spef

set report_file $results/final_report.txt
set channel [open $report_file w]
foreach corner [dict keys $corner_tags] {
    foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only -digits 1}
        puts $channel "$corner $side: [regsub -all {\s+} [string trim $text] { }]"
    }
}

# Time every path through a spare that the change uses, at each corner
set spare_channel [open $results/used_spares.txt]
set used_spares [split [string trim [read $spare_channel]] \n]
close $spare_channel
foreach entry $used_spares {
    lassign $entry spare master register gate distance
    foreach {corner side} {slow max fast min typical min slow min} {
        if {![dict exists $corner_tags $corner]} {
            continue
        }
        set paths [find_timing_paths -through [get_pins $spare/Y] -path_delay $side -scene $corner]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $channel [format "spare %s (%s) for %s %s: %s %s slack %s" $spare $master $register $gate $corner $side $slack]
    }
}
close $channel
puts [exec cat $report_file]
