// clk-domain reset synchronizer with test-mode bypass
module vlsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic first_q;
  logic second_qn;
  logic bypass_set_n;

  // In test mode the flops follow rst_n through their own clear and set, so
  // the raw reset never meets the logic behind the synchronizer. A mux on the
  // output let synthesis fold rst_n into a consensus term that test_mode does
  // not block.
  assign bypass_set_n = ~(test_mode & rst_n);

  // Asynchronous clear, synchronous release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (bypass_set_n),
    .QN     (first_qn)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_q),
    .RESETN (rst_n),
    .SETN   (bypass_set_n),
    .QN     (second_qn)
  );

  assign rst_sync_n = ~second_qn;

endmodule
