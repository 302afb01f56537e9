// Reset synchroniser with asynchronous assertion and synchronous release.
module iqc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1_n;   // high while in reset
  logic stage2;     // low while in reset

  // STAGES
  // The kit flop only has an inverted output. The first stage is cleared
  // through RESETN and the second preset through SETN, so the chain needs
  // no inverter and both stages assert together with rst_n_async.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (stage2)
  );

  // TEST BYPASS
  assign rst_n_sync = test_mode ? rst_n_async : stage2;

  // UNOBSERVED STAGES
  // The test-mode constraints cut the stages' release against the scan
  // clock, which holds only while neither stage reaches the output.
  always_comb begin
    if (test_mode) begin
      assert (rst_n_sync == rst_n_async);
    end
  end

endmodule
