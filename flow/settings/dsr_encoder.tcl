# Encoder settings

# Size the strip for 46% starting utilization, between the top's south and
# north channels
set die_width 54.162
set die_height 181.44
set core_margin 0.54

# Stack the macros at the strip's ends, pins facing its logic
set macro_groups {
    {fakeram7_64x256 u_info_low.*}
    {fakeram7_64x256 u_info_high.*}
}
set macro_style stacked_ends
set macro_halo 1.0

# Take jobs and segments from the west, send coded words east to the lane
# bus, and run the chains across the strip from its west edge
set pin_regions {
    {{enc_job_* enc_tb_*} west 0.05 0.95}
    {enc_cw_* east 0.3 0.7}
    {{core_clk core_rst_n scan_en test_mode} south 0.3 0.7}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set scan_pins {west 0.02 0.98 0 7}

# Route to M6 and hand the supply over on M6, with straps every 2.7 um on
# M5 and M6 as in the lane
set signal_layers M2-M6
set supply_pin_layer M6
set strap_width_m5 0.12
set strap_pitch_m5 2.7
set strap_offset_m5 1.2
set strap_width_m6 0.288
set strap_pitch_m6 2.7
set strap_offset_m6 1.2

# Spread the cells over the wire-bound shift network
set place_density 0.55

# Stitch eight core chains
set scan_chains {{core_clk 0 7}}
set scan_chain_limit 1000
set scan_exclude {}

# Put a buffer at each input that meets a gate at its pin. They are left
# to repair, because scan_en reaches the clock gates over the whole strip
# and a kept buffer on its path missed their enable check by 26 ps.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_keep 0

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

# On the routed tree, the upper SRAM's read paths into the shift network
# bind while its write paths keep some 9 ps: clock it up to 8 ps earlier by
# the SLVT flavor of its clock buffer where the read side is at least 2 ps
# worse than the write side
set sram_clock_fast_buffer BUFx8_ASAP7_75t_SL
set sram_clock_skew_least 1

# Repair with margins for extraction. Hold is first repaired on the global
# routes, with 2 ps more than on extracted wires, where the router read the
# worst hold within 1 ps of sign-off and flat timing read no worse.
set setup_margin 10
set hold_margin 6

# Give slack beyond each repair's target back, and size down the paths with
# slack after the repair on global routes. With an area price of 10 and
# neither of these, the rebuilt accumulator and CRC cones ended with 25 to
# 100 ps in hand at sign-off. The router's default price now meets the SRAM
# read paths into the shift network.
set spend_slack 1
set recover_power 1

# Give hold repair on the global routes the HB delay cells, one of which
# stands for the three buffers that an input port's path takes there
set hold_delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Keep smaller margins on extracted wires, where only fill is still to come
set routed_setup_margin 5
set routed_hold_margin 4

# Take out hold buffers left with 3 ps to spare beyond the routed margin
set hold_recovery_cushion 3

set eco_rounds 4

# Make the logic of the paths under 25 ps SLVT before the last repair. The
# scan enable tree into the clock gates and the SRAM write and read cones
# left 3.9 ps at sign-off, where the router read 1.7, and SLVT stood at
# 0.8% of the cells.
set slvt_swap_margin 25
set slvt_swap_paths 5000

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
set spare_distance 23
