// MBIST started and read through the TAP on the routed vlsu netlist
`timescale 1ns/1ps

module vlsu_mbist_tb;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A57_C0DB;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam int MARCH_CYCLES = 4 * 256 * 10;
  localparam int WATCHDOG = 20000;
  localparam realtime WATCHDOG_NS = 400_000.0;

  // Ports
  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  wire [15:0] scan_out;

  logic csr_req;
  logic csr_we;
  logic [7:0] csr_addr;
  wire csr_ack;
  wire [31:0] csr_rdata;

  wire ld_req_ready;
  wire st_req_ready;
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

  vlsu dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .ld_req_valid(1'b0),
    .ld_req_ready(ld_req_ready),
    .ld_req_seq(4'd0),
    .ld_req_beat(4'd0),
    .ld_req_last(1'b0),
    .ld_req_mode(2'd0),
    .ld_req_eew(2'd0),
    .ld_req_vd(5'd0),
    .ld_req_base(32'd0),
    .ld_req_offset(128'd0),
    .ld_req_be(16'd0),
    .st_req_valid(1'b0),
    .st_req_ready(st_req_ready),
    .st_req_seq(4'd0),
    .st_req_beat(4'd0),
    .st_req_last(1'b0),
    .st_req_mode(2'd0),
    .st_req_eew(2'd0),
    .st_req_base(32'd0),
    .st_req_offset(128'd0),
    .st_req_be(16'd0),
    .st_req_data(128'd0),
    .req_flush(1'b0),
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
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Clocks
  realtime period_ns;
  int cycle;

  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // tck at 50 MHz, out of phase with clk
  initial begin
    tck = 1'b0;
    #3.7;
    forever #10 tck = ~tck;
  end

`ifdef MBIST_STUCK_BIT
  // Write data bit 9 of macro 2 in bank 5 stuck at 0, which March C- must report
  initial force dut.u_bank5.\g_macro[2].u_sram.u_macro .wd_in[9] = 1'b0;
`endif

  // Errors
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("BENCH ERROR at cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "BENCH ERROR: watchdog at cycle %0d", cycle);
  end

  // TAP
  int update_cycle;

  task automatic tap_step(bit mode_select, bit data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  // From Run-Test/Idle through one scan and back; bits come out least significant first
  task automatic tap_scan(bit ir, int length, logic [31:0] data_in, output logic [31:0] data_out);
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
    @(negedge tck);
    tms = 1'b1;
    @(posedge tck);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, 32'(code), captured);
    if (captured[3:0] !== 4'b0101) fail($sformatf("Capture-IR gave %b, expected 0101", captured[3:0]));
  endtask

  task automatic tap_data(int length, logic [31:0] data_in, output logic [31:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_mbist_status(output logic [11:0] status);
    logic [31:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 32'd0, value);
    status = value[11:0];
  endtask

  // Register port
  // Outputs are read a quarter period after the edge that launches them, and
  // the request drops after the edge that takes the acknowledge.
  task automatic csr_read(logic [7:0] address, output logic [31:0] value);
    int waited;
    @(negedge clk);
    csr_req = 1'b1;
    csr_addr = address;
    waited = 0;
    value = 'x;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
      waited++;
      if (csr_ack === 1'b1) value = csr_rdata;
    end while (csr_ack !== 1'b1 && waited < 8);
    if (csr_ack !== 1'b1) fail($sformatf("no acknowledge for register %h", address));
    @(posedge clk);
    @(negedge clk);
    csr_req = 1'b0;
    csr_addr = 8'd0;
    @(negedge clk);
  endtask

  // One MBIST run from the TAP. Done is taken from STATUS only after running has
  // been seen, since a previous run leaves done set until the start crosses.
  task automatic mbist_run(string what, int limit, logic [11:0] expected);
    logic [31:0] value;
    logic [11:0] status;
    int requested;
    int finished;
    int elapsed;
    bit running_seen;

    tap_instruction(IR_MBIST_CTRL);
    tap_data(1, 32'd1, value);
    requested = update_cycle;

    running_seen = 1'b0;
    finished = -1;
    while (finished < 0 && cycle - requested < WATCHDOG) begin
      csr_read(CSR_STATUS, value);
      if (value[1] === 1'b1) running_seen = 1'b1;
      if (running_seen && value[2] === 1'b1) finished = cycle;
    end
    if (finished < 0) begin
      fail($sformatf("%s: no MBIST done within %0d cycles, STATUS reads %h", what, WATCHDOG, value));
    end else begin
      elapsed = finished - requested;
      $display("FIGURE mbist_cycles %0d", elapsed);
      if (elapsed >= limit) fail($sformatf("%s: MBIST took %0d cycles, limit %0d", what, elapsed, limit));
      if (elapsed < MARCH_CYCLES) fail($sformatf("%s: MBIST done after %0d cycles, fewer than March C- on four macros", what, elapsed));
      if (value[4:3] !== {1'b0, expected[1]}) fail($sformatf("%s: STATUS after MBIST reads %h, fail or aborted wrong", what, value));
    end

    // Result through the TAP, once the status message has crossed to tck
    repeat (8) @(negedge tck);
    tap_mbist_status(status);
    $display("MBIST_STATUS %h: done %b, fail %b, aborted %b, running %b, failing banks %b",
      status, status[0], status[1], status[2], status[3], status[11:4]);
    if (status !== expected) fail($sformatf("MBIST_STATUS reads %h after %s, expected %h", status, what, expected));
  endtask

  // Test
  initial begin
    logic [31:0] value;
    logic [11:0] status;
    int limit;

    errors = 0;
    limit = 11000;
    void'($value$plusargs("mbist_limit=%d", limit));
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = 8'd0;

    // Both resets
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (16) @(negedge clk);

    // IDCODE is selected by the TAP reset
    tap_step(1'b0, 1'b0, value[0]);
    tap_data(32, 32'd0, value);
    $display("IDCODE %h", value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", value, IDCODE_VALUE));
    tap_instruction(IR_IDCODE);
    tap_data(32, 32'd0, value);
    if (value !== IDCODE_VALUE) fail($sformatf("IDCODE selected by code reads %h", value));

    // Nothing reported before the start
    tap_mbist_status(status);
    $display("MBIST_STATUS before the start %h", status);
    if (status !== 12'h000) fail($sformatf("MBIST_STATUS before the start reads %h", status));
    csr_read(CSR_STATUS, value);
    if (value[4:1] !== 4'b0000) fail($sformatf("STATUS before the start reads %h", value));

    // A clean run
    fakeram7_fault_pkg::clear_faults();
    mbist_run("a clean run", limit, 12'h001);

    // A second run with one stuck parity bit in the last row of macro 1 of bank 6
    fakeram7_fault_pkg::plant_fault(fakeram7_fault_pkg::STUCK_AT, 6, 1, 255, 33, 1'b1);
    mbist_run("a planted fault", limit, 12'h403);
    fakeram7_fault_pkg::clear_faults();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
