# Metal revision database and netlist

source [file dirname [info script]]/../../flow/corners.tcl
read_physical_views
read_def $results/final.def
set block [ord::get_db_block]

# Write the database and the netlist
save_stage final
write_verilog -remove_cells $fill_cells $results/final.v

