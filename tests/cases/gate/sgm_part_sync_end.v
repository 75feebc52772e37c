// Hand-written scan netlist whose chain 1 ends on the first stage of a synchronizer
module sgm_part (clk,
    rst_n,
    scan_en,
    test_mode,
    vec_valid,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input vec_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [3:0] qn;
 wire first;

 SDFHx1_ASAP7_75t_R \u_ctrl.u_start_sync.stage2$_DFF_P_  (.CLK(clk),
    .QN(qn[0]),
    .D(first),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_ctrl.state$_DFF_P_  (.CLK(clk),
    .QN(qn[1]),
    .D(qn[0]),
    .SE(scan_en),
    .SI(qn[0]));
 SDFHx1_ASAP7_75t_R \u_ctrl.count$_DFF_P_  (.CLK(clk),
    .QN(qn[2]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_ctrl.u_start_sync.stage1$_DFF_P_  (.CLK(clk),
    .QN(qn[3]),
    .D(vec_valid),
    .SE(scan_en),
    .SI(qn[2]));
 INVx1_ASAP7_75t_R stage_out (.A(qn[3]),
    .Y(first));
 assign scan_out[0] = qn[1];
 assign scan_out[1] = qn[3];
endmodule
