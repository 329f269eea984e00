// Four-state reset check of the whole vlsu
`timescale 1ns/1ps

module vlsu_reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int TAP_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 100;

  // The synchronous resets inside the core and the banks act at the edges
  // after rst_sync_n falls, so checking starts at the third edge of reset.
  localparam int CHECK_FROM = 3;

  // Ports, every input known from time 0
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         tck = 1'b0;
  logic         trst_n = 1'b1;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

  logic         ld_req_valid = 1'b0;
  wire          ld_req_ready;
  logic [3:0]   ld_req_seq = '0;
  logic [3:0]   ld_req_beat = '0;
  logic         ld_req_last = 1'b0;
  logic [1:0]   ld_req_mode = '0;
  logic [1:0]   ld_req_eew = '0;
  logic [4:0]   ld_req_vd = '0;
  logic [31:0]  ld_req_base = '0;
  logic [127:0] ld_req_offset = '0;
  logic [15:0]  ld_req_be = '0;

  logic         st_req_valid = 1'b0;
  wire          st_req_ready;
  logic [3:0]   st_req_seq = '0;
  logic [3:0]   st_req_beat = '0;
  logic         st_req_last = 1'b0;
  logic [1:0]   st_req_mode = '0;
  logic [1:0]   st_req_eew = '0;
  logic [31:0]  st_req_base = '0;
  logic [127:0] st_req_offset = '0;
  logic [15:0]  st_req_be = '0;
  logic [127:0] st_req_data = '0;

  logic         req_flush = 1'b0;

  wire          ld_rsp_valid;
  wire  [3:0]   ld_rsp_seq;
  wire  [1:0]   ld_rsp_beat;
  wire  [19:0]  ld_rsp_vd;
  wire  [15:0]  ld_rsp_be;
  wire  [127:0] ld_rsp_data;

  wire          cpl_valid;
  wire  [3:0]   cpl_seq;
  wire          cpl_store;
  wire          cpl_fault;
  wire  [1:0]   cpl_cause;
  wire  [5:0]   cpl_element;
  wire  [31:0]  cpl_address;
  wire          cpl_error;

  logic         csr_req = 1'b0;
  logic         csr_we = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;

  vlsu dut (.*);

  // Clocks
  // tck runs at 50 MHz with a phase unrelated to clk.
  localparam realtime PERIOD_NS = 1.0718;

  initial begin
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #10 tck = ~tck;
  end

  // Checks
  int unknowns;
  int checks;
  int cycle;

  function automatic void known(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $error("cycle %0d (rst_n %b, trst_n %b): %s is %b", cycle, rst_n, trst_n, name, value);
      end
    end
  endfunction

  function automatic void check_controls();
    // Top ports
    known("ld_req_ready", ld_req_ready);
    known("st_req_ready", st_req_ready);
    known("ld_rsp_valid", ld_rsp_valid);
    known("cpl_valid", cpl_valid);
    known("cpl_store", cpl_store);
    known("cpl_fault", cpl_fault);
    known("cpl_error", cpl_error);
    known("csr_ack", csr_ack);
    known("tdo", tdo);
    known("scan_out", scan_out);

    // Requests and controls to the banks
    known("bank_ld_valid", dut.bank_ld_valid);
    known("bank_st_valid", dut.bank_st_valid);
    known("bank_st_older", dut.bank_st_older);
    known("parity_inject", dut.parity_inject);
    known("mbist_run", dut.mbist_run);

    // Bank responses, credits and status
    known("bank_rsp_valid", dut.bank_rsp_valid);
    known("bank_rsp_error", dut.bank_rsp_error);
    known("bank_ld_credit", dut.bank_ld_credit);
    known("bank_st_credit", dut.bank_st_credit);
    known("bank_wq_empty", dut.bank_wq_empty);
    known("bank_mbist_done", dut.bank_mbist_done);
    known("bank_mbist_fail", dut.bank_mbist_fail);

    // Status and crossings
    known("rst_sync_n", dut.rst_sync_n);
    known("core_idle", dut.core_idle);
    known("core_drained", dut.core_drained);
    known("fault_pending", dut.fault_pending);
    known("mbist_hold", dut.mbist_hold);
    known("mbist_running", dut.mbist_running);
    known("mbist_done", dut.mbist_done);
    known("mbist_fail", dut.mbist_fail);
    known("mbist_aborted", dut.mbist_aborted);
    known("event_load_beat", dut.event_load_beat);
    known("event_store_beat", dut.event_store_beat);
    known("event_stall", dut.event_stall);
    known("event_parity", dut.event_parity);
    // The start acknowledge travels in the status message, which stays unknown
    // until the TAP has taken the first one after power-up, as done and the bank
    // flags do.
    known("start_request", dut.start_request);
    known("status_request", dut.status_request);
    known("status_ack", dut.status_ack);
    known("tap_aborted", dut.tap_aborted);
  endfunction

  // Checked on every falling clk edge once the resets have acted
  always @(negedge clk) begin
    if (cycle >= CHECK_FROM) begin
      check_controls();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Resets
  // Both start high and fall before the first clock edge, so that the
  // asynchronous clears see a falling edge.
  initial begin
    #0.1;
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
  end

  initial begin
    #0.1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (trst_n);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    #(PERIOD_NS / 4.0);

    if (checks == 0) begin
      $error("no control was checked");
    end else if (unknowns == 0) begin
      $display("RESET_X PASS: %0d checks over %0d cycles, no control unknown", checks, cycle - CHECK_FROM);
    end else begin
      $display("RESET_X FAIL: %0d of %0d checks found an unknown control", unknowns, checks);
    end
    $finish;
  end

endmodule
