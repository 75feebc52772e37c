# sgm_engine settings of the stages behind the clock tree

# Repair
set port_buffer_cell  BUFx2_ASAP7_75t_R
set port_buffer_inset 2.0
set setup_margin      10
set hold_margin       10
set hold_setup_margin 40
# Hold repair may add buffers up to this share of the cells, above the default of 20%.
set hold_buffer_percent 40

# Routing
set route_adjustment     0.25
set route_iterations     100
set route_overflow_limit 4
set route_setup_floor    -20
set route_hold_floor     -5
set route_time_limit     3000

# Finish
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
