# sgm_engine clock tree settings

# Clock tree
# The spine's tree comes from the tree builder. A delay line between the PLL and its root brings
# the spine's flops to the bridge's edge, 460 ps behind core_clk_out, and each partition pin gets
# a chain of its own that taps the line where the partition's mean leaf arrival meets the same
# target. The exported clock has its own chain straight from the PLL.
set cts_root_buffer   BUFx24_ASAP7_75t_SL
set cts_buffers       {BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set bridge_delay      460
set chain_buffer      BUFx12f_ASAP7_75t_SL
set chain_step        50.0
set export_buffer     BUFx24_ASAP7_75t_SL
set export_step       110.0
set delay_buffer      BUFx4_ASAP7_75t_R

# The partition's view gives its pin-to-leaf delay without the late derate and from an ideal ramp
# at its pin. Flat timing of an earlier tree put each partition's mean leaf 34 to 38 ps later
# than the view's mean clock tree path (runs/checks.rst), so the balance adds the difference.
set part_leaf_offset  36.0
