// Testbench of the MBIST aborted flag around clk resets
`timescale 1ns/1ps

module tap_aborted_tb;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] CAPTURE_IR = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [11:0] MBIST_STATUS_NONE = 12'h000;
  localparam logic [11:0] MBIST_STATUS_PASS = 12'h001;
  localparam logic [11:0] MBIST_STATUS_ABORTED = 12'h004;
  localparam logic [31:0] STATUS_IDLE = 32'h01;
  localparam logic [31:0] STATUS_RUNNING = 32'h03;
  localparam logic [31:0] STATUS_DONE_IDLE = 32'h05;
  localparam logic [31:0] STATUS_ABORTED = 32'h11;
  localparam longint TCK_PERIOD_PS = 20000;
  localparam longint TCK_HALF_PS = 10000;
  localparam longint TCK_FIRST_PS = 3700;
  localparam int MAX_ERRORS = 10;
  // Start-edge offsets after the clk reset release (ps). Steps of 1.55 ns (A, 81 trials)
  // and 3.1 ns (B, 41 trials) put both 6 ns and 130 ns on the grid and move the release
  // over the tck phase in steps that do not divide the 20 ns tck period.
  localparam longint OFFSET_FIRST_PS = 6000;
  localparam longint OFFSET_LAST_PS = 130000;
  localparam longint STEP_A_PS = 1550;
  localparam longint STEP_B_PS = 3100;
  // Case C: clk reset lengths 2 to 6 periods, each at four release phases in the tck
  // period (20 trials); trial j releases (7 j mod 20) ns + 37 (j + 1) ps after a rising tck edge.
  localparam int TRIALS_C = 20;
  localparam longint PHASE_STEP_C_PS = 7000;
  // Short sweep (+sweep=short): A in steps of 6.2 ns (21 trials), B at four offsets whose
  // releases lie about 5 ns apart in the tck phase, C once for each reset length at
  // phases (8 j mod 20) ns + 37 (j + 1) ps.
  localparam longint STEP_A_SHORT_PS = 6200;
  localparam int TRIALS_B_SHORT = 4;
  localparam longint OFFSETS_B_SHORT_PS [TRIALS_B_SHORT] = '{6000, 55600, 80400, 130000};
  localparam int TRIALS_C_SHORT = 5;
  localparam longint PHASE_STEP_C_SHORT_PS = 8000;
  localparam longint RUNNING_AGE_PS = 400000;
  localparam int RESET_CYCLES_AB = 3;
  localparam int WAIT_STOPPED_CYCLES = 12000;   // MBIST takes fewer than 11,000
  localparam int MBIST_LIMIT_CYCLES = 11000;
  localparam int IDLE_BEFORE_RESET_C = 1000;
  localparam int AFTER_RESET_C = 400;
  localparam int READS_AFTER_RESUME = 4;

  // Cases D to F
  // A clk reset of 2 to 6 periods ends the first test 300 to 5,000 clk cycles after
  // its start edge, then a new start follows.
  localparam int RESET_DELAY_FIRST = 300;
  localparam int RESET_DELAY_SPAN = 4701;
  localparam int RUNNING_CHECK_CYCLES = 40;
  localparam int AFTER_RESET_D = 400;
  // D: trial j falls 300 + 247 j clk cycles after the first start, and one low phase
  // of tck before the new start is stretched by (7 j mod 20) ns + 37 (j + 1) ps. The
  // short sweep takes 1,173 cycles and 8 ns as steps.
  localparam int TRIALS_D = 20;
  localparam int DELAY_STEP_D = 247;
  localparam longint PHASE_STEP_D_PS = 7000;
  localparam int TRIALS_D_SHORT = 5;
  localparam int DELAY_STEP_D_SHORT = 1173;
  localparam longint PHASE_STEP_D_SHORT_PS = 8000;
  // E and F: new start edge 6 to 130 ns after the release, in steps of 0.775 ns (161
  // trials). Trial k resets for 2 + (k mod 5) periods, 300 + (2311 k mod 4701) clk
  // cycles into the first test.
  localparam longint STEP_EF_PS = 775;
  localparam int DELAY_STEP_EF = 2311;
  localparam int TRIALS_EF_SHORT = 5;
  localparam longint OFFSETS_EF_SHORT_PS [TRIALS_EF_SHORT] = '{6000, 33900, 55600, 80400, 130000};
  // STATUS[4] copies the TAP's aborted flag through a two-flop synchronizer and the
  // register read, so it can still show a flag that the new start has just cleared, or
  // one that the TAP set a few clk cycles before the start edge. Reads issued within
  // this many clk cycles of the start edge are therefore not checked for aborted.
  localparam int ABORT_CLEAR_CYCLES = 10;

  // Case G
  // The second start edge follows the first by 5 tck periods (a one-bit DR scan straight
  // from Update-DR) to 15. A clk reset of 300 periods covers the first start and is
  // released before the second by one of eight placements: 4 to 7 clk periods, which
  // leave the reset synchronizer its two edges and a few spare, or 1 or 2 tck periods
  // plus a phase of (7 distance mod 20) ns or 10 ns more. All placements add
  // 37 (distance + 1) ps.
  localparam int DISTANCE_FIRST_G = 5;
  localparam int DISTANCE_LAST_G = 15;
  localparam int RESET_CYCLES_G = 300;
  localparam int PLACEMENTS_G = 8;
  localparam int NEAR_PLACEMENTS_G = 4;
  localparam int READS_AFTER_DONE = 4;
  localparam int TRIALS_G_SHORT = 4;
  localparam int DISTANCES_G_SHORT [TRIALS_G_SHORT] = '{5, 5, 10, 15};
  localparam int PLACEMENTS_G_SHORT [TRIALS_G_SHORT] = '{0, 7, 2, 4};
  localparam int TRIALS_G_IDLE_SHORT = 2;
  localparam int DISTANCES_G_IDLE_SHORT [TRIALS_G_IDLE_SHORT] = '{5, 11};

  // Ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;

  logic ld_req_valid;
  wire ld_req_ready;
  logic [3:0] ld_req_seq;
  logic [3:0] ld_req_beat;
  logic ld_req_last;
  logic [1:0] ld_req_mode;
  logic [1:0] ld_req_eew;
  logic [4:0] ld_req_vd;
  logic [31:0] ld_req_base;
  logic [127:0] ld_req_offset;
  logic [15:0] ld_req_be;

  logic st_req_valid;
  wire st_req_ready;
  logic [3:0] st_req_seq;
  logic [3:0] st_req_beat;
  logic st_req_last;
  logic [1:0] st_req_mode;
  logic [1:0] st_req_eew;
  logic [31:0] st_req_base;
  logic [127:0] st_req_offset;
  logic [15:0] st_req_be;
  logic [127:0] st_req_data;

  logic req_flush;

  wire ld_rsp_valid;
  wire [3:0] ld_rsp_seq;
  wire [1:0] ld_rsp_beat;
  wire [19:0] ld_rsp_vd;
  wire [15:0] ld_rsp_be;
  wire [127:0] ld_rsp_data;

  wire cpl_valid;
  wire [3:0] cpl_seq;
  wire cpl_store;
  wire cpl_fault;
  wire [1:0] cpl_cause;
  wire [5:0] cpl_element;
  wire [31:0] cpl_address;
  wire cpl_error;

  logic csr_req;
  logic csr_we;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;

  vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .ld_req_valid(ld_req_valid),
    .ld_req_ready(ld_req_ready),
    .ld_req_seq(ld_req_seq),
    .ld_req_beat(ld_req_beat),
    .ld_req_last(ld_req_last),
    .ld_req_mode(ld_req_mode),
    .ld_req_eew(ld_req_eew),
    .ld_req_vd(ld_req_vd),
    .ld_req_base(ld_req_base),
    .ld_req_offset(ld_req_offset),
    .ld_req_be(ld_req_be),
    .st_req_valid(st_req_valid),
    .st_req_ready(st_req_ready),
    .st_req_seq(st_req_seq),
    .st_req_beat(st_req_beat),
    .st_req_last(st_req_last),
    .st_req_mode(st_req_mode),
    .st_req_eew(st_req_eew),
    .st_req_base(st_req_base),
    .st_req_offset(st_req_offset),
    .st_req_be(st_req_be),
    .st_req_data(st_req_data),
    .req_flush(req_flush),
    .ld_rsp_valid(ld_rsp_valid),
    .ld_rsp_seq(ld_rsp_seq),
    .ld_rsp_beat(ld_rsp_beat),
    .ld_rsp_vd(ld_rsp_vd),
    .ld_rsp_be(ld_rsp_be),
    .ld_rsp_data(ld_rsp_data),
    .cpl_valid(cpl_valid),
    .cpl_seq(cpl_seq),
    .cpl_store(cpl_store),
    .cpl_fault(cpl_fault),
    .cpl_cause(cpl_cause),
    .cpl_element(cpl_element),
    .cpl_address(cpl_address),
    .cpl_error(cpl_error),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Clocks
  // Both clocks keep their edge times in whole picoseconds (as in status_reset_tb), so
  // the half period of clk is rounded to 1 ps: 938.1 ps runs as 938 ps, 1071.8 ps as
  // 1072 ps.
  real period_ns;
  real clk_ps;
  longint clk_half_ps;
  longint clk_period_ps;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_ps=%f", clk_ps)) period_ns = clk_ps / 1000.0;
    clk_half_ps = longint'(period_ns * 500.0);
    clk_period_ps = 2 * clk_half_ps;
    forever #(real'(clk_half_ps) / 1000.0) clk = ~clk;
  end

  // tck runs on a 20 ns grid while tck_run is 1. With tck_run 0 it stays low (IEEE
  // 1149.1 allows tck to stop low in Run-Test/Idle) and takes up the grid again when
  // tck_run returns to 1. tck_stretch_ps lengthens one low phase, which moves the grid
  // against clk between trials.
  logic tck_run;
  longint tck_next_ps;
  longint tck_now_ps;
  longint tck_stretch_ps;

  initial begin
    tck = 1'b0;
    tck_run = 1'b1;
    tck_next_ps = TCK_FIRST_PS;
    tck_now_ps = 0;
    tck_stretch_ps = 0;
    forever begin
      #(real'(tck_next_ps - now_ps()) / 1000.0);
      if (tck_run) begin
        tck = 1'b1;
        tck_now_ps = tck_next_ps;
        #(real'(TCK_HALF_PS) / 1000.0);
        tck = 1'b0;
      end
      tck_next_ps += TCK_PERIOD_PS + tck_stretch_ps;
      tck_stretch_ps = 0;
    end
  end

  // Errors
  int errors;
  string trial_name;
  string sweep_name;
  bit short_sweep;
  int trials_a, trials_b, trials_c, trials_d, trials_e, trials_f, trials_g;
  int trials_failed;
  int trial_errors;
  int max_errors;
  int tap_reads, csr_reads;

  function automatic void summary();
    $display("tap_aborted_tb summary: %s sweep, clk %0d ps, tck 20 ns: case A %0d trials, case B %0d trials, case C %0d trials, case D %0d trials, case E %0d trials, case F %0d trials, case G %0d trials, %0d failed, %0d MBIST_STATUS reads, %0d STATUS reads",
             sweep_name, clk_period_ps, trials_a, trials_b, trials_c, trials_d, trials_e, trials_f, trials_g, trials_failed,
             tap_reads, csr_reads);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (trial_errors == 0) trials_failed++;
    trial_errors++;
    $display("BENCH ERROR at %0.3f ns: %s: %s", $realtime, trial_name, message);
    if (errors >= max_errors) begin
      summary();
      $error("tap_aborted_tb failed");
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  endfunction

  // Register port
  task automatic csr_read(logic [7:0] address, output logic [31:0] value);
    int waited;
    waited = 0;
    value = '0;
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = address;
    do begin
      @(posedge clk);
      waited++;
      if (csr_ack) value = csr_rdata;
    end while (!csr_ack && waited < 8);
    if (!csr_ack) fail($sformatf("no acknowledge for register %h", address));
    @(negedge clk);
    csr_req = 1'b0;
    csr_addr = 8'd0;
    @(negedge clk);
    csr_reads++;
  endtask

  // STATUS poller: while poll_on is 1 it reads STATUS back to back (about every five
  // clk cycles) and checks that STATUS[4] (aborted) is 0. It is stopped around every
  // clk reset, since the register port does not answer during one.
  // With poll_start_ps set (cases D to F, the new start edge) the check skips reads
  // issued within ABORT_CLEAR_CYCLES of that edge.
  logic poll_on;
  logic poll_busy;
  bit poll_reported;
  bit poll_done_seen;
  longint poll_start_ps;
  longint poll_done_ps;

  initial begin
    logic [31:0] value;
    longint read_ps, cycles;
    poll_on = 1'b0;
    poll_busy = 1'b0;
    forever begin
      wait (poll_on);
      poll_busy = 1'b1;
      read_ps = now_ps();
      csr_read(CSR_STATUS, value);
      if (poll_start_ps == 0) begin
        if (value[4] !== 1'b0 && !poll_reported) begin
          poll_reported = 1'b1;
          fail($sformatf("STATUS reads %h with [4] aborted set, expected aborted 0 at every read", value));
        end
      end else begin
        cycles = (read_ps - poll_start_ps) / clk_period_ps;
        if (value[4] !== 1'b0 && cycles >= ABORT_CLEAR_CYCLES && !poll_reported) begin
          poll_reported = 1'b1;
          fail($sformatf("STATUS reads %h with [4] aborted set in a read issued %0d clk cycles after the start edge, expected aborted 0 from %0d clk cycles on",
                         value, cycles, ABORT_CLEAR_CYCLES));
        end
      end
      if (value[2] === 1'b1 && !poll_done_seen) begin
        poll_done_seen = 1'b1;
        poll_done_ps = now_ps();
      end
      poll_busy = 1'b0;
    end
  end

  task automatic poll_stop();
    poll_on = 1'b0;
    wait (!poll_busy);
  endtask

  // TAP
  task automatic tap_step(logic mode_select, logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_idle(int count);
    logic ignored;
    repeat (count) tap_step(1'b0, 1'b0, ignored);
  endtask

  // One scan, least significant bit first. It starts in Run-Test/Idle, or in
  // Select-DR-Scan with from_select, and returns at the rising tck edge that leaves
  // Update-IR or Update-DR, which goes to Run-Test/Idle, or to Select-DR-Scan with
  // to_select.
  task automatic tap_scan(logic ir, int length, logic [31:0] data_in, output logic [31:0] data_out,
                          input logic from_select = 1'b0, input logic to_select = 1'b0);
    logic bit_out;
    if (!from_select) tap_step(1'b1, 1'b0, bit_out);
    if (ir) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(to_select, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code, input logic from_select = 1'b0,
                                 input logic to_select = 1'b0);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured, from_select, to_select);
    if (captured[3:0] !== CAPTURE_IR) fail($sformatf("Capture-IR gave %b, expected %b", captured[3:0], CAPTURE_IR));
  endtask

  task automatic tap_read_status(output logic [11:0] status, input logic from_select = 1'b0);
    logic [31:0] captured;
    tap_scan(1'b0, 12, 32'd0, captured, from_select, 1'b0);
    status = captured[11:0];
    tap_reads++;
  endtask

  // Resets
  // A reset edge on a clk edge would be a race, so it moves 1 ps later.
  function automatic longint off_clk_edge(longint time_ps);
    if (time_ps % clk_half_ps == 0) return time_ps + 1;
    return time_ps;
  endfunction

  task automatic wait_until_ps(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps < now) fail($sformatf("bench timing: %0d ps lies in the past (now %0d ps)", time_ps, now));
    else if (time_ps > now) #(real'(time_ps - now) / 1000.0);
  endtask

  task automatic clk_reset(longint fall_ps, longint release_ps);
    wait_until_ps(off_clk_edge(fall_ps));
    rst_n = 1'b0;
    wait_until_ps(off_clk_edge(release_ps));
    rst_n = 1'b1;
  endtask

  // Trials
  // Every trial starts from a power-up-like reset of both domains (rst_n and trst_n low
  // together), then lets 24 tck periods pass so that no status message is pending, and
  // checks MBIST_STATUS 12'h000 and STATUS 0x01.
  bit tap_reported;

  task automatic trial_start(string name, int trial);
    logic [31:0] value;
    logic [11:0] status;
    poll_stop();
    trial_name = name;
    trial_errors = 0;
    poll_reported = 1'b0;
    poll_done_seen = 1'b0;
    poll_start_ps = 0;
    poll_done_ps = 0;
    tap_reported = 1'b0;
    // Move the tck grid against clk by a different fraction of a clk period each trial.
    tck_stretch_ps = 1 + (trial * 389) % clk_period_ps;
    @(negedge clk);
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    #5;
    trst_n = 1'b1;
    tap_idle(24);
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    csr_read(CSR_STATUS, value);
    if (status !== MBIST_STATUS_NONE || value !== STATUS_IDLE)
      fail($sformatf("at the trial start MBIST_STATUS reads %h and STATUS %h, expected %h and %h",
                     status, value, MBIST_STATUS_NONE, STATUS_IDLE));
    tap_instruction(IR_MBIST_CTRL);
  endtask

  // Check one MBIST_STATUS read for aborted, reporting the first one of a trial.
  function automatic void check_not_aborted(logic [11:0] status, longint start_ps, string where);
    if (status[2] !== 1'b0 && !tap_reported) begin
      tap_reported = 1'b1;
      fail($sformatf("MBIST_STATUS reads %h (aborted set) %s, %0.3f ns after the start edge, expected aborted 0 at every read",
                     status, where, real'(now_ps() - start_ps) / 1000.0));
    end
  endfunction

  // The request: from Run-Test/Idle at a rising tck edge, two idle edges, then the
  // one-bit DR scan of MBIST_CTRL, whose rising edge that leaves Update-DR comes
  // 8 tck periods after the current edge.
  function automatic longint start_edge_ps();
    return tck_now_ps + 8 * TCK_PERIOD_PS;
  endfunction

  task automatic request_start(longint start_ps, logic to_select);
    logic [31:0] captured;
    tap_idle(2);
    tap_scan(1'b0, 1, 32'd1, captured, 1'b0, to_select);
    if (tck_now_ps != start_ps)
      fail($sformatf("bench timing: start edge at %0d ps, planned %0d ps", tck_now_ps, start_ps));
    if (captured[0] !== 1'b0) fail("MBIST_CTRL captured 1 before the start, expected no pending request");
  endtask

  // Case A: clk reset of 3 periods released at R, start edge at R + offset, tck running.
  // MBIST_STATUS is read back to back until done, the first capture 10 tck periods after
  // the start edge (the earliest, since the instruction must change from MBIST_CTRL), and
  // STATUS all the time. A wrong aborted that clears again within about five tck periods
  // of the start can only be seen in STATUS[4].
  // Without to_done the reads stop once the start is RUNNING_AGE_PS old and a read has
  // shown running with aborted 0. The test then runs on into the next trial's reset of
  // both domains, which is fine because trst_n clears aborted before that trial's check.
  task automatic run_a(int trial, longint offset_ps, bit to_done);
    logic [31:0] value;
    logic [11:0] status;
    longint start_ps, release_ps, deadline_ps;
    logic in_select;
    bit running_seen;
    trial_start($sformatf("case A, clk %0d ps, start %0.3f ns after the clk reset release", clk_period_ps,
                          real'(offset_ps) / 1000.0), trial);
    start_ps = start_edge_ps();
    release_ps = start_ps - offset_ps;
    fork
      begin
        clk_reset(release_ps - RESET_CYCLES_AB * clk_period_ps, release_ps);
        repeat (5) @(posedge clk);
        poll_on = 1'b1;
      end
    join_none
    request_start(start_ps, 1'b1);
    tap_instruction(IR_MBIST_STATUS, 1'b1, 1'b1);
    in_select = 1'b1;
    running_seen = 1'b0;
    deadline_ps = start_ps + (MBIST_LIMIT_CYCLES + 200) * clk_period_ps;
    do begin
      tap_read_status(status, in_select);
      in_select = 1'b0;
      check_not_aborted(status, start_ps, "while the test runs");
      if (status[3] === 1'b1 && status[2] === 1'b0) running_seen = 1'b1;
    end while (status[0] !== 1'b1 && now_ps() < deadline_ps
               && (to_done || !running_seen || now_ps() - start_ps < RUNNING_AGE_PS));
    poll_stop();

    // Early end
    if (!to_done && status[0] !== 1'b1) begin
      if (!running_seen)
        fail($sformatf("no MBIST_STATUS read showed running with aborted 0 within %0d clk cycles of the start",
                       MBIST_LIMIT_CYCLES + 200));
      trials_a++;
      return;
    end

    csr_read(CSR_STATUS, value);
    if (status[0] !== 1'b1)
      fail($sformatf("no done within %0d clk cycles of the start: MBIST_STATUS reads %h and STATUS %h",
                     MBIST_LIMIT_CYCLES + 200, status, value));
    else if (status !== MBIST_STATUS_PASS || value !== STATUS_DONE_IDLE)
      fail($sformatf("at the end MBIST_STATUS reads %h and STATUS %h, expected %h and %h (done, aborted 0)",
                     status, value, MBIST_STATUS_PASS, STATUS_DONE_IDLE));
    trials_a++;
  endtask

  // After tck resumes: the IR scan, then READS_AFTER_RESUME reads of MBIST_STATUS; all
  // must have aborted 0 and the last must read 12'h001; then STATUS 0x05.
  task automatic read_after_resume(longint start_ps);
    logic [31:0] value;
    logic [11:0] status;
    tap_instruction(IR_MBIST_STATUS);
    for (int r = 0; r < READS_AFTER_RESUME; r++) begin
      tap_read_status(status);
      check_not_aborted(status, start_ps, "after tck resumed");
    end
    poll_stop();
    csr_read(CSR_STATUS, value);
    if (status !== MBIST_STATUS_PASS || value !== STATUS_DONE_IDLE)
      fail($sformatf("after tck resumed MBIST_STATUS reads %h and STATUS %h, expected %h and %h (done, aborted 0)",
                     status, value, MBIST_STATUS_PASS, STATUS_DONE_IDLE));
  endtask

  // tck stays stopped for WAIT_STOPPED_CYCLES clk cycles. The short sweep resumes it as
  // soon as the STATUS poller has seen done, since the TAP takes no message meanwhile.
  task automatic wait_stopped();
    int cycles;
    cycles = 0;
    while (cycles < WAIT_STOPPED_CYCLES && !(short_sweep && poll_done_seen)) begin
      @(posedge clk);
      cycles++;
    end
  endtask

  // Case B: as A, but tck stops low in Run-Test/Idle right after the start edge, for
  // 12,000 clk cycles or in the short sweep until done, then runs again.
  task automatic run_b(int trial, longint offset_ps);
    longint start_ps, release_ps;
    trial_start($sformatf("case B, clk %0d ps, start %0.3f ns after the clk reset release, tck stopped to done",
                          clk_period_ps, real'(offset_ps) / 1000.0), trial);
    start_ps = start_edge_ps();
    release_ps = start_ps - offset_ps;
    fork
      begin
        clk_reset(release_ps - RESET_CYCLES_AB * clk_period_ps, release_ps);
        repeat (5) @(posedge clk);
        poll_on = 1'b1;
      end
    join_none
    request_start(start_ps, 1'b0);
    tck_run = 1'b0;   // tck falls 10 ns after the start edge and stays low in Run-Test/Idle
    wait_stopped();
    tck_run = 1'b1;
    read_after_resume(start_ps);
    trials_b++;
  endtask

  // Case C: no clk reset near the start; tck stopped from the start edge until done;
  // then 1,000 clk cycles later a clk reset of reset_cycles periods in the idle unit,
  // released release_phase_ps after a rising tck edge; 400 clk cycles after the
  // release MBIST_STATUS must read 12'h000 and STATUS 0x01.
  task automatic run_c(int trial, int reset_cycles, longint release_phase_ps);
    logic [31:0] value;
    logic [11:0] status;
    longint start_ps, release_ps, check_ps;
    trial_start($sformatf("case C, clk %0d ps, idle clk reset of %0d periods released %0.3f ns after a rising tck edge",
                          clk_period_ps, reset_cycles, real'(release_phase_ps) / 1000.0), trial);
    poll_on = 1'b1;
    start_ps = start_edge_ps();
    request_start(start_ps, 1'b0);
    tck_run = 1'b0;
    wait_stopped();
    tck_run = 1'b1;
    read_after_resume(start_ps);

    poll_on = 1'b1;
    repeat (IDLE_BEFORE_RESET_C) @(posedge clk);
    poll_stop();
    release_ps = tck_now_ps + TCK_PERIOD_PS + release_phase_ps;
    while (release_ps - reset_cycles * clk_period_ps < now_ps() + 2 * clk_period_ps)
      release_ps += TCK_PERIOD_PS;
    clk_reset(release_ps - reset_cycles * clk_period_ps, release_ps);
    fork
      begin
        repeat (5) @(posedge clk);
        poll_on = 1'b1;
      end
    join_none
    // Reads while the reset's status crosses; each must have aborted 0.
    check_ps = off_clk_edge(release_ps) + AFTER_RESET_C * clk_period_ps;
    while (now_ps() + 18 * TCK_PERIOD_PS < check_ps) begin
      tap_read_status(status);
      check_not_aborted(status, release_ps, "after the idle clk reset (time from its release)");
    end
    wait_until_ps(check_ps);
    tap_read_status(status);
    poll_stop();
    csr_read(CSR_STATUS, value);
    if (status !== MBIST_STATUS_NONE || value !== STATUS_IDLE)
      fail($sformatf("400 clk cycles after the idle clk reset MBIST_STATUS reads %h and STATUS %h, expected %h and %h (aborted 0)",
                     status, value, MBIST_STATUS_NONE, STATUS_IDLE));
    trials_c++;
  endtask

  // Shared by D to F
  // First start with tck running, then STATUS must show it running. Returns at a
  // rising tck edge with MBIST_CTRL still selected.
  task automatic first_start(output longint start_ps);
    logic [31:0] value;
    start_ps = start_edge_ps();
    request_start(start_ps, 1'b0);
    repeat (RUNNING_CHECK_CYCLES) @(posedge clk);
    csr_read(CSR_STATUS, value);
    if (value !== STATUS_RUNNING)
      fail($sformatf("%0d clk cycles after the first start STATUS reads %h, expected %h (MBIST running)",
                     RUNNING_CHECK_CYCLES, value, STATUS_RUNNING));
    tap_idle(1);
  endtask

  // Poll STATUS from the new start edge on, with the aborted allowance of the poller.
  task automatic poll_from_start(longint start_ps);
    poll_done_seen = 1'b0;
    poll_start_ps = start_ps;
    poll_on = 1'b1;
  endtask

  // tck stays stopped until a STATUS read shows done, or for MBIST_LIMIT_CYCLES.
  task automatic wait_done_stopped(longint start_ps);
    while (!poll_done_seen && now_ps() - start_ps < MBIST_LIMIT_CYCLES * clk_period_ps)
      @(posedge clk);
  endtask

  // Run length: from the start edge to the end of the first STATUS read showing done.
  function automatic void check_run_length(longint start_ps);
    if (!poll_done_seen)
      fail($sformatf("no STATUS read showed done within %0d clk cycles of the new start", MBIST_LIMIT_CYCLES));
    else if (poll_done_ps - start_ps >= MBIST_LIMIT_CYCLES * clk_period_ps)
      fail($sformatf("done read %0d clk cycles after the new start, expected fewer than %0d",
                     (poll_done_ps - start_ps) / clk_period_ps, MBIST_LIMIT_CYCLES));
  endfunction

  // E and F: first start, then a wait on tck until the new start edge, 8 tck periods
  // on, lies offset_ps after the planned release. The clk reset is forked so that it
  // ends offset_ps before that edge.
  task automatic reset_then_start(int delay_cycles, int reset_cycles, longint offset_ps, logic to_select,
                                  output longint start_ps);
    longint first_ps, release_ps;
    first_start(first_ps);
    while (start_edge_ps() < first_ps + (delay_cycles + reset_cycles) * clk_period_ps + offset_ps)
      tap_idle(1);
    start_ps = start_edge_ps();
    release_ps = start_ps - offset_ps;
    fork
      clk_reset(release_ps - reset_cycles * clk_period_ps, release_ps);
    join_none
    request_start(start_ps, to_select);
  endtask

  // Case D: the clk reset ends the first test, and 400 clk cycles after its release
  // MBIST_STATUS must read 12'h004 and STATUS 0x11. Then a new start with tck stopped
  // from its start edge until done.
  task automatic run_d(int trial, int index, int delay_cycles, int reset_cycles, longint phase_ps);
    logic [31:0] value;
    logic [11:0] status;
    longint first_ps, start_ps, release_ps, check_ps;
    trial_start($sformatf("case D, trial %0d, clk %0d ps, clk reset of %0d periods %0d clk cycles after the first start, tck stretched %0.3f ns before the new start",
                          index, clk_period_ps, reset_cycles, delay_cycles, real'(phase_ps) / 1000.0), trial);
    first_start(first_ps);
    release_ps = first_ps + (delay_cycles + reset_cycles) * clk_period_ps;
    clk_reset(release_ps - reset_cycles * clk_period_ps, release_ps);

    // Aborted after the reset
    tap_instruction(IR_MBIST_STATUS);
    check_ps = off_clk_edge(release_ps) + AFTER_RESET_D * clk_period_ps;
    wait_until_ps(check_ps);
    tap_read_status(status);
    csr_read(CSR_STATUS, value);
    if (status !== MBIST_STATUS_ABORTED || value !== STATUS_ABORTED)
      fail($sformatf("400 clk cycles after the clk reset MBIST_STATUS reads %h and STATUS %h, expected %h and %h (aborted)",
                     status, value, MBIST_STATUS_ABORTED, STATUS_ABORTED));

    // New start
    tck_stretch_ps = phase_ps;
    tap_instruction(IR_MBIST_CTRL);
    start_ps = start_edge_ps();
    request_start(start_ps, 1'b0);
    tck_run = 1'b0;
    poll_from_start(start_ps);
    wait_done_stopped(start_ps);
    tck_run = 1'b1;
    check_run_length(start_ps);
    read_after_resume(start_ps);
    trials_d++;
  endtask

  // Case E: new start edge offset_ps after the clk reset release, tck stopped from
  // that edge until done.
  task automatic run_e(int trial, int index, int delay_cycles, int reset_cycles, longint offset_ps);
    longint start_ps;
    trial_start($sformatf("case E, trial %0d, clk %0d ps, new start %0.3f ns after the release of a clk reset of %0d periods about %0d clk cycles into the first test, tck stopped to done",
                          index, clk_period_ps, real'(offset_ps) / 1000.0, reset_cycles, delay_cycles), trial);
    reset_then_start(delay_cycles, reset_cycles, offset_ps, 1'b0, start_ps);
    tck_run = 1'b0;
    poll_from_start(start_ps);
    wait_done_stopped(start_ps);
    tck_run = 1'b1;
    check_run_length(start_ps);
    read_after_resume(start_ps);
    trials_e++;
  endtask

  // Case F: as E with tck running. MBIST_STATUS is read back to back from the new
  // start until done, and STATUS all the time.
  task automatic run_f(int trial, int index, int delay_cycles, int reset_cycles, longint offset_ps);
    logic [31:0] value;
    logic [11:0] status;
    longint start_ps, deadline_ps;
    logic in_select;
    trial_start($sformatf("case F, trial %0d, clk %0d ps, new start %0.3f ns after the release of a clk reset of %0d periods about %0d clk cycles into the first test, tck running",
                          index, clk_period_ps, real'(offset_ps) / 1000.0, reset_cycles, delay_cycles), trial);
    reset_then_start(delay_cycles, reset_cycles, offset_ps, 1'b1, start_ps);
    poll_from_start(start_ps);
    tap_instruction(IR_MBIST_STATUS, 1'b1, 1'b1);
    in_select = 1'b1;
    deadline_ps = start_ps + (MBIST_LIMIT_CYCLES + 200) * clk_period_ps;
    do begin
      tap_read_status(status, in_select);
      in_select = 1'b0;
      check_not_aborted(status, start_ps, "while the new test runs");
    end while (status[0] !== 1'b1 && now_ps() < deadline_ps);
    poll_stop();

    csr_read(CSR_STATUS, value);
    if (!poll_done_seen && value[2] === 1'b1) begin
      poll_done_seen = 1'b1;
      poll_done_ps = now_ps();
    end
    check_run_length(start_ps);
    if (status !== MBIST_STATUS_PASS || value !== STATUS_DONE_IDLE)
      fail($sformatf("at the end MBIST_STATUS reads %h and STATUS %h, expected %h and %h (done, aborted 0)",
                     status, value, MBIST_STATUS_PASS, STATUS_DONE_IDLE));
    trials_f++;
  endtask

  // Case G
  function automatic longint release_offset_g(int distance, int placement);
    longint phase_ps;
    phase_ps = 37 * (distance + 1);
    if (placement < NEAR_PLACEMENTS_G) return (4 + placement) * clk_period_ps + phase_ps;
    return (1 + (placement - NEAR_PLACEMENTS_G) / 2) * TCK_PERIOD_PS
           + (longint'(distance) * 7000 + (placement % 2) * 10000) % TCK_PERIOD_PS + phase_ps;
  endfunction

  // Two starts, the second distance tck periods after the first, which is planned at
  // first_ps. Returns in Select-DR-Scan at the second start edge.
  task automatic two_starts(longint first_ps, int distance);
    logic [31:0] captured;
    request_start(first_ps, distance == DISTANCE_FIRST_G);
    if (distance > DISTANCE_FIRST_G) tap_idle(distance - DISTANCE_FIRST_G - 1);
    tap_scan(1'b0, 1, 32'd1, captured, distance == DISTANCE_FIRST_G, 1'b1);
    if (tck_now_ps != first_ps + distance * TCK_PERIOD_PS)
      fail($sformatf("bench timing: second start edge at %0d ps, planned %0d ps", tck_now_ps,
                     first_ps + distance * TCK_PERIOD_PS));
  endtask

  // From the second start edge: MBIST_STATUS back to back until done, then
  // READS_AFTER_DONE more that must still read 12'h001, since the two starts run one
  // test only. STATUS is polled throughout.
  task automatic read_to_done_g(longint second_ps);
    logic [31:0] value;
    logic [11:0] status;
    longint deadline_ps;
    logic in_select;
    tap_instruction(IR_MBIST_STATUS, 1'b1, 1'b1);
    in_select = 1'b1;
    deadline_ps = second_ps + (MBIST_LIMIT_CYCLES + 200) * clk_period_ps;
    do begin
      tap_read_status(status, in_select);
      in_select = 1'b0;
      check_not_aborted(status, second_ps, "after the second start");
    end while (status[0] !== 1'b1 && now_ps() < deadline_ps);

    if (status[0] !== 1'b1) begin
      poll_stop();
      csr_read(CSR_STATUS, value);
      fail($sformatf("no done within %0d clk cycles of the second start: MBIST_STATUS reads %h and STATUS %h",
                     MBIST_LIMIT_CYCLES + 200, status, value));
      return;
    end

    for (int r = 1; r <= READS_AFTER_DONE; r++) begin
      tap_read_status(status);
      check_not_aborted(status, second_ps, "after done");
      if (status !== MBIST_STATUS_PASS) begin
        fail($sformatf("read %0d after done MBIST_STATUS reads %h, expected %h (done held, no second test)",
                       r, status, MBIST_STATUS_PASS));
        break;
      end
    end
    poll_stop();

    csr_read(CSR_STATUS, value);
    if (!poll_done_seen && value[2] === 1'b1) begin
      poll_done_seen = 1'b1;
      poll_done_ps = now_ps();
    end
    check_run_length(second_ps);
    if (status !== MBIST_STATUS_PASS || value !== STATUS_DONE_IDLE)
      fail($sformatf("at the end MBIST_STATUS reads %h and STATUS %h, expected %h and %h (done, aborted 0)",
                     status, value, MBIST_STATUS_PASS, STATUS_DONE_IDLE));
  endtask

  // Case G: the first start falls in a clk reset of RESET_CYCLES_G periods, which ends
  // it, and the second follows shortly after the release. The second must run to done
  // and aborted must stay 0 once the second start has cleared it. STATUS reads before
  // the second start edge are not checked for aborted.
  task automatic run_g(int trial, int index, int distance, int placement);
    longint offset_ps, first_ps, second_ps, release_ps;
    int idle_count;
    offset_ps = release_offset_g(distance, placement);
    trial_start($sformatf("case G, trial %0d, clk %0d ps, second start %0d tck periods after the first, clk reset of %0d periods released %0.3f ns before the second start",
                          index, clk_period_ps, distance, RESET_CYCLES_G, real'(offset_ps) / 1000.0), trial);
    idle_count = 0;
    while (start_edge_ps() + (idle_count + distance) * TCK_PERIOD_PS - offset_ps - RESET_CYCLES_G * clk_period_ps
           < now_ps() + 2 * clk_period_ps)
      idle_count++;
    first_ps = start_edge_ps() + idle_count * TCK_PERIOD_PS;
    second_ps = first_ps + distance * TCK_PERIOD_PS;
    release_ps = second_ps - offset_ps;
    poll_start_ps = second_ps;
    fork
      begin
        clk_reset(release_ps - RESET_CYCLES_G * clk_period_ps, release_ps);
        repeat (5) @(posedge clk);
        poll_on = 1'b1;
      end
    join_none
    tap_idle(idle_count);
    two_starts(first_ps, distance);
    read_to_done_g(second_ps);
    trials_g++;
  endtask

  // Case G without a reset: both starts in an idle unit, aborted 0 at every read.
  task automatic run_g_idle(int trial, int index, int distance);
    longint first_ps;
    trial_start($sformatf("case G without reset, trial %0d, clk %0d ps, second start %0d tck periods after the first",
                          index, clk_period_ps, distance), trial);
    poll_on = 1'b1;
    first_ps = start_edge_ps();
    two_starts(first_ps, distance);
    read_to_done_g(first_ps + distance * TCK_PERIOD_PS);
    trials_g++;
  endtask

  // Run
  longint watchdog_ns;

  initial begin
    logic [31:0] value;
    string test_name;
    bit do_a, do_b, do_c, do_d, do_e, do_f, do_g;
    int trial;
    int n_a, n_b, n_c, n_d, n_e, n_f, n_g;
    int trials_c_planned;
    longint step_a_ps, phase_step_c_ps;
    int delay_step_d;
    longint phase_step_d_ps;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tms = 1'b1;
    tdi = 1'b0;
    ld_req_valid = 1'b0;
    ld_req_seq = '0;
    ld_req_beat = '0;
    ld_req_last = 1'b0;
    ld_req_mode = '0;
    ld_req_eew = '0;
    ld_req_vd = '0;
    ld_req_base = '0;
    ld_req_offset = '0;
    ld_req_be = '0;
    st_req_valid = 1'b0;
    st_req_seq = '0;
    st_req_beat = '0;
    st_req_last = 1'b0;
    st_req_mode = '0;
    st_req_eew = '0;
    st_req_base = '0;
    st_req_offset = '0;
    st_req_be = '0;
    st_req_data = '0;
    req_flush = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    errors = 0;
    trials_a = 0;
    trials_b = 0;
    trials_c = 0;
    trials_d = 0;
    trials_e = 0;
    trials_f = 0;
    trials_g = 0;
    trials_failed = 0;
    trial_errors = 0;
    tap_reads = 0;
    csr_reads = 0;
    trial_name = "power-up";
    rst_n = 1'b0;
    trst_n = 1'b0;

    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = MAX_ERRORS;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    do_a = test_name == "A" || test_name == "all";
    do_b = test_name == "B" || test_name == "all";
    do_c = test_name == "C" || test_name == "all";
    do_d = test_name == "D" || test_name == "all";
    do_e = test_name == "E" || test_name == "all";
    do_f = test_name == "F" || test_name == "all";
    do_g = test_name == "G" || test_name == "all";
    if (!(do_a || do_b || do_c || do_d || do_e || do_f || do_g)) begin
      $error("unknown test");
      $display("BENCH FAIL: unknown test %s (use A to G or all)", test_name);
      $finish;
    end

    // Sweep
    if (!$value$plusargs("sweep=%s", sweep_name)) sweep_name = "full";
    short_sweep = sweep_name == "short";
    if (!short_sweep && sweep_name != "full") begin
      $error("unknown sweep");
      $display("BENCH FAIL: unknown sweep %s (use full or short)", sweep_name);
      $finish;
    end
    step_a_ps = short_sweep ? STEP_A_SHORT_PS : STEP_A_PS;
    trials_c_planned = short_sweep ? TRIALS_C_SHORT : TRIALS_C;
    phase_step_c_ps = short_sweep ? PHASE_STEP_C_SHORT_PS : PHASE_STEP_C_PS;
    delay_step_d = short_sweep ? DELAY_STEP_D_SHORT : DELAY_STEP_D;
    phase_step_d_ps = short_sweep ? PHASE_STEP_D_SHORT_PS : PHASE_STEP_D_PS;

    n_a = do_a ? int'((OFFSET_LAST_PS - OFFSET_FIRST_PS) / step_a_ps) + 1 : 0;
    n_b = !do_b ? 0 : short_sweep ? TRIALS_B_SHORT : int'((OFFSET_LAST_PS - OFFSET_FIRST_PS) / STEP_B_PS) + 1;
    n_c = do_c ? trials_c_planned : 0;
    n_d = !do_d ? 0 : short_sweep ? TRIALS_D_SHORT : TRIALS_D;
    n_e = !do_e ? 0 : short_sweep ? TRIALS_EF_SHORT : int'((OFFSET_LAST_PS - OFFSET_FIRST_PS) / STEP_EF_PS) + 1;
    n_f = !do_f ? 0 : short_sweep ? TRIALS_EF_SHORT : int'((OFFSET_LAST_PS - OFFSET_FIRST_PS) / STEP_EF_PS) + 1;
    n_g = !do_g ? 0 : short_sweep ? TRIALS_G_SHORT + TRIALS_G_IDLE_SHORT
                                  : (DISTANCE_LAST_G - DISTANCE_FIRST_G + 1) * (PLACEMENTS_G + 1);
    // About 12 to 19 us of simulated time a trial; the watchdog allows 30 us.
    watchdog_ns = 30000 * (n_a + n_b + n_c + n_d + n_e + n_f + n_g) + 20000;

    // Both resets, then the IDCODE as a check of the hookup
    #1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #45;
    trst_n = 1'b1;
    tap_idle(2);
    tap_scan(1'b0, 32, 32'd0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE_VALUE));

    trial = 0;
    if (do_a)
      for (longint offset_ps = OFFSET_FIRST_PS; offset_ps <= OFFSET_LAST_PS; offset_ps += step_a_ps)
        run_a(trial++, offset_ps, !short_sweep || offset_ps + step_a_ps > OFFSET_LAST_PS);
    if (do_b)
      for (int k = 0; k < n_b; k++)
        run_b(trial++, short_sweep ? OFFSETS_B_SHORT_PS[k] : OFFSET_FIRST_PS + k * STEP_B_PS);
    if (do_c)
      for (int j = 0; j < trials_c_planned; j++)
        run_c(trial++, 2 + j % 5, longint'(j) * phase_step_c_ps % TCK_PERIOD_PS + 37 * (j + 1));
    if (do_d)
      for (int j = 0; j < n_d; j++)
        run_d(trial++, j, RESET_DELAY_FIRST + j * delay_step_d, 2 + j % 5,
              longint'(j) * phase_step_d_ps % TCK_PERIOD_PS + 37 * (j + 1));
    if (do_e)
      for (int k = 0; k < n_e; k++)
        run_e(trial++, k, RESET_DELAY_FIRST + k * DELAY_STEP_EF % RESET_DELAY_SPAN, 2 + k % 5,
              short_sweep ? OFFSETS_EF_SHORT_PS[k] : OFFSET_FIRST_PS + k * STEP_EF_PS);
    if (do_f)
      for (int k = 0; k < n_f; k++)
        run_f(trial++, k, RESET_DELAY_FIRST + k * DELAY_STEP_EF % RESET_DELAY_SPAN, 2 + k % 5,
              short_sweep ? OFFSETS_EF_SHORT_PS[k] : OFFSET_FIRST_PS + k * STEP_EF_PS);
    if (do_g && short_sweep) begin
      for (int k = 0; k < TRIALS_G_SHORT; k++)
        run_g(trial++, k, DISTANCES_G_SHORT[k], PLACEMENTS_G_SHORT[k]);
      for (int k = 0; k < TRIALS_G_IDLE_SHORT; k++)
        run_g_idle(trial++, k, DISTANCES_G_IDLE_SHORT[k]);
    end else if (do_g) begin
      int index;
      index = 0;
      for (int distance = DISTANCE_FIRST_G; distance <= DISTANCE_LAST_G; distance++)
        for (int placement = 0; placement < PLACEMENTS_G; placement++)
          run_g(trial++, index++, distance, placement);
      index = 0;
      for (int distance = DISTANCE_FIRST_G; distance <= DISTANCE_LAST_G; distance++)
        run_g_idle(trial++, index++, distance);
    end

    summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("tap_aborted_tb failed");
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2;
    #(real'(watchdog_ns));
    trial_name = "watchdog";
    summary();
    $error("tap_aborted_tb watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
