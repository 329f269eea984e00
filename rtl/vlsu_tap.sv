// IEEE 1149.1 TAP with IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. Every flop
// resets on trst_n and none is scanned. The tck side of both MBIST crossings
// lives here: each status message is taken when its synchronized request
// toggles, and the start request is held until a message carries its
// acknowledge. Messages loaded before that are older than the start and are
// skipped.
module vlsu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // Start request to clk, acknowledged in the status messages
  output logic       start_request,
  input  logic       start_ack,

  // Status handshake with clk
  input  logic       status_request,
  output logic       status_ack,
  input  logic       status_done,
  input  logic       status_running,
  input  logic [7:0] status_fail_bank,
  input  logic       status_marker,
  input  logic       status_abort,
  output logic       aborted
);

  import vlsu_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e  state_q;
  tap_state_e  state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic [31:0] dr_q;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic        tdo_q;
  logic        update_start;
  logic        start_request_q;
  logic        start_pending_q;
  logic        start_clear_q;
  logic        start_raise;
  logic        start_waiting_q;
  logic        start_acknowledged;
  logic        start_taken;
  logic        message_current;
  logic        status_request_sync;
  logic        status_ack_q;
  logic        status_take;
  logic [1:0]  settle_q;
  logic        done_q;
  logic        running_q;
  logic [7:0]  fail_bank_q;
  logic        marker_q;
  logic        abort_q;
  logic        message_new_q;
  logic        aborted_q;
  logic        armed_q;
  logic [11:0] mbist_status;

  // Controller
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= 4'b0101;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  assign select_idcode = ir_q == IR_IDCODE;
  assign select_ctrl = ir_q == IR_MBIST_CTRL;
  assign select_status = ir_q == IR_MBIST_STATUS;

  // Data registers
  // One shift register serves every data register. tdi enters at the top bit
  // of the selected one.
  assign mbist_status = {fail_bank_q, running_q, aborted_q, |fail_bank_q, done_q};

  always_comb begin
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_ctrl) begin
      dr_capture = {31'd0, start_request_q || start_pending_q};
    end else if (select_status) begin
      dr_capture = {20'd0, mbist_status};
    end else begin
      dr_capture = '0;
    end
  end

  always_comb begin
    dr_shifted = {1'b0, dr_q[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (select_status) begin
      dr_shifted[11] = tdi;
    end else begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      dr_q <= dr_capture;
    end else if (state_q == SHIFT_DR) begin
      dr_q <= dr_shifted;
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= dr_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // Start request
  // We raise the request only once a message has shown the clk side's
  // acknowledge low, so that no message loaded for an earlier request can carry
  // it. The request then stays high until we take a message with the
  // acknowledge. That message and every later one were loaded after the clk
  // side judged the request, and the ones before it are skipped. An update
  // that comes before the request can rise, or while it is high, leaves the
  // start pending for a request of its own, since the clk side may have judged
  // the one in flight as a test that a reset ended.
  assign update_start = state_q == UPDATE_DR && select_ctrl && dr_q[0];
  assign start_raise = (update_start || start_pending_q) && !start_request_q && start_clear_q;
  assign start_acknowledged = status_take && !update_start && start_request_q && start_ack;
  assign start_taken = start_acknowledged && !start_pending_q;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_request_q <= 1'b0;
      start_pending_q <= 1'b0;
    end else if (start_raise) begin
      start_request_q <= 1'b1;
      start_pending_q <= 1'b0;
    end else if (update_start) begin
      start_pending_q <= 1'b1;
    end else if (start_acknowledged) begin
      start_request_q <= 1'b0;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_clear_q <= 1'b0;
    end else if (start_raise) begin
      start_clear_q <= 1'b0;
    end else if (status_take && !start_request_q && !start_ack) begin
      start_clear_q <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_waiting_q <= 1'b0;
    end else if (update_start) begin
      start_waiting_q <= 1'b1;
    end else if (start_taken) begin
      start_waiting_q <= 1'b0;
    end
  end

  assign start_request = start_request_q;

  // Status messages
  // The acknowledge follows the synchronized request, and a message is taken
  // at the edge where the acknowledge changes. Right after trst_n the
  // acknowledge answers no request, and after power-up the request can stand
  // over a holding register that was never loaded. So for three edges the
  // acknowledge only takes up the request level, without a take.
  vlsu_sync #(
    .ASYNC_RESET (1'b1)
  ) u_status_request_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      settle_q <= 2'd3;
    end else if (settle_q != 2'd0) begin
      settle_q <= settle_q - 2'd1;
    end
  end

  assign status_take = status_request_sync != status_ack_q && settle_q == 2'd0;
  assign message_current = status_take && !update_start && (!start_waiting_q || start_taken);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack_q <= 1'b0;
    end else begin
      status_ack_q <= status_request_sync;
    end
  end

  assign status_ack = status_ack_q;

  // A new start clears the results at once, and older messages are skipped.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_q <= 1'b0;
      running_q <= 1'b0;
      fail_bank_q <= '0;
      marker_q <= 1'b0;
      abort_q <= 1'b0;
    end else if (update_start) begin
      done_q <= 1'b0;
      fail_bank_q <= '0;
    end else if (message_current) begin
      done_q <= status_done;
      running_q <= status_running;
      fail_bank_q <= status_fail_bank;
      marker_q <= status_marker;
      abort_q <= status_abort;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      message_new_q <= 1'b0;
    end else begin
      message_new_q <= message_current;
    end
  end

  // Aborted test
  // The clk side says with the reset marker whether the reset ended a test,
  // and we set aborted one cycle after such a message is taken. A new start
  // clears it. Until the clk side has cleared its first marker after power-up,
  // that bit holds no meaning, so we heed it only once a start was requested or
  // a message without the marker or with running was taken since trst_n.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      armed_q <= 1'b0;
    end else if (update_start || (message_current && (status_running || !status_marker))) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      aborted_q <= 1'b0;
    end else if (update_start) begin
      aborted_q <= 1'b0;
    end else if (message_new_q && marker_q && abort_q && armed_q) begin
      aborted_q <= 1'b1;
    end
  end

  assign aborted = aborted_q;

endmodule
