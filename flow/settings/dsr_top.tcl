# Top settings

# Size the die from the partitions and channels of 44 rows or 220 sites
set channel_width 11.88
set die_width 403.434
set die_height 205.2
set core_margin 0.54

# Place the encoder strip between a south and a north channel, then two
# columns of lanes with the north row mirrored, so that every lane's pins
# face the central channel. The north channel gives the west channel's
# logic a second way past the encoder, whose outline the global placer
# does not treat as a barrier to wires.
set macro_style partitions
set encoder_instance u_encoder
set lane_rows {
    {u_lane0 u_lane1}
    {u_lane2 u_lane3}
}
set macro_groups {
    {dsr_encoder *}
    {dsr_lane *}
}
set macro_halo 1.0


# Put the stream west, the output bus and strobes east, the rest south,
# with each of the top's own scan pin pairs under the strip it stitches.
# The ring ports sit under the gap between the lane columns, where the
# placer puts the ring node: from the west end of the edge their wires
# broke the slew limit of 320 ps.
set pin_regions {
    {s_axis_* west 0.05 0.95}
    {{ref_* echo_*} east 0.02 0.98}
    {{core_clk core_rst_n scan_en test_mode} south 0.01 0.17}
    {{ring_clk ring_rst_n sector_id* ring_in_* ring_out_*} south 0.570 0.595}
    {{scan_in* scan_out*} south 0.01 0.99}
}
set pin_layers_horizontal M4
set pin_layers_vertical M5
set scan_pins {south 0.01 0.17 0 7}

# Route to M7 and keep a third of its tracks free for the fabric
set signal_layers M2-M7
set supply_pin_layer M7
set m7_reserve_pitch 3.84
set m7_reserve_width 1.28

# Strap M5 at half the M6 pitch. The top's rails reach the grid only through
# the M2 to M5 via stacks on them, and at 5.4 um a rail across a north-south
# channel had a single stack, 4.6 um from the clock buffer at its end, which
# read 0.88% of static drop. The offset puts a stack within 2.5 um of every
# rail end in the channels.
set strap_width_m5 0.12
set strap_pitch_m5 2.7
set strap_offset_m5 1.08
set strap_width_m6 0.288
set strap_pitch_m6 5.4
set strap_offset_m6 1.2

# Centre the M7 straps in the free part of each stripe: the grid builder
# drops a strap that comes too close to a reserved stripe.
set strap_width_m7 0.544
set strap_pitch_m7 7.68
set strap_offset_m7 2.56

# Pack the channels densely, so that fewer cells land across a partition
# from the logic they serve: 0.8 left 581 overflowing gcells, 0.6 left 5,097
set place_density 0.80

# Leave the central channel without rows beside the outputs of the west
# column's lanes, east of their inputs. Every east-west net east of the
# encoder passes there, and the detailed router took 835 s there with
# cells in it, against 36 s without.
set floorplan_before_taps top_central_rows.tcl
set central_free_from 0.45

# West of that stretch, beside the lanes' inputs, leave rows only along the
# lane edges and take out the middle three fifths of the channel's height.
# With rows across the whole height, cells filled 70% of that stretch and
# global routing overflowed 69 gcell edges there (136% of what detailed
# routing can fill at the worst spot); with the band it ends at none.
set central_band_free {0.2 0.8}

# Stitch seven core chains and the ring chain; keep the reset synchronizers
# off the chains and shift each crossing synchronizer stage to stage
set scan_chains {{core_clk 0 6} {ring_clk 7 7}}
set scan_chain_limit 1000
set scan_exclude {*reset_sync*}
set scan_pairs {*_sync.stage1*}

# Put a buffer at each input that meets a gate at its pin, kept and strong
# as in the partitions, since repair hangs scan_en's whole tree behind it
set port_buffer BUFx12_ASAP7_75t_L
set port_buffer_keep 1

# Build both trees of LVT buffers, as the partitions do
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_slew 50
set cts_max_skew 25

# Buffer the ports that meet a partition pin or a register, then let the
# tree builder hang the partitions' clock pins on the register tree. It
# reads each view's insertion delay and delays the top's registers to
# match, and the long shared trunk keeps clock pessimism small between the
# levels. A trunk of their own put the partitions' registers at 525 ps
# and the top's at 520, against 467 with the shared tree.
set cts_after_tree {top_port_buffers.tcl top_clock_levels.tcl}

# Hang each port register whose edge on the built tree lies more than 10 ps
# from the mean on the nearest leaf, within 40 um, that lies nearer it.
# Routing makes a late branch later: at 889 ps 27 of the stream ingress's
# input registers stood up to 44.9 ps after the mean at FF, over the 5% of
# the period (44.45 ps) that sign-off allows at a port.
lappend cts_after_tree top_port_clocks.tcl
set port_clock_limit 10
set port_clock_reach 40

# A leaf takes moved port registers up to a quarter of its own, the latest
# first. Uncapped, 31 and 24 of them went onto two leaves, whose clock slew
# then stood at 63.5 ps at TT against sign-off's 60 ps.
set port_clock_leaf_share 0.25

# Repair hold on the tree as well as on the global routes
set cts_hold_repair 1

# Keep the slack beyond each repair's target, unlike the partitions. Given
# back here, it saved 215 cells but raised the top's own power by 2.5% and
# left 1.8 ps of hold at FF. Without the placer's own buffering the routed
# repair could not route the hold buffers and missed hold by 14.5 ps.
set spend_slack 0

# Repair setup with the partitions' margins, and hold with 12 ps before
# routing
set setup_margin 10
set hold_margin 12
set routed_setup_margin 5
set eco_rounds 4

# Keep 4 ps of hold in hand on extracted wires, as the partitions do. The
# routed stages time on OpenROAD's extraction, as sign-off does, and read
# its worst 20 endpoints of setup at SS and hold at FF within 1.8 ps of
# sign-off's slack.
set routed_hold_margin 4

# Take out hold buffers left with 3 ps to spare beyond the routed margin
set hold_recovery_cushion 3

# Bring each partition whose registers stand over 12 ps ahead of the
# top's mean edge at SS on the routed tree within that distance, so that
# the levels keep to the skew limit of 100 ps
set eco_after_tree {top_clock_balance.tcl}
set clock_balance_tolerance 12
set clock_balance_rounds 4

# Keep a room of 4 by 0.54 um (two rows) free beside each partition's
# clock pin for its level buffers, and let the placed cells within 6 um
# of a buffer shift if the room is not enough
set clock_pin_room {4.0 0.54}
set clock_balance_room 6

# Pad each end that the routed repair leaves under its hold margin for want
# of room beside it. In the channel between the west lanes the rows were
# full at u_desc_queue.reach[11], which stayed at -1.1 ps at FF (run 44).
# The pad goes on a stretch of the path with 200 ps of setup slack to
# spare, because a pad that found room only 26.8 um off took 197 ps.
set eco_after_repair {hold_pads.tcl}
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_pad_rounds 3
set hold_pad_room 4
set hold_pad_setup_cushion 200

# Repair slew on global routes with 10% of the limit in hand: a lane bus
# register's input came out at 323 ps against 320 once extracted
set route_slew_margin 10

# Add no root delay on the routed tree. The top's clock port is the chip's
# insertion point, and the partitions' delay is met inside the tree.
set clock_insertion_target 0
set clock_insertion_tolerance 8

# Fill the channels with plain filler cells of each threshold flavor
set fill_cells {}
foreach flavor {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Repair hold at TT too. A partition's path to a top register was 5 ps
# short of hold at TT alone, where its view's clock-to-output and the top's
# tree fall between the slow and fast corners in different measure.
set corner_tags {slow SS typical TT fast FF}

# Spread spare cells over the standard-cell area after global placement, in
# clusters of sixteen. The top takes 2% of its functional cells, because
# its channels are long and narrow; the farthest point of the area from a
# cluster is found on points 1 um apart
set spare_share 0.02
set spare_sample_step 1.0
set spare_rounds 6

# Keep every functional cell within this distance of a spare of each kind:
# the farthest point from a cluster centre, plus 5 um for the cluster's own
# length and legalization
set spare_distance 44
