// Testbench of the element that a seg store's unsupported-pair fault reports
`timescale 1ns/1ps

module seg_fault_tb;

  localparam logic [1:0] MODE_SEG2 = 2'd1;
  localparam logic [1:0] MODE_SEG4 = 2'd2;
  localparam logic [1:0] EEW_8 = 2'd0;
  localparam logic [1:0] EEW_16 = 2'd1;
  localparam logic [1:0] EEW_32 = 2'd2;
  localparam logic [1:0] CAUSE_UNSUPPORTED = 2'd3;
  localparam int MAX_ERRORS = 10;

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
      $error("seg fault bench failed");
      $finish;
    end
  endfunction

  // Completions
  int completion_count;
  logic [3:0] completion_seq;
  logic completion_store;
  logic completion_fault;
  logic [1:0] completion_cause;
  logic [5:0] completion_element;
  logic [31:0] completion_address;
  bit monitor_on;

  always @(posedge clk) begin
    if (monitor_on && cpl_valid) begin
      if (completion_count == 0) begin
        completion_seq = cpl_seq;
        completion_store = cpl_store;
        completion_fault = cpl_fault;
        completion_cause = cpl_cause;
        completion_element = cpl_element;
        completion_address = cpl_address;
      end
      completion_count++;
    end
    if (monitor_on && ld_rsp_valid) fail("load response without a load");
  end

  // One seg store, tag 0 after a clk reset
  // Beats before active_beat have no enables, and beats after it take later_be. The
  // core stops offering beats once the fault completion is out.
  task automatic seg_store(logic [1:0] mode, logic [1:0] eew, logic [31:0] base, int active_beat,
                           logic [15:0] active_be, logic [15:0] later_be,
                           logic [5:0] element, logic [31:0] address);
    int beats;
    int waited;
    beats = mode == MODE_SEG4 ? 16 : 8;

    @(negedge clk);
    monitor_on = 1'b0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    completion_count = 0;
    monitor_on = 1'b1;

    for (int beat = 0; beat < beats && completion_count == 0; beat++) begin
      bit taken;
      st_req_valid = 1'b1;
      st_req_seq = 4'd0;
      st_req_beat = 4'(beat);
      st_req_last = beat == beats - 1;
      st_req_mode = mode;
      st_req_eew = eew;
      st_req_base = base;
      st_req_be = beat == active_beat ? active_be : beat > active_beat ? later_be : 16'h0000;
      for (int k = 0; k < 16; k++) st_req_data[8*k +: 8] = 8'(16 * beat + k);
      taken = 1'b0;
      while (!taken && completion_count == 0) begin
        @(posedge clk);
        taken = st_req_ready;
        @(negedge clk);
      end
    end
    st_req_valid = 1'b0;
    st_req_seq = '0;
    st_req_beat = '0;
    st_req_last = 1'b0;
    st_req_mode = '0;
    st_req_eew = '0;
    st_req_base = '0;
    st_req_be = '0;
    st_req_data = '0;

    waited = 0;
    while (completion_count == 0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    repeat (20) @(negedge clk);

    if (completion_count != 1)
      fail($sformatf("seg%0d store, eew %0d, base %h, beat %0d be %h: %0d completions, expected 1",
                     mode == MODE_SEG4 ? 4 : 2, eew, base, active_beat, active_be, completion_count));
    else if (completion_seq != 4'd0 || !completion_store || !completion_fault || completion_cause != CAUSE_UNSUPPORTED
             || completion_element != element || completion_address != address)
      fail($sformatf("seg%0d store, eew %0d, base %h, beat %0d be %h: completion seq %0d store %0d fault %0d cause %0d element %0d address %h, expected seq 0 store 1 fault 1 cause 3 element %0d address %h",
                     mode == MODE_SEG4 ? 4 : 2, eew, base, active_beat, active_be, completion_seq, completion_store,
                     completion_fault, completion_cause, completion_element, completion_address, element, address));

    req_flush = 1'b1;
    @(negedge clk);
    req_flush = 1'b0;
    repeat (4) @(negedge clk);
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
    completion_count = 0;
    monitor_on = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";

    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (4) @(negedge clk);
    trst_n = 1'b1;

    // Lane l of beat j is element 4*j + l at base + 16*j + 4*l.
    if (test_name == "seg_store") begin
      seg_store(MODE_SEG2, EEW_32, 32'h2000_0380, 4, 16'hFF00, 16'h0000, 6'd18, 32'h2000_03C8);
      seg_store(MODE_SEG2, EEW_16, 32'h2000_0200, 6, 16'hF000, 16'hFFFF, 6'd27, 32'h2000_026C);
      seg_store(MODE_SEG2, EEW_32, 32'h2000_0100, 2, 16'h0F00, 16'hFFFF, 6'd10, 32'h2000_0128);
      seg_store(MODE_SEG4, EEW_32, 32'h2000_1000, 13, 16'h00F0, 16'hFFFF, 6'd53, 32'h2000_10D4);
      seg_store(MODE_SEG4, EEW_8, 32'h2000_0400, 15, 16'hF000, 16'h0000, 6'd63, 32'h2000_04FC);
      seg_store(MODE_SEG4, EEW_16, 32'h2000_6000, 7, 16'h000F, 16'h0F0F, 6'd28, 32'h2000_6070);
    end else begin
      fail($sformatf("unknown test '%s'", test_name));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("seg fault bench failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
