# Spare flops
# Each spare flop's clock is held low by its group's tie cell until a metal-only change joins it to
# the tree, so it is stated as a constant here, which takes its clock pin out of the unclocked
# registers. A case analysis on the tie cell's output does not reach the pin for that check.
set_case_analysis 0 [get_pins spare_g*_sdfh/CLK]
