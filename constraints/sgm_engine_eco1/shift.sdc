# Shift mode after ECO 1, read after the released shift constraints

# In test mode bridge_rst_n follows the rst_n pin through one AND gate, a path from port to port.
# The tester drives both ends at the shift clock's pace, so the path gets the same 1,000 ps bound
# as every other asynchronous reset path of the block.
set_max_delay 1000 -from [get_ports rst_n] -to [get_ports bridge_rst_n]
