// Asynchronous assertion needs the kit's set/reset flop, which has no scan twin,
// so these two stages stay out of the chains and test_mode releases the output.
module sgm_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_d;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  assign stage2_d = ~stage1_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage2_d),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_n = ~stage2_qn | test_mode;

endmodule
