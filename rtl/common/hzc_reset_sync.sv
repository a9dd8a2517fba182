// Reset synchronizer: asserts with the raw reset, releases on the second edge.
// Its two flops have an asynchronous set or clear and stay out of the scan
// chains. The first stage holds 1 in reset and the second 0, so the first
// stage's QN feeds the second directly. In test mode the output is held
// released so that scan shifts undisturbed.
module hzc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK   (clk),
    .D     (1'b0),
    .RESETN(1'b1),
    .SETN  (raw_rst_n),
    .QN    (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK   (clk),
    .D     (stage1_qn),
    .RESETN(raw_rst_n),
    .SETN  (1'b1),
    .QN    (stage2_qn)
  );

  assign rst_n = ~stage2_qn | test_mode;

endmodule
