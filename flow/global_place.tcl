# Global placement

source [file dirname [info script]]/load.tcl
load_stage scan_swap

# Place for timing, with the scan enables already in the netlist. A level
# may keep the placer's own buffering out of the netlist and leave all of
# it to the repairs on the spread placement.
set_routing_layers -signal $signal_layers
set resize_overflow [expr {[info exists place_keeps_buffers] && !$place_keeps_buffers ? 0 : 1}]
global_placement -timing_driven -density $place_density -keep_resize_below_overflow $resize_overflow
report_design_area
report_worst_slack -max -digits 1

save_stage global_place
