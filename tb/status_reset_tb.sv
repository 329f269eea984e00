// Testbench of the MBIST status after a short clk reset, swept over the tck phase
`timescale 1ns/1ps

module status_reset_tb;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] CAPTURE_IR = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [11:0] MBIST_STATUS_IDLE = 12'h000;
  localparam logic [11:0] MBIST_STATUS_ABORTED = 12'h004;
  localparam logic [11:0] MBIST_STATUS_RUNNING = 12'h008;
  localparam logic [31:0] STATUS_MBIST_FIELDS = 32'h1E;
  localparam logic [31:0] STATUS_RUNNING = 32'h02;
  localparam logic [31:0] STATUS_ABORTED_IDLE = 32'h11;
  localparam longint TCK_HALF_PS = 10000;
  localparam longint TCK_FIRST_PS = 3700;
  localparam int MAX_POINTS = 128;
  localparam int MAX_ERRORS = 10;
  localparam int RESET_LENGTHS [4] = '{2, 1, 3, 20};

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
  // Both clocks keep their edge times in whole picoseconds, so that the bench can place
  // the reset edges off every clk edge and both simulators resolve them alike.
  real period_ns;
  real clk_ps;
  longint clk_half_ps;
  longint tck_now_ps;

  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($value$plusargs("clk_ps=%f", clk_ps)) period_ns = clk_ps / 1000.0;
    clk_half_ps = longint'(period_ns * 500.0);
    forever #(real'(clk_half_ps) / 1000.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    tck_now_ps = TCK_FIRST_PS;
    #(real'(TCK_FIRST_PS) / 1000.0);
    forever begin
      tck = ~tck;
      #(real'(TCK_HALF_PS) / 1000.0);
      tck_now_ps += TCK_HALF_PS;
    end
  end

  // Errors
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $error("status reset bench failed");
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

  // From Run-Test/Idle through one scan and back, least significant bit first. The task
  // returns at the rising tck edge that leaves Update-IR or Update-DR.
  task automatic tap_scan(logic ir, int length, logic [31:0] data_in, output logic [31:0] data_out);
    logic bit_out;
    tap_step(1'b1, 1'b0, bit_out);
    if (ir) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] != CAPTURE_IR) fail($sformatf("Capture-IR gave %b", captured[3:0]));
  endtask

  task automatic tap_mbist_status(output logic [11:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 12, 32'd0, captured);
    status = captured[11:0];
  endtask

  // Sweep points
  // Each point begins with a clk reset of 100 ns that ends 15 ns before a rising tck
  // edge, so that the status handshake, about six tck periods long, restarts from the
  // same edge at every point. The start's Update-DR is then moved by 0 to 5 tck periods
  // over that handshake, and rst_n is released release_before_ps[p] before the rising
  // tck edge four periods after Update-DR. Releases fall every 500 ps over the last 6 ns
  // before that edge for every start position, and every nanosecond over the rest of
  // the period for one position each. The reset lengths take turns.
  int point_count;
  int start_delay [MAX_POINTS];
  longint release_before_ps [MAX_POINTS];
  int reset_cycles [MAX_POINTS];

  function automatic void add_point(int delay, longint before_ps);
    start_delay[point_count] = delay;
    release_before_ps[point_count] = before_ps;
    reset_cycles[point_count] = RESET_LENGTHS[point_count % 4];
    point_count++;
  endfunction

  function automatic void make_points();
    point_count = 0;
    for (int delay = 0; delay < 6; delay++)
      for (longint before_ps = 250; before_ps < 6000; before_ps += 500) add_point(delay, before_ps);
    for (longint before_ps = 6500; before_ps < 20000; before_ps += 1000) add_point(point_count % 6, before_ps);
  endfunction

  // A reset edge on a clk edge would be a race, so it moves 1 ps later.
  function automatic longint off_clk_edge(longint time_ps);
    if (time_ps % clk_half_ps == 0) return time_ps + 1;
    return time_ps;
  endfunction

  task automatic clk_reset_at(longint from_ps, longint fall_ps, longint release_ps);
    #(real'(off_clk_edge(fall_ps) - from_ps) / 1000.0);
    rst_n = 1'b0;
    #(real'(off_clk_edge(release_ps) - off_clk_edge(fall_ps)) / 1000.0);
    rst_n = 1'b1;
  endtask

  // One point: start MBIST, reset clk alone, then read both status views
  task automatic run_point(int p);
    logic [31:0] value;
    logic [11:0] status;
    longint edge_ps;
    longint release_ps;

    tap_idle(1);
    edge_ps = tck_now_ps;
    fork
      clk_reset_at(edge_ps, edge_ps + 5000, edge_ps + 105000);
    join_none
    tap_instruction(IR_MBIST_CTRL);
    tap_idle(start_delay[p]);

    tap_scan(1'b0, 1, 32'd1, value);
    edge_ps = tck_now_ps;
    release_ps = edge_ps + 8 * TCK_HALF_PS - release_before_ps[p];
    clk_reset_at(edge_ps, release_ps - 2 * clk_half_ps * reset_cycles[p], release_ps);

    // The TAP captures the status more than 400 clk cycles after the release.
    repeat (200) @(posedge clk);
    tap_mbist_status(status);
    csr_read(CSR_STATUS, value);
    if (status != MBIST_STATUS_ABORTED || value != STATUS_ABORTED_IDLE)
      fail($sformatf("clk %0d ps, start %0d tck periods into the handshake, reset of %0d cycles released %0.3f ns before a rising tck edge: MBIST_STATUS %h, STATUS %h, expected %h and %h",
                     2 * clk_half_ps, start_delay[p], reset_cycles[p], real'(release_before_ps[p]) / 1000.0,
                     status, value, MBIST_STATUS_ABORTED, STATUS_ABORTED_IDLE));
  endtask

  // Run
  initial begin
    logic [31:0] value;
    logic [11:0] status;
    string test_name;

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "sweep";
    if (test_name != "sweep") begin
      $display("BENCH FAIL: unknown test %s", test_name);
      $error("unknown test");
      $finish;
    end

    // Both resets
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #45;
    trst_n = 1'b1;
    tap_idle(2);

    tap_scan(1'b0, 32, 32'd0, value);
    if (value != IDCODE_VALUE) fail($sformatf("IDCODE reads %h", value));
    tap_mbist_status(status);
    if (status != MBIST_STATUS_IDLE) fail($sformatf("MBIST_STATUS before any start reads %h", status));

    // A start that runs, then a long reset
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 32'd1, value);
    repeat (100) @(posedge clk);
    csr_read(CSR_STATUS, value);
    if ((value & STATUS_MBIST_FIELDS) != STATUS_RUNNING) fail($sformatf("STATUS after a start reads %h", value));
    tap_mbist_status(status);
    if (status != MBIST_STATUS_RUNNING) fail($sformatf("MBIST_STATUS after a start reads %h", status));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (300) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    tap_mbist_status(status);
    csr_read(CSR_STATUS, value);
    if (status != MBIST_STATUS_ABORTED || value != STATUS_ABORTED_IDLE)
      fail($sformatf("after a reset of 300 cycles MBIST_STATUS reads %h and STATUS %h", status, value));

    // Sweep
    make_points();
    for (int p = 0; p < point_count; p++) run_point(p);
    $display("swept %0d clk resets at clk %0d ps", point_count, 2 * clk_half_ps);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("status reset bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
