// Testbench of the MBIST status that the TAP reads after a clk reset early in a test
`timescale 1ns/1ps

module tap_status_tb;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] CAPTURE_IR = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_MBIST_FIELDS = 32'h1E;
  localparam logic [31:0] STATUS_ABORTED = 32'h10;
  localparam logic [11:0] MBIST_STATUS_IDLE = 12'h000;
  localparam logic [11:0] MBIST_STATUS_ABORTED = 12'h004;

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
  realtime period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #2.3;
    forever #10 tck = ~tck;
  end

  // Errors
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Register port
  task automatic csr_read(logic [7:0] address, output logic [31:0] value);
    int waited = 0;
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = address;
    do begin
      @(negedge clk);
      waited++;
    end while (!csr_ack && waited < 4);
    value = csr_rdata;
    if (!csr_ack) fail($sformatf("no acknowledge for register %h", address));
    @(negedge clk);
    csr_req = 1'b0;
    csr_addr = 8'd0;
  endtask

  // TAP
  event update_edge;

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

  // From Run-Test/Idle through one scan and back, least significant bit first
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
    -> update_edge;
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

  // Run
  int offset;
  event start_scan;
  logic reset_done = 1'b0;

  initial begin
    logic [31:0] value;
    logic [11:0] status;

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
    if (!$value$plusargs("offset=%d", offset)) offset = 0;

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

    // Start, then a clk reset once STATUS shows the test running
    // The status reaches tck in handshakes of about six tck cycles each, and the
    // outcome must not depend on where in one the start falls. The runs move the
    // start by +offset tck cycles.
    tap_idle(offset);
    tap_instruction(IR_MBIST_CTRL);
    -> start_scan;
    tap_scan(1'b0, 1, 32'd1, value);
    wait (reset_done);

    // The status crossing takes a few tck cycles after the reset ends.
    tap_idle(8);
    tap_mbist_status(status);
    if (status != MBIST_STATUS_ABORTED)
      fail($sformatf("MBIST_STATUS after a clk reset early in MBIST reads %h, expected %h (start offset %0d)",
                     status, MBIST_STATUS_ABORTED, offset));
    csr_read(CSR_STATUS, value);
    if ((value & STATUS_MBIST_FIELDS) != STATUS_ABORTED)
      fail($sformatf("STATUS after a clk reset early in MBIST reads %h, expected %h under mask %h",
                     value, STATUS_ABORTED, STATUS_MBIST_FIELDS));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // The clk reset once STATUS shows the test running
  // This runs beside the start's scan, from its Update-DR on. The reset waits four tck
  // cycles, so that a status message sent before the start has reached the TAP by then.
  initial begin
    logic [31:0] register_value;
    int polls;
    @(start_scan);
    @(update_edge);
    polls = 0;
    do begin
      csr_read(CSR_STATUS, register_value);
      polls++;
    end while ((register_value & STATUS_RUNNING) == 0 && polls < 20);
    if ((register_value & STATUS_RUNNING) == 0) fail("STATUS does not show MBIST running after the start");
    repeat (4) @(posedge tck);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    reset_done = 1'b1;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
