# Abstract of the final top, for the SoC

source tools/route_hooks.tcl
read_db $::env(IN_DB)

# As at the partition, the wires within 2 um of the edge stay as drawn and the rest is closed, so a
# router above reaches each pin between its neighbours' wires.
write_edge_abstract $::env(OUT_LEF) 2.0
