# sgm_engine layout settings, by stage

# Floorplan
set die_margin        2.16
set channel_height    12.0
set corridor_width    6.0
set pll_halo          8.0
set strip_min_height  40.0
set strip_density     0.6
set part_halo         2.16
set pin_layers        {M3 M5 M7}
set pin_group_gap     0.6
set pin_end_margin    1.0

# Power grid
set core_strap_width  2.0
set core_strap_pitch  6.0
set m7_strap_width    0.544
set m7_strap_pitch    5.4
set part_m7_gap       0.4
set pll_feed_length   24.0

# Drop estimate
# The SoC's bumps for each core rail on a 50 um grid, the two rails offset by half a pitch, with
# 16 um pads. The partition's power is the plan's estimate, since its view carries none.
set bump_pitch        50.0
set bump_size         16.0
set part_power_w      0.057

# Placement
set min_routing_layer M2
set max_routing_layer M7
set place_density     0.60
