// Hand-written scan netlist of a small sgm_part: two chains through a hold buffer, an inverter, a
// clock gate, a lock-up latch and cells of all three threshold flavours, and four control outputs
// from flops with a synchronous reset.
module sgm_part (clk,
    rst_n,
    scan_en,
    test_mode,
    vec_valid,
    vec_ready,
    vec_credit,
    cfg_credit,
    disp_valid,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input vec_valid;
 output vec_ready;
 output vec_credit;
 output cfg_credit;
 output disp_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gclk;
 wire hold;
 wire next;
 wire [5:0] qn;
 wire held_in;
 wire inverted;
 wire lockup;
 wire out_buffer;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_SL FILLER_0 ();
 ICGx1_ASAP7_75t_R \u_input.u_gate.u_icg  (.CLK(clk),
    .ENA(vec_valid),
    .SE(scan_en),
    .GCLK(gclk));
 OR2x2_ASAP7_75t_R hold_state (.A(vec_valid),
    .B(qn[0]),
    .Y(hold));
 AND2x2_ASAP7_75t_R next_state (.A(rst_n),
    .B(hold),
    .Y(next));
 HB1xp67_ASAP7_75t_R hold0 (.A(scan_in[0]),
    .Y(held_in));
 SDFHx1_ASAP7_75t_R \u_input.ready$_DFF_P_  (.CLK(clk),
    .QN(qn[0]),
    .D(next),
    .SE(scan_en),
    .SI(held_in));
 INVx1_ASAP7_75t_R ready_out (.A(qn[0]),
    .Y(inverted));
 SDFHx1_ASAP7_75t_R \u_input.credit$_DFF_P_  (.CLK(clk),
    .QN(qn[1]),
    .D(next),
    .SE(scan_en),
    .SI(inverted));
 SDFHx1_ASAP7_75t_R \u_input.data$_DFFE_PP_  (.CLK(gclk),
    .QN(qn[2]),
    .D(qn[1]),
    .SE(scan_en),
    .SI(qn[1]));
 SDFHx1_ASAP7_75t_L \u_ctrl.cfg_credit$_DFF_P_  (.CLK(clk),
    .QN(qn[3]),
    .D(next),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R lockup0 (.CLK(clk),
    .D(qn[3]),
    .Q(lockup));
 SDFHx1_ASAP7_75t_R \u_ctrl.state$_DFF_P_  (.CLK(clk),
    .QN(qn[4]),
    .D(qn[3]),
    .SE(scan_en),
    .SI(lockup));
 SDFHx1_ASAP7_75t_SL \u_output.disp_valid$_DFF_P_  (.CLK(clk),
    .QN(qn[5]),
    .D(next),
    .SE(scan_en),
    .SI(qn[4]));
 BUFx2_ASAP7_75t_R scan_buffer (.A(qn[5]),
    .Y(out_buffer));
 INVx1_ASAP7_75t_SL credit_out (.A(qn[1]),
    .Y(vec_credit));
 INVx2_ASAP7_75t_L cfg_out (.A(qn[3]),
    .Y(cfg_credit));
 INVx1_ASAP7_75t_R valid_out (.A(qn[5]),
    .Y(disp_valid));
 assign vec_ready = inverted;
 assign scan_out[0] = qn[2];
 assign scan_out[1] = out_buffer;
endmodule
