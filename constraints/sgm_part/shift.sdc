# sgm_part, scan shift mode (times in ps, loads in fF)

# core_clk, from the tester through the PLL bypass
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Shift: the scan flops take SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# test_mode has no load inside the partition, which has no reset synchronizer to release, so it
# takes no case analysis here. The top holds it in each mode.

source [file join [file dirname [info script]] interface.sdc]
