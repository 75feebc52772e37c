# Picture of the placed top from its DEF

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells, blocks and keep-outs, without tracks and the grid
set shown {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend shown [list Layers/$layer false]
}
lappend shown {Tracks/Pref false} {{Tracks/Non Pref} false} {{Misc/Scale bar} true}
set options {}
foreach option $shown {
    lappend options -display_option $option
}
# The viewer leaves out cells under a few pixels, so the spine's cells show only from about 2000
# pixels across the die.
save_image -width 2000 {*}$options $::env(IMAGE)
