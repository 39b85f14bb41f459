# ECO settings

# Move the output bus and the echo strobes to the eastern 40% of the north edge
set eco_moved_ports {ref_* echo_*}
set eco_span_share 0.4

# Put the pins on M7, the top's only layer that runs north over a lane
set eco_pin_layer M7
set eco_pin_length 0.384

# Keep the M7 spacing of a wire wider than 0.033 um, 0.072 um, to the
# reserved stripes and the straps
set eco_wide_spacing 0.072

# Clear fillers this far either side of a moved buffer's place, and this
# many rows down; a buffer that lands further than the reach stops the ECO.
# Six rows are 1.6 um: where the top rows under the pins are full, a buffer
# then goes a few rows down rather than along the row.
set eco_filler_window 2.0
set eco_filler_rows 6
set eco_buffer_reach 12.0

# Strengthen a moved output's driver when its slack at SS is below the
# margin or its slew above the limit, one step of this list a round
set eco_setup_margin 10
set eco_slew_limit 250
set eco_resize_rounds 5
set eco_stronger {
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8
    BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx6f BUFx5 BUFx8 BUFx6f BUFx10
    BUFx8 BUFx12f BUFx10 BUFx12f
}

# Add a hold buffer at a moved input's register while its hold slack at FF
# is below 8 ps, the base's routed margin of 4 ps and as much again for the
# moved wires, which the ECO times on the same extraction as sign-off
set eco_hold_margin 8
set eco_hold_rounds 5
set eco_hold_cell BUFx2_ASAP7_75t_R

# Strengthen these output drivers before the route, since each moved output
# now drives about 100 um of M7
set eco_weak_drivers {INVx1 INVx2 BUFx2 BUFx3}
