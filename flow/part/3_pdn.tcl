# sgm_part power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6, macros joined on M4

source flow/part/settings.tcl
source flow/common/checks.tcl
source flow/common/libraries.tcl
read_db $::env(IN_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails carry the cells' current on M1 and M2 to M5 straps every 4.32 um, which cross
# M6 straps every 8.64 um. The M6 straps are the partition's supply pins, so the top can
# drop onto them from M7 anywhere over the block.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The SRAMs have their supply on M4 bars across the whole body. M5 straps over each macro
# pick them up and join the core's M6 straps.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply pin on its net, the grid in one piece
check_supplies 1

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
