# sgm_part port budgets, drivers, loads and derates, shared by both modes

# On-chip variation, drivers and loads
# The partition's timing views are written without derates and drivers: the top derates the
# views itself, and a view would count the clock port's driver into every arc.
if {![info exists partition_views]} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay

    # The SRAM macros have a typical view only, so they get twice the derate.
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    }

    # Every port meets a spine register beside the pin band, through at most one repeater.
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Port budgets
# Each budget runs from the spine register to our pin, against our own mean clock arrival.
# The spine registers and each partition's mean are balanced to one target, each within a
# window of 50 ps, so a spine register is clocked at most 50 ps before or after our mean in
# any of the four placements. At SS the spine flop gives its output 106 ps after its clock
# into 5 fF, and a repeater with the corridor wire adds 50 ps; at FF the flop alone takes
# 48 ps, and it holds its input for 9 ps after its clock. With the 5% derates:
#   input  max   50 + 1.05 * (106 + 50)    = 214, so 250 for the longest corridor
#   input  min  -50 + 0.95 * 48            =  -4, so -10
#   output max   50 + 1.05 * 50 + 29 setup = 132, so 150
#   output min  -(50 + 9 hold)             = -59, so -60

# Reset
set_input_delay {*}$outside -max 250 [get_ports rst_n]
set_input_delay {*}$outside -min -10 [get_ports rst_n]

# Vector stream
set_input_delay {*}$outside -max 250 [get_ports {vec_valid vec_data[*]}]
set_input_delay {*}$outside -min -10 [get_ports {vec_valid vec_data[*]}]
set_output_delay {*}$outside -max 150 [get_ports {vec_ready vec_credit}]
set_output_delay {*}$outside -min -60 [get_ports {vec_ready vec_credit}]

# Strip descriptors
set descriptor [get_ports {cfg_valid cfg_x0[*] cfg_last[*] cfg_rows[*] cfg_p1[*] cfg_p2[*] cfg_uniq[*]}]
set_input_delay {*}$outside -max 250 $descriptor
set_input_delay {*}$outside -min -10 $descriptor
set_output_delay {*}$outside -max 150 [get_ports cfg_credit]
set_output_delay {*}$outside -min -60 [get_ports cfg_credit]

# Result stream
set_input_delay {*}$outside -max 250 [get_ports disp_ready]
set_input_delay {*}$outside -min -10 [get_ports disp_ready]
set_output_delay {*}$outside -max 150 [get_ports {disp_valid disp_data[*]}]
set_output_delay {*}$outside -min -60 [get_ports {disp_valid disp_data[*]}]

# Scan chains
# The chains run through the spine's registers and the other partitions at the top, with the
# same registers on both sides of the pin as the functional ports.
set_input_delay {*}$outside -max 250 [get_ports scan_in*]
set_input_delay {*}$outside -min -10 [get_ports scan_in*]
set_output_delay {*}$outside -max 150 [get_ports scan_out*]
set_output_delay {*}$outside -min -60 [get_ports scan_out*]
