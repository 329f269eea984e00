// MBIST controller in the clk domain. A start request from the TAP, seen rising
// while we are out of reset, raises mbist_hold; once the core reports drained we
// raise mbist_run, wait for every bank's mbist_done, keep the fail flags and drop
// both. The status is mirrored to tck continuously by a request/acknowledge
// handshake, and the first message after a reset carries a marker bit.
module vlsu_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Start handshake with tck
  input  logic       start_request,
  output logic       start_ack,

  // Status handshake with tck
  output logic       status_request,
  input  logic       status_ack,
  output logic       status_done,
  output logic       status_running,
  output logic [7:0] status_fail_bank,
  output logic       status_marker,
  input  logic       aborted,

  // Core and banks
  output logic       mbist_hold,
  output logic       mbist_run,
  input  logic       core_drained,
  input  logic [7:0] mbist_done,
  input  logic [7:0] mbist_fail,

  // Register file
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic       aborted_sync
);

  logic       start_request_sync;
  logic       start_ack_q;
  logic       start;
  logic       hold_q;
  logic       run_q;
  logic       done_q;
  logic [7:0] fail_bank_q;
  logic       status_ack_sync;
  logic       status_request_q;
  logic       status_launch;
  logic       status_complete;
  logic       marker_q;
  logic       message_done_q;
  logic       message_running_q;
  logic [7:0] message_fail_bank_q;
  logic       message_marker_q;

  // Start request
  // The synchronizer and the acknowledge reset to 1, so a request still high
  // from before a reset is acknowledged without being taken for a new rise.
  // A request while a test runs is acknowledged and dropped.
  vlsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_request),
    .q     (start_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ack_q <= 1'b1;
    end else begin
      start_ack_q <= start_request_sync;
    end
  end

  assign start = start_request_sync && !start_ack_q && !hold_q;
  assign start_ack = start_ack_q;

  // Hold, drain and run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else if (start) begin
      hold_q <= 1'b1;
    end else if (run_q && (&mbist_done)) begin
      hold_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (hold_q && !run_q && core_drained && !(|mbist_done)) begin
      run_q <= 1'b1;
    end else if (run_q && (&mbist_done)) begin
      run_q <= 1'b0;
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_bank_q <= '0;
    end else if (start) begin
      done_q <= 1'b0;
      fail_bank_q <= '0;
    end else if (run_q && (&mbist_done)) begin
      done_q <= 1'b1;
      fail_bank_q <= mbist_fail;
    end
  end

  assign mbist_hold = hold_q;
  assign mbist_run = run_q;
  assign running = hold_q;
  assign done = done_q;
  assign fail = |fail_bank_q;

  // Status handshake
  // The acknowledge synchronizer resets to 1, so after a reset we wait for an
  // acknowledge of an older message to fall before the next launch.
  vlsu_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_launch = !status_request_q && !status_ack_sync;
  assign status_complete = status_request_q && status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request_q <= 1'b0;
    end else if (status_launch) begin
      status_request_q <= 1'b1;
    end else if (status_complete) begin
      status_request_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= 1'b1;
    end else if (status_complete) begin
      marker_q <= 1'b0;
    end
  end

  // The message registers have no reset on purpose. tck may be sampling them
  // when rst_n asserts, so they change only at a launch.
  always_ff @(posedge clk) begin
    if (status_launch) begin
      message_done_q <= done_q;
      message_running_q <= hold_q;
      message_fail_bank_q <= fail_bank_q;
      message_marker_q <= marker_q;
    end
  end

  assign status_request = status_request_q;
  assign status_done = message_done_q;
  assign status_running = message_running_q;
  assign status_fail_bank = message_fail_bank_q;
  assign status_marker = message_marker_q;

  // Aborted flag back from tck
  vlsu_sync u_aborted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aborted),
    .q     (aborted_sync)
  );

endmodule
