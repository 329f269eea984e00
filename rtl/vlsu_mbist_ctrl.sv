// MBIST controller in the clk domain. A start request from the TAP, seen rising
// while we are out of reset, raises mbist_hold; once the core reports drained we
// raise mbist_run, wait for every bank's mbist_done, keep the fail flags and drop
// both. The status is mirrored to tck continuously by a toggle handshake that a
// clk reset leaves alone. Each message carries the start acknowledge, so the TAP
// can tell messages loaded after we took its request from older ones, and after a
// reset a marker bit with whether the reset ended a test.
module vlsu_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Start request from tck, acknowledged in the status messages
  input  logic       start_request,
  output logic       start_ack,

  // Status handshake with tck
  output logic       status_request,
  input  logic       status_ack,
  output logic       status_done,
  output logic       status_running,
  output logic [7:0] status_fail_bank,
  output logic       status_marker,
  output logic       status_abort,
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
  logic       start_rise;
  logic       start;
  logic       hold_q;
  logic       run_q;
  logic       done_q;
  logic [7:0] fail_bank_q;
  logic       status_ack_sync;
  logic       status_request_q;
  logic       status_launch;
  logic       marker_q;
  logic       message_done_q;
  logic       message_running_q;
  logic [7:0] message_fail_bank_q;
  logic       message_marker_q;
  logic       message_abort_q;
  logic       message_start_ack_q;
  logic       abort_q;
  logic       abort_next;
  logic       message_loaded_q;
  logic       marker_taken;
  logic       marker_next;

  // Start request
  // Each rise of the synchronized request is judged once, at the edge where it
  // reaches start_ack_q: out of reset it starts a test, or is dropped while one
  // runs, and in reset it is a requested test that the reset ended. So neither
  // flop has a reset, and the acknowledge goes on through a clk reset. The TAP
  // sees the acknowledge only in the status messages.
  vlsu_sync u_start_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_request_sync)
  );

  always_ff @(posedge clk) begin
    start_ack_q <= start_request_sync;
  end

  assign start_rise = start_request_sync && !start_ack_q;
  assign start = start_rise && !hold_q;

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
  // A two-phase handshake with one message in flight:
  // - We load the holding register and toggle the request at the same edge,
  //   and only when the acknowledge equals the request, that is once the TAP
  //   has taken the message we hold.
  // - The TAP takes the bus two tck edges after it first samples a new request
  //   level and copies that level to the acknowledge.
  // - The request, the acknowledge synchronizer and the holding register have
  //   no reset. A clk reset then cannot drop a request that the TAP is about
  //   to take, nor make an old acknowledge look like a new one. Loads go on
  //   during the reset, with the reset status.
  // The request is the inverted acknowledge one edge later, which is the same
  // as toggling it at each load, and needs no reset to become known.
  vlsu_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_launch = status_ack_sync == status_request_q;

  always_ff @(posedge clk) begin
    status_request_q <= !status_ack_sync;
  end

  // Reset marker and ended test
  // The marker stays on until the TAP has taken a message that carries it and
  // was loaded after the reset ended. A message loaded during the reset may be
  // taken before a start request that the reset also cancels. abort_q records
  // at every reset edge whether a test was running or a request rose, and is
  // cleared with the marker or by a new start, whose messages must not report
  // the test that the reset ended. After power-up it holds no meaning until
  // then, which the TAP allows for.
  assign marker_taken = message_loaded_q && message_marker_q;
  assign marker_next = marker_q && !marker_taken;
  assign abort_next = abort_q && !marker_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_q <= 1'b1;
      message_loaded_q <= 1'b0;
    end else if (status_launch) begin
      marker_q <= marker_next;
      message_loaded_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_q <= abort_q || hold_q || start_rise;
    end else if (start) begin
      abort_q <= 1'b0;
    end else if (status_launch) begin
      abort_q <= abort_next;
    end
  end

  // The message registers have no reset, so that they change only at a load.
  always_ff @(posedge clk) begin
    if (status_launch) begin
      message_done_q <= done_q;
      message_running_q <= hold_q;
      message_fail_bank_q <= fail_bank_q;
      message_marker_q <= marker_next;
      message_abort_q <= abort_next;
      message_start_ack_q <= start_ack_q;
    end
  end

  assign status_request = status_request_q;
  assign status_done = message_done_q;
  assign status_running = message_running_q;
  assign status_fail_bank = message_fail_bank_q;
  assign status_marker = message_marker_q;
  assign status_abort = message_abort_q;
  assign start_ack = message_start_ack_q;

  // Aborted flag back from tck
  vlsu_sync u_aborted_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (aborted),
    .q     (aborted_sync)
  );

endmodule
