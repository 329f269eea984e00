// Testbench of an MBIST start that meets a fault completion waiting for req_flush
`timescale 1ns/1ps

module mbist_flush_tb;

  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] EEW_32 = 2'd2;
  localparam logic [1:0] CAUSE_WINDOW = 2'd1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [7:0] CSR_STATUS = 8'h04;
  localparam logic [31:0] STATUS_RUNNING = 32'h02;
  localparam logic [31:0] STATUS_DONE = 32'h04;
  localparam logic [31:0] STATUS_AWAITING_FLUSH = 32'h20;
  localparam logic [31:0] WINDOW_END = 32'h2000_8000;
  localparam logic [31:0] FAULT_BASE = 32'h2000_7FF0;
  localparam logic [31:0] FILL_BASE = 32'h2000_7FC0;
  localparam logic [31:0] RESTART_BASE = 32'h2000_04C0;
  localparam int MAX_RECORDS = 64;
  localparam int MAX_ERRORS = 10;
  localparam int MBIST_LIMIT = 12000;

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
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.0718;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #3.7;
    forever #10 tck = ~tck;
  end

  // Errors
  int errors;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $error("MBIST flush bench failed");
      $finish;
    end
  endfunction

  // Data of store beat 'beat', different for each 'seed'
  function automatic logic [127:0] beat_data(logic [7:0] seed, int beat);
    logic [127:0] data;
    for (int k = 0; k < 16; k++) data[8*k +: 8] = 8'(seed + 8'(16 * beat + k)) ^ 8'h5A;
    return data;
  endfunction

  // Monitor
  // Responses and completions are logged in order. From cycle watch_from on, the first
  // cycle with a ready high and the first handshake are kept.
  int cycle;
  bit monitor_on;

  int response_count;
  logic [3:0] response_seq [MAX_RECORDS];
  logic [1:0] response_beat [MAX_RECORDS];
  logic [19:0] response_vd [MAX_RECORDS];
  logic [15:0] response_be [MAX_RECORDS];
  logic [127:0] response_data [MAX_RECORDS];

  int completion_count;
  logic [3:0] completion_seq [MAX_RECORDS];
  logic completion_store [MAX_RECORDS];
  logic completion_fault [MAX_RECORDS];
  logic [1:0] completion_cause [MAX_RECORDS];
  logic [5:0] completion_element [MAX_RECORDS];
  logic [31:0] completion_address [MAX_RECORDS];
  logic completion_error [MAX_RECORDS];

  int watch_from;
  int first_ready_cycle;
  int first_handshake_cycle;

  always @(posedge clk) begin
    cycle++;
    if (monitor_on) begin
      if ((ld_req_valid && ld_req_ready) || (st_req_valid && st_req_ready))
        if (watch_from >= 0 && cycle >= watch_from && first_handshake_cycle < 0) first_handshake_cycle = cycle;
      if ((ld_req_ready || st_req_ready) && watch_from >= 0 && cycle >= watch_from && first_ready_cycle < 0)
        first_ready_cycle = cycle;

      if (ld_rsp_valid) begin
        if (response_count < MAX_RECORDS) begin
          response_seq[response_count] = ld_rsp_seq;
          response_beat[response_count] = ld_rsp_beat;
          response_vd[response_count] = ld_rsp_vd;
          response_be[response_count] = ld_rsp_be;
          response_data[response_count] = ld_rsp_data;
        end
        response_count++;
      end

      if (cpl_valid) begin
        if (completion_count < MAX_RECORDS) begin
          completion_seq[completion_count] = cpl_seq;
          completion_store[completion_count] = cpl_store;
          completion_fault[completion_count] = cpl_fault;
          completion_cause[completion_count] = cpl_cause;
          completion_element[completion_count] = cpl_element;
          completion_address[completion_count] = cpl_address;
          completion_error[completion_count] = cpl_error;
        end
        completion_count++;
      end
    end
  end

  // Request ports
  // A driver holds each beat until the port takes it, and gives up at the next edge
  // once stop_drivers is set.
  bit stop_drivers;

  task automatic drive_load(logic [3:0] seq, int first_beat, logic [4:0] vd, logic [31:0] base);
    for (int beat = first_beat; beat < 4; beat++) begin
      bit taken;
      @(negedge clk);
      if (stop_drivers) break;
      ld_req_valid = 1'b1;
      ld_req_seq = seq;
      ld_req_beat = 4'(beat);
      ld_req_last = beat == 3;
      ld_req_mode = MODE_UNIT;
      ld_req_eew = EEW_32;
      ld_req_vd = vd;
      ld_req_base = base;
      ld_req_be = 16'hFFFF;
      taken = 1'b0;
      while (!taken && !stop_drivers) begin
        @(posedge clk);
        taken = ld_req_ready;
        if (!taken) @(negedge clk);
      end
      if (!taken) break;
    end
    @(negedge clk);
    ld_req_valid = 1'b0;
    ld_req_seq = '0;
    ld_req_beat = '0;
    ld_req_last = 1'b0;
    ld_req_vd = '0;
    ld_req_base = '0;
    ld_req_be = '0;
  endtask

  task automatic drive_store(logic [3:0] seq, int first_beat, logic [31:0] base, logic [7:0] seed);
    for (int beat = first_beat; beat < 4; beat++) begin
      bit taken;
      @(negedge clk);
      if (stop_drivers) break;
      st_req_valid = 1'b1;
      st_req_seq = seq;
      st_req_beat = 4'(beat);
      st_req_last = beat == 3;
      st_req_mode = MODE_UNIT;
      st_req_eew = EEW_32;
      st_req_base = base;
      st_req_be = 16'hFFFF;
      st_req_data = beat_data(seed, beat);
      taken = 1'b0;
      while (!taken && !stop_drivers) begin
        @(posedge clk);
        taken = st_req_ready;
        if (!taken) @(negedge clk);
      end
      if (!taken) break;
    end
    @(negedge clk);
    st_req_valid = 1'b0;
    st_req_seq = '0;
    st_req_beat = '0;
    st_req_last = 1'b0;
    st_req_base = '0;
    st_req_be = '0;
    st_req_data = '0;
  endtask

  task automatic wait_completions(int count, int limit, string what);
    int waited;
    waited = 0;
    while (completion_count < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (completion_count < count) fail($sformatf("%s: %0d of %0d completions after %0d cycles", what, completion_count, count, limit));
  endtask

  // Register port
  task automatic csr_read(logic [7:0] address, output logic [31:0] value, output int first_edge);
    int waited;
    waited = 0;
    value = '0;
    @(negedge clk);
    csr_req = 1'b1;
    csr_we = 1'b0;
    csr_addr = address;
    first_edge = cycle + 1;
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

  // STATUS poll from the start request until done
  // not_done_edge is the last edge at which a read that still saw MBIST not done
  // sampled its request. Such a read returns a value taken at that edge or later.
  bit polling;
  int running_edge;
  bit running_awaiting_flush;
  int not_done_edge;
  int done_edge;

  task automatic poll_status();
    logic [31:0] value;
    int edge_number;
    running_edge = -1;
    done_edge = -1;
    not_done_edge = -1;
    while (polling) begin
      csr_read(CSR_STATUS, value, edge_number);
      if ((value & STATUS_RUNNING) != 0 && running_edge < 0) begin
        running_edge = edge_number;
        running_awaiting_flush = (value & STATUS_AWAITING_FLUSH) != 0;
      end
      if ((value & STATUS_DONE) != 0) begin
        done_edge = edge_number;
        polling = 1'b0;
      end else begin
        not_done_edge = edge_number;
      end
    end
  endtask

  // TAP
  task automatic tap_step(logic mode_select, logic data_in);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
  endtask

  // From Run-Test/Idle through one scan and back to Run-Test/Idle
  task automatic tap_scan(logic ir, int length, logic [31:0] data_in);
    tap_step(1'b1, 1'b0);
    if (ir) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int k = 0; k < length; k++) tap_step(k == length - 1, data_in[k]);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // Checks
  task automatic expect_completion(int index, logic [3:0] seq, logic store, logic fault, logic check_error);
    if (index >= completion_count) return;
    if (completion_seq[index] != seq || completion_store[index] != store || completion_fault[index] != fault
        || (fault && (completion_cause[index] != CAUSE_WINDOW || completion_element[index] != 6'd4
                      || completion_address[index] != WINDOW_END))
        || (!fault && (completion_cause[index] != 0 || completion_element[index] != 0 || completion_address[index] != 0))
        || (check_error && completion_error[index]))
      fail($sformatf("completion %0d: seq %0d store %0d fault %0d cause %0d element %0d address %h error %0d, expected seq %0d store %0d fault %0d%s",
                     index, completion_seq[index], completion_store[index], completion_fault[index], completion_cause[index],
                     completion_element[index], completion_address[index], completion_error[index], seq, store, fault,
                     fault ? " cause 1 element 4 address 2000_8000" : ""));
  endtask

  task automatic expect_response(int index, logic [3:0] seq, int beat, logic [4:0] vd, logic [15:0] be);
    if (index >= response_count) return;
    if (response_seq[index] != seq || response_beat[index] != 2'(beat) || response_vd[index] != {4{vd}} || response_be[index] != be)
      fail($sformatf("response %0d: seq %0d beat %0d vd %h be %h, expected seq %0d beat %0d vd %h be %h",
                     index, response_seq[index], response_beat[index], response_vd[index], response_be[index],
                     seq, beat, {4{vd}}, be));
    else if (be == 16'h0000 && response_data[index] != '0)
      fail($sformatf("response %0d: data %h with no byte enabled", index, response_data[index]));
  endtask

  task automatic expect_data(int index, logic [127:0] data, string what);
    if (index >= response_count) return;
    if (response_data[index] != data)
      fail($sformatf("response %0d (%s): data %h, expected %h", index, what, response_data[index], data));
  endtask

  // Readies low and no beat taken from the hold, and from the flush on, until MBIST shows done
  task automatic check_closed_ports(int flush_edge);
    if (running_edge < 0) begin
      fail("STATUS never showed MBIST running after the start request");
      return;
    end
    if (!running_awaiting_flush) fail("STATUS did not show the fault completion awaiting req_flush when MBIST was running");
    if (running_edge > flush_edge) fail("the start request was not taken before req_flush");
    if (done_edge < 0) begin
      fail($sformatf("MBIST not done %0d cycles after req_flush", MBIST_LIMIT));
      return;
    end
    if (first_ready_cycle >= 0 && first_ready_cycle < not_done_edge - 2)
      fail($sformatf("ready high at cycle %0d, while STATUS showed MBIST not done at cycle %0d (running seen at %0d, req_flush at %0d, done at %0d)",
                     first_ready_cycle, not_done_edge, running_edge, flush_edge, done_edge));
    if (first_handshake_cycle >= 0 && first_handshake_cycle < not_done_edge - 2)
      fail($sformatf("a beat was taken at cycle %0d, while STATUS showed MBIST not done at cycle %0d (req_flush at %0d, done at %0d)",
                     first_handshake_cycle, not_done_edge, flush_edge, done_edge));
  endtask

  // Fault, start and flush
  // The core holds its req_flush after the fault completion. The start request follows
  // start_delay cycles after that completion and req_flush flush_delay cycles after the
  // start's Update-DR. The task returns at the negedge after the req_flush edge.
  task automatic start_then_flush(int start_delay, int flush_delay, output int flush_edge);
    int update_cycle;
    repeat (start_delay) @(negedge clk);
    tap_scan(1'b0, 1, 32'd1);
    update_cycle = cycle;
    polling = 1'b1;
    fork
      poll_status();
    join_none
    wait (running_edge >= 0 || cycle > update_cycle + 200);
    @(negedge clk);
    watch_from = cycle + 4;
    while (cycle < update_cycle + flush_delay) @(negedge clk);
    req_flush = 1'b1;
    @(negedge clk);
    req_flush = 1'b0;
    flush_edge = cycle;
  endtask

  // Ends the run's drivers 400 cycles after done, or after the limit
  task automatic wait_done();
    int start_cycle;
    start_cycle = cycle;
    while (polling && cycle < start_cycle + MBIST_LIMIT) @(negedge clk);
    polling = 1'b0;
    repeat (400) @(negedge clk);
    stop_drivers = 1'b1;
    @(negedge clk);
    @(negedge clk);
    stop_drivers = 1'b0;
  endtask

  // Store case
  // Store tag 0 leaves the window at beat 1 while the younger load tag 1 is offered
  // beside it. The restart moves the base back into the window, and load tag 1 then
  // reads the 48 bytes that the restarted beats wrote.
  task automatic test_store();
    int flush_edge;

    fork
      drive_store(4'd0, 0, FAULT_BASE, 8'h10);
      drive_load(4'd1, 0, 5'd3, RESTART_BASE);
      begin
        wait_completions(1, 300, "fault completion of store tag 0");
        stop_drivers = 1'b1;
      end
    join
    stop_drivers = 1'b0;
    expect_completion(0, 4'd0, 1'b1, 1'b1, 1'b0);

    start_then_flush(350, 550, flush_edge);
    fork
      drive_store(4'd0, 1, RESTART_BASE, 8'h80);
      drive_load(4'd1, 0, 5'd3, RESTART_BASE);
      wait_done();
    join
    wait_completions(3, 10, "restarted store and load");
    check_closed_ports(flush_edge);

    if (response_count != 4) fail($sformatf("%0d response beats, expected the 4 of load tag 1", response_count));
    if (completion_count != 3) fail($sformatf("%0d completions, expected 3", completion_count));
    expect_completion(1, 4'd0, 1'b1, 1'b0, 1'b0);
    expect_completion(2, 4'd1, 1'b0, 1'b0, 1'b0);
    for (int beat = 0; beat < 4; beat++) expect_response(beat, 4'd1, beat, 5'd3, 16'hFFFF);
    for (int beat = 1; beat < 4; beat++) expect_data(beat, beat_data(8'h80, beat), "bytes of the restarted store");
  endtask

  // Load case
  // Load tag 1 leaves the window at beat 1 while the younger store tag 2 is offered
  // beside it. After the flush the restarted load and a younger load of the
  // same bytes must agree, since nothing writes them in between, and a load after store
  // tag 3 must see that store.
  task automatic test_load();
    int flush_edge;

    drive_store(4'd0, 0, FILL_BASE, 8'h30);
    wait_completions(1, 300, "fill store tag 0");

    fork
      drive_load(4'd1, 0, 5'd8, FAULT_BASE);
      drive_store(4'd2, 0, RESTART_BASE, 8'h50);
      begin
        wait_completions(2, 300, "fault completion of load tag 1");
        stop_drivers = 1'b1;
      end
    join
    stop_drivers = 1'b0;
    expect_completion(0, 4'd0, 1'b1, 1'b0, 1'b0);
    expect_completion(1, 4'd1, 1'b0, 1'b1, 1'b1);
    if (response_count != 2) fail($sformatf("%0d response beats before the flush, expected beats 0 and 1 of load tag 1", response_count));
    expect_response(0, 4'd1, 0, 5'd8, 16'hFFFF);
    expect_response(1, 4'd1, 1, 5'd8, 16'h0000);
    expect_data(0, beat_data(8'h30, 3), "bytes of fill store tag 0");

    start_then_flush(300, 600, flush_edge);
    fork
      begin
        drive_load(4'd1, 1, 5'd8, RESTART_BASE);
        drive_load(4'd2, 0, 5'd12, RESTART_BASE);
        drive_load(4'd4, 0, 5'd16, RESTART_BASE);
      end
      drive_store(4'd3, 0, RESTART_BASE, 8'hC0);
      wait_done();
    join
    wait_completions(6, 10, "restarted load and younger instructions");
    check_closed_ports(flush_edge);

    if (response_count != 13) fail($sformatf("%0d response beats, expected 13", response_count));
    if (completion_count != 6) fail($sformatf("%0d completions, expected 6", completion_count));
    expect_completion(2, 4'd1, 1'b0, 1'b0, 1'b0);
    expect_completion(3, 4'd2, 1'b0, 1'b0, 1'b0);
    expect_completion(4, 4'd3, 1'b1, 1'b0, 1'b0);
    expect_completion(5, 4'd4, 1'b0, 1'b0, 1'b1);
    for (int beat = 1; beat < 4; beat++) expect_response(1 + beat, 4'd1, beat, 5'd8, 16'hFFFF);
    for (int beat = 0; beat < 4; beat++) expect_response(5 + beat, 4'd2, beat, 5'd12, 16'hFFFF);
    for (int beat = 0; beat < 4; beat++) expect_response(9 + beat, 4'd4, beat, 5'd16, 16'hFFFF);
    for (int beat = 1; beat < 4; beat++)
      if (response_count >= 13 && response_data[1 + beat] != response_data[5 + beat])
        fail($sformatf("restarted load tag 1 beat %0d returned %h, load tag 2 read %h from the same bytes",
                       beat, response_data[1 + beat], response_data[5 + beat]));
    for (int beat = 0; beat < 4; beat++) expect_data(9 + beat, beat_data(8'hC0, beat), "bytes of store tag 3");
  endtask

  // Run
  initial begin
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
    cycle = 0;
    monitor_on = 1'b0;
    response_count = 0;
    completion_count = 0;
    watch_from = -1;
    first_ready_cycle = -1;
    first_handshake_cycle = -1;
    stop_drivers = 1'b0;
    polling = 1'b0;
    running_edge = -1;
    running_awaiting_flush = 1'b0;
    not_done_edge = -1;
    done_edge = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";

    // Both resets, then MBIST_CTRL selected
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    #45;
    trst_n = 1'b1;
    repeat (8) @(negedge clk);
    monitor_on = 1'b1;
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_scan(1'b1, 4, 32'(IR_MBIST_CTRL));

    case (test_name)
      "store": test_store();
      "load": test_load();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("MBIST flush bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #40000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
