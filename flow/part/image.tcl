# Pictures of the placed partition and of its routing congestion, from its DEF

# In the viewer's mode a failed command leaves the session open, so every error ends it
# with a failure.
if {[catch {
    source flow/part/settings.tcl
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF_FILE)
    gui::fit

    # The viewer only warns where it writes no picture, so each picture is looked for. Without
    # an area it draws a window of its own shape, far taller than the die.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    proc picture {name} {
        global area
        set path [file normalize $::env(IMAGE_DIR)/$name.png]
        file delete $path
        save_image -area $area -width 1000 $path
        if {![file exists $path]} {
            error "Pictures: $path was not written"
        }
    }

    # Placed: cells, macros and the ports on M4, without tracks, grid and cell pins
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/$pin_layer" visible true
    gui::set_display_controls "Tracks/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    picture placed

    # Congestion
    # The heat map reads the router's gcells of this session, so the partition is routed here
    # again, with the trial's layers and adjustment, for the picture only. The figures come from
    # the trial route stage, which also has the tree's clock nets and the timing.
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $::env(ROUTE_ADJUSTMENT)
    global_route -allow_congestion
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    picture congestion
} message]} {
    puts stderr $message
    exit 1
}
exit
