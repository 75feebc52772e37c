# sgm_part layout settings, by stage

# Floorplan
set core_utilization 0.53
set core_aspect      1.2
set core_margin      1.08
set macro_halo_x     4.0
set macro_halo_y     2.16
# Gap in each stacked pair of row-buffer macros: 8 M4 tracks, well over the 72 nm wide-metal
# spacing plus a track, and a multiple of the 48 nm grid the macros are placed on
set macro_stack_gap  0.384
set pin_layer        M4
set pin_pitch        0.192
set pin_group_gap    1.0

# Scan
set scan_chains      4

# Power grid
set grid_pin_layer   M6

# Placement
set min_routing_layer M2
set max_routing_layer M6
set place_density     0.62
set setup_margin      0.0

# Left path: the registers that end each stage of the loop
set loop_stages {
    A    {*u_lane.left_cost*}
    B1   {u_left_path.u_quarter* u_left_path.v_quarter*}
    B2   {u_left_path.u_min* u_left_path.v_min*}
    step {u_left_path.left_minimum*}
}

# Clock tree
# SLVT buffers keep the tree of some 10,000 sinks within its insertion budget; LVT ones miss it by
# about 10 ps. They are a few hundred cells, well inside the SLVT share.
set cts_root_buffer      BUFx24_ASAP7_75t_SL
set cts_buffers          {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_max_skew         30
set cts_insertion_budget 230
set cts_leaf_window      50
