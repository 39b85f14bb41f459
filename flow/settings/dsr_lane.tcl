# Carrier lane settings

# Size the outline for 54% starting utilization
set die_width 150.876
set die_height 96.12
set core_margin 0.54

# Stand the macros west to east in mirrored pairs along the outer edge
set macro_groups {
    {fakeram_256x128 u_cbuf.*}
    {fakeram_256x64 u_window.*}
    {fakeram_256x128 u_precode.*}
}
set macro_style paired_row
set macro_halo 1.0

# Put all pins on the edge that faces the central channel
set pin_regions {
    {input north 0.02 0.45}
    {output north 0.55 0.98}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set scan_pins {north 0.02 0.98 0 7}

# Route to M6 and hand the supply over on M6. Straps every 2.7 um on M5 and
# M6, not 5.4, because the dense multiplier corner drops most: a vectorless
# estimate at SS gave 1.8% there, where 5.4 um had given 5.3%.
set signal_layers M2-M6
set supply_pin_layer M6
set strap_width_m5 0.12
set strap_pitch_m5 2.7
set strap_offset_m5 1.2
set strap_width_m6 0.288
set strap_pitch_m6 2.7
set strap_offset_m6 1.2

# Spread the cells
set place_density 0.62

# Stitch eight core chains
set scan_chains {{core_clk 0 7}}
set scan_chain_limit 1000
set scan_exclude {}

# Put a buffer at each input that meets a gate at its pin. Repair would
# take the ones on scan_en and test_mode out again, so they are kept, and
# strong, since repair hangs scan_en's whole tree behind its buffer.
set port_buffer BUFx12_ASAP7_75t_L
set port_buffer_keep 1

# Build the clock tree of LVT buffers, whose delay moves least between the
# corners, to a skew well inside the port registers' window
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_slew 50
set cts_max_skew 25

# Order the scan chains by clock leaf once the tree is built
set cts_after_tree {scan_order.tcl}

# Meet the insertion delay that every level shares on the routed tree: the
# mean register arrival from the clock pin at the slow corner, in ps
set clock_insertion_target 235
set clock_insertion_tolerance 8

# Hang each SRAM on a BUFx8, and delay one that arrives over 12 ps ahead of
# the registers' mean
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_early_limit 12
set sram_clock_delay_buffer BUFx4_ASAP7_75t_L

# Leave buffering to the repairs on the spread placement, and give slack
# beyond each repair's target back. The placer's own buffering of the rough
# placement stayed to the end, most of it on paths with 100 ps in hand.
set place_keeps_buffers 0
set spend_slack 1

# Repair with margins for extraction. Hold is first repaired on the global
# routes, with 2 ps more than on extracted wires, where the router read the
# worst hold within 1 ps of sign-off and flat timing read no worse.
set setup_margin 10
set hold_margin 6

# Give hold repair on the global routes the HB delay cells, one of which
# stands for the three buffers that an input port's path takes there
set hold_delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Keep 12 ps of setup in hand on extracted wires. With slack given back,
# the lane's paths end near the repair's target, and a margin of 5 ps left
# +6.9 ps at sign-off, under the 10 ps that the release keeps.
set routed_setup_margin 12
set routed_hold_margin 4

# Take out hold buffers left with 3 ps to spare beyond the routed margin
set hold_recovery_cushion 3

set eco_rounds 4

# Fill with plain filler cells of each threshold flavor, since the rows
# keep the implant of their neighbours
set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Spread spare cells over the standard-cell area after global placement, in
# clusters of sixteen, about 1.75% of the functional cells; the farthest
# point of the area from a cluster is found on points 1 um apart
set spare_share 0.0175
set spare_sample_step 1.0
set spare_rounds 6

# Keep every functional cell within this distance of a spare of each kind:
# the farthest point from a cluster centre, plus 5 um for the cluster's own
# length and legalization
set spare_distance 29
