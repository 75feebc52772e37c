# Spares used by ECO 2, written by flow/eco2/1_edit.tcl from the edited database
# instance master role pin=net ...
spare_g01_buf BUFx2_ASAP7_75t_R rlast_port_buffer A=rd_axi_rlast Y=eco2_rlast_port
spare_g01_sdfh SDFHx1_ASAP7_75t_R rlast_pin_register CLK=clknet_leaf_46_core_clk D=eco2_rlast_pad4 QN=eco2_rlast_n SE=scan_en_leaf_2162169 SI=_07607_
spare_g19_nor2 NOR2x1_ASAP7_75t_R last_beat_gate A=_06647_ B=_06648_ Y=eco2_last_beat
spare_g05_xor2 XOR2x2_ASAP7_75t_R rlast_match_gate A=eco2_rlast_n B=eco2_last_beat_rep1 Y=eco2_rlast_match
spare_g05_and2 AND2x2_ASAP7_75t_R read_error_enable A=_07675_ B=eco2_rlast_match Y=eco2_read_ok
spare_g02_inv1 INVx1_ASAP7_75t_R rlast_hold_pad0 A=eco2_rlast_port Y=eco2_rlast_pad0
spare_g01_inv1 INVx1_ASAP7_75t_R rlast_hold_pad1 A=eco2_rlast_pad0 Y=eco2_rlast_pad1
spare_g02_inv2 INVx2_ASAP7_75t_R rlast_hold_pad2 A=eco2_rlast_pad1 Y=eco2_rlast_pad2
spare_g01_inv2 INVx2_ASAP7_75t_R rlast_hold_pad3 A=eco2_rlast_pad2 Y=eco2_rlast_pad3
spare_g02_buf BUFx2_ASAP7_75t_R rlast_hold_pad4 A=eco2_rlast_pad3 Y=eco2_rlast_pad4
spare_g13_buf BUFx2_ASAP7_75t_R last_beat_repeater0 A=eco2_last_beat Y=eco2_last_beat_rep0
spare_g08_buf BUFx2_ASAP7_75t_R last_beat_repeater1 A=eco2_last_beat_rep0 Y=eco2_last_beat_rep1
