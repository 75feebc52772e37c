# sgm_part scan flops: every plain flop becomes its scan twin, with SE on scan_en

source flow/common/libraries.tcl
source flow/common/scan_swap.tcl
read_db $::env(IN_DB)

swap_scan_flops [ord::get_db_block] {}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
