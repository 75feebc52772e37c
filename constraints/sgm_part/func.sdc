# sgm_part, functional mode (times in ps, loads in fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Scan is off in this mode: the scan flops take D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# test_mode has no load inside the partition, which has no reset synchronizer to release, so it
# takes no case analysis here. The top holds it in each mode.

source [file join [file dirname [info script]] interface.sdc]
