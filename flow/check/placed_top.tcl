# Netlist and estimated parasitics of a placed top, for flat checks ahead of its routing

source flow/top/libraries.tcl
read_db $::env(IN_DB)
source flow/common/parasitics.tcl

file mkdir [file dirname $::env(OUT_NETLIST)]
write_verilog $::env(OUT_NETLIST)
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
