# sgm_engine in functional mode (ps, fF)

set pll [get_full_name [get_cells -hierarchical -filter "ref_name == sgm_pll"]]

# Clocks
# The PLL is a black box with no arc from ref_clk to clk_out, so core_clk starts at its output pin.
create_clock -name core_clk -period 1000 [get_pins $pll/clk_out]
create_clock -name hclk -period 4000 [get_ports hclk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_generated_clock -name core_clk_out -source [get_pins $pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional mode runs with scan shift off and the PLL out of bypass.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# SRAMs with only a typical view (seen in flat runs through the partitions) get 10%.
foreach name {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
  set cells [get_lib_cells -quiet */$name]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late 1.10 $cells
  }
}

# Drivers and loads
# The hand-off's timing views are written without the driver, which a view would count into every arc.
if {![info exists timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI read and write masters
# bridge_rst_n resets the bridge's AXI ports. Its release leaves the core's reset synchronizer on a core_clk
# edge and is taken by the bridge's flops on the next, so it is timed as an AXI output: recovery as setup
# and removal as hold.
set axi_inputs [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {rd_axi_* wr_axi_* bridge_rst_n}]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# AHB-Lite registers
# hresetn is released synchronously by the fabric and used directly on hclk, so it is timed like an AHB input.
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 2200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Bridge clock
# The bridge's AXI flops sit 460 ps down its own tree, which starts at core_clk_out. We model them by a copy of
# the exported clock shifted 460 ps and time both AXI ports against it too, on top of the budgets above. Before
# the tree the port's arrival is unknown, and the tree builder refuses two generated clocks on one pin.
#
# The 460 ps stand for the slow corner, where our own insertion cap stands too. The bridge's tree is built of the
# same die and corner as ours, so at the other corners it is taken to shrink as ours does: our spine's mean clock
# arrival at typical and fast is 0.72 and 0.56 of that at slow. Sign-off names the corner of each session, and a
# session that names none takes the slow one.
set bridge_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set bridge_role $::env(SIGNOFF_ROLE)
}
set bridge_delay [dict get {slow 460 typical 330 fast 260} $bridge_role]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name bridge_clk -add -master_clock core_clk -source [get_pins $pll/clk_out] \
    -edges {1 2 3} -edge_shift [list $bridge_delay $bridge_delay $bridge_delay] [get_ports core_clk_out]
  set_propagated_clock [get_clocks bridge_clk]
  set_clock_uncertainty -setup 30 [get_clocks bridge_clk]
  set_clock_uncertainty -hold 10 [get_clocks bridge_clk]
  set_input_delay -clock bridge_clk -max 400 -add_delay $axi_inputs
  set_input_delay -clock bridge_clk -min 0 -add_delay $axi_inputs
  set_output_delay -clock bridge_clk -max 400 -add_delay $axi_outputs
  set_output_delay -clock bridge_clk -min 0 -add_delay $axi_outputs
  # Our flops and the bridge's are clocked within tens of ps of each other, so data that we launch on one edge
  # is taken by the bridge on the next. bridge_clk's ideal edges lie 460 ps after core_clk's, though, and the timer
  # pairs a launch with the first bridge edge after it, which is the bridge's copy of the launching edge itself.
  # One more cycle restores the real pairing for setup, and hold stays on that same edge, where it belongs.
  set_multicycle_path -setup 2 -end -from [get_clocks core_clk] -to [get_clocks bridge_clk]
}

# Clock crossings
# core_clk and hclk are asynchronous and meet only at synchronizers and the four-phase job handshake, so each
# crossing is bounded to one core period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The same bound from hclk into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold check from the core into hclk, as the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold check from hclk into the core either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The PLL's lock detector runs on ref_clk, and lock reaches the core only through synchronizers and the
# clear of the reset synchronizer, so these crossings are bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk hclk}]
# No hold check on the lock crossings, as ref_clk is asynchronous to both
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk hclk}]

# Asynchronous pins
# rst_n asserts the core reset asynchronously and is released through the core's synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# Scan chains
# scan_en deselects every scan input in this mode, and nothing outside samples the chains' last
# flops, so the chains' shift budgets are given and then cut.
set core_chains {0 1 2 3 4 5 6 7}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]
# scan_en deselects every scan input here
set_false_path -from [get_ports scan_in*]
# and nothing outside samples the scan outputs
set_false_path -to [get_ports scan_out*]
