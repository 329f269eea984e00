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
  logic released;

  // Asynchronous clear, synchronous release
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  assign first_q = ~first_qn;

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_q),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign released = ~second_qn;

  // Scan bypass
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
