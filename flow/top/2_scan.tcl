# sgm_engine scan flops: the spine's plain flops become scan twins, with SE on scan_en

source flow/top/libraries.tcl
source flow/common/scan_swap.tcl
read_db $::env(IN_DB)

# The core reset synchronizer asserts asynchronously, and no scan flop has an asynchronous
# reset, so its two stages stay plain flops outside the chains (test_mode releases them).
swap_scan_flops [ord::get_db_block] {DFFASRHQN*}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
