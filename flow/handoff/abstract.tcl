# Abstract of the final top, for the SoC

read_db $::env(IN_DB)

# As at the partition, the wires within 2 um of the edge stay as drawn and the rest is closed, so a
# router above reaches each pin between its neighbours' wires.
set edge_detail 2.0
write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $::env(OUT_LEF)
