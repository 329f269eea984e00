// Scan shift through all 16 chains of the routed vlsu netlist
`timescale 1ns/1ps

module vlsu_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 8192;
  localparam int MIN_WINDOW = 512;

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
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(8'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata)
  );

  // Bank pins at the end of the top's share of each chain
  wire [15:0] bank_scan_in = {
    dut.u_bank7.scan_in, dut.u_bank6.scan_in, dut.u_bank5.scan_in, dut.u_bank4.scan_in,
    dut.u_bank3.scan_in, dut.u_bank2.scan_in, dut.u_bank1.scan_in, dut.u_bank0.scan_in
  };
  wire [15:0] bank_scan_out = {
    dut.u_bank7.scan_out, dut.u_bank6.scan_out, dut.u_bank5.scan_out, dut.u_bank4.scan_out,
    dut.u_bank3.scan_out, dut.u_bank2.scan_out, dut.u_bank1.scan_out, dut.u_bank0.scan_out
  };

  // Errors
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("BENCH ERROR: %s", message);
  endfunction

  // Chain description
  // Each line of +chains=FILE reads: chain, length, inversions, top flops, segment length.
  int expected_length [CHAINS];
  int expected_inversions [CHAINS];
  int expected_top [CHAINS];
  int expected_segment [CHAINS];

  task automatic read_chains();
    string path;
    int handle;
    int chain;
    int length;
    int inversions;
    int top;
    int segment;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "BENCH ERROR: no +chains=FILE");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "BENCH ERROR: cannot read %s", path);
    end
    while ($fscanf(handle, "%d %d %d %d %d", chain, length, inversions, top, segment) == 5) begin
      if (chain < 0 || chain >= CHAINS || seen[chain]) begin
        $fatal(1, "BENCH ERROR: chain %0d repeated or out of range in %s", chain, path);
      end
      seen[chain] = 1'b1;
      expected_length[chain] = length;
      expected_inversions[chain] = inversions;
      expected_top[chain] = top;
      expected_segment[chain] = segment;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $fatal(1, "BENCH ERROR: chain %0d missing from %s", c, path);
      end
    end
  endtask

  // Shift clock
  realtime period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Pattern and samples
  // Bits go in at the falling edge and the chain takes them at the next rising
  // edge. Every point is sampled a quarter period after the falling edge, once
  // the lockup latches have opened, so a sample at step t shows the state after
  // t rising edges.
  logic sent [CHAINS][MAX_SHIFTS];
  logic got_out [CHAINS][MAX_SHIFTS];
  logic got_bank_in [CHAINS][MAX_SHIFTS];
  logic got_bank_out [CHAINS][MAX_SHIFTS];

  // First step from which a stream holds no X
  function automatic int known_from(ref logic stream [MAX_SHIFTS], input int shifts);
    for (int t = shifts - 1; t >= 0; t--) begin
      if ($isunknown(stream[t])) return t + 1;
    end
    return 0;
  endfunction

  // Finds the delay d at which samples[t] equals stream[t - d], inverted or
  // not, at every step t at which stream[t - d] is known, over a window of at
  // least MIN_WINDOW steps.
  function automatic void match_delay(ref logic stream [MAX_SHIFTS], ref logic samples [MAX_SHIFTS],
                                      input int shifts, output int delay, output int inverted);
    int first;
    first = known_from(stream, shifts);
    delay = -1;
    inverted = -1;
    for (int d = 0; first + d + MIN_WINDOW <= shifts; d++) begin
      logic flip;
      bit matched;
      flip = samples[first + d] ^ stream[first];
      if ($isunknown(flip)) continue;
      matched = 1'b1;
      for (int t = first + d; t < shifts; t++) begin
        if (samples[t] !== (stream[t - d] ^ flip)) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        delay = d;
        inverted = int'(flip);
        return;
      end
    end
  endfunction

  // Step of the first disagreement with the expected delay and inversion, or -1
  function automatic int first_miss(ref logic stream [MAX_SHIFTS], ref logic samples [MAX_SHIFTS],
                                    input int shifts, input int delay, input bit flip);
    for (int t = known_from(stream, shifts) + delay; t < shifts; t++) begin
      if (samples[t] !== (stream[t - delay] ^ flip)) return t;
    end
    return -1;
  endfunction

  task automatic check_part(string part, int chain, ref logic stream [MAX_SHIFTS], ref logic samples [MAX_SHIFTS],
                            input int shifts, input int delay, input int inversions);
    int measured;
    int inverted;
    int miss;
    bit flip;

    flip = inversions[0];
    match_delay(stream, samples, shifts, measured, inverted);
    if (measured < 0) begin
      miss = first_miss(stream, samples, shifts, delay, flip);
      if (miss < 0) begin
        fail($sformatf("chain %0d %s: no delay fits over %0d steps", chain, part, MIN_WINDOW));
      end else begin
        fail($sformatf("chain %0d %s: no delay fits; at %0d flops step %0d reads %b, expected %b",
          chain, part, delay, miss, samples[miss], stream[miss - delay] ^ flip));
      end
      $display("CHAIN %0d %s no fit", chain, part);
    end else begin
      if (measured != delay || inverted != int'(flip)) begin
        fail($sformatf("chain %0d %s: %0d flops, %0s, expected %0d flops, %0s",
          chain, part, measured, inverted ? "inverting" : "not inverting",
          delay, flip ? "inverting" : "not inverting"));
      end
      $display("CHAIN %0d %s %0d flops %0s", chain, part, measured, inverted ? "inverting" : "not inverting");
    end
  endtask

  // Test
  initial begin
    int shifts;
    int longest;

    errors = 0;
    read_chains();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] != expected_top[c] + expected_segment[c]) begin
        fail($sformatf("chain %0d: description gives %0d flops, but %0d at the top and %0d in the segment",
          c, expected_length[c], expected_top[c], expected_segment[c]));
      end
      if (expected_length[c] > longest) longest = expected_length[c];
    end

    // Flush the longest chain once and check the pattern over as many steps again
    shifts = 2 * longest + MIN_WINDOW;
    if (shifts > MAX_SHIFTS) begin
      $fatal(1, "BENCH ERROR: chains of %0d flops need more than %0d shifts", longest, MAX_SHIFTS);
    end

    // Shift mode, TAP held in reset
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = '0;
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;

    for (int t = 0; t < shifts; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][t] = 1'($urandom);
        scan_in[c] = sent[c][t];
      end
      #(period_ns / 4.0);
      for (int c = 0; c < CHAINS; c++) begin
        got_out[c][t] = scan_out[c];
        got_bank_in[c][t] = bank_scan_in[c];
        got_bank_out[c][t] = bank_scan_out[c];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      check_part("top share", c, sent[c], got_bank_in[c], shifts, expected_top[c], expected_top[c]);
      check_part("bank segment", c, got_bank_in[c], got_bank_out[c], shifts, expected_segment[c], expected_segment[c]);
      check_part("whole", c, sent[c], got_out[c], shifts, expected_length[c], expected_inversions[c]);
    end

    $display("FIGURE scan_shifts %0d", shifts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
