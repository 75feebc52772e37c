# sgm_engine in scan shift mode (ps, fF)

set pll [get_full_name [get_cells -hierarchical -filter "ref_name == sgm_pll"]]

# Clocks
# The PLL bypasses ref_clk to clk_out in this mode, but the black box has no arc between them, so
# core_clk starts at its output pin at the tester's rate.
create_clock -name core_clk -period 10000 [get_pins $pll/clk_out]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
create_generated_clock -name core_clk_out -source [get_pins $pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Scan shift opens every clock gate, holds the PLL in bypass and releases the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Scan chains
# Chains 0 to 7 shift on core_clk and chain 8 on hclk.
set core_chains {0 1 2 3 4 5 6 7}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set fabric [at_mean_arrival hclk]
set_input_delay {*}$fabric -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Functional ports
# While the chains shift, the tester drives only the clocks and the scan ports, and samples only
# the scan outputs, so the bus ports keep their functional budgets and are then cut.
set axi_inputs [get_ports -filter "direction == input" {rd_axi_* wr_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {rd_axi_* wr_axi_*}]
set_input_delay {*}$core -max 400 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 400 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* irq}]
set_input_delay {*}$fabric -max 2200 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2200 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
# The tester drives no bus input while the chains shift
set_false_path -from [concat $axi_inputs $ahb_inputs]
# and samples no bus output
set_false_path -to [concat $axi_outputs $ahb_outputs]

# Clock crossings
# core_clk and hclk meet only at synchronizers and the four-phase job handshake, so each crossing is
# bounded to one functional core period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# The same bound from hclk into the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold check from the core into hclk, as the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold check from hclk into the core either
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The PLL's lock detector runs on ref_clk, and lock reaches the core only through synchronizers and
# the clear of the reset synchronizer, so these crossings are bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks {core_clk hclk}]
# No hold check on the lock crossings, as ref_clk is asynchronous to both
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks {core_clk hclk}]

# Asynchronous pins
# rst_n still clears the reset synchronizer asynchronously while test_mode releases its output.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
