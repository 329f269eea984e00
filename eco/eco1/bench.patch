--- a/tb/vlsu_csr_tb.sv
+++ b/tb/vlsu_csr_tb.sv
@@ -0,0 +1,339 @@
+// Unit testbench of the register file's parity log, up to a saturated count
+`timescale 1ns/1ns
+
+module vlsu_csr_tb;
+
+  localparam logic [7:0] CSR_PARITY_COUNT = 8'h0C;
+  localparam logic [7:0] CSR_PARITY_ADDR = 8'h10;
+  localparam int PERIOD = 2;
+  localparam logic [31:0] COUNT_FULL = 32'hFFFF_FFFF;
+  // An odd step gives 2^32 different addresses before the first comes back.
+  localparam logic [31:0] ADDRESS_STEP = 32'h9E37_79B1;
+
+  // Ports
+  logic clk;
+  logic rst_n;
+  logic csr_req;
+  logic csr_we;
+  logic [7:0] csr_addr;
+  logic [31:0] csr_wdata;
+  wire csr_ack;
+  wire [31:0] csr_rdata;
+  logic event_parity;
+  logic [31:0] parity_address;
+  wire parity_inject;
+
+  vlsu_csr dut (
+    .clk(clk),
+    .rst_n(rst_n),
+    .csr_req(csr_req),
+    .csr_we(csr_we),
+    .csr_addr(csr_addr),
+    .csr_wdata(csr_wdata),
+    .csr_ack(csr_ack),
+    .csr_rdata(csr_rdata),
+    .event_load_beat(1'b0),
+    .event_store_beat(1'b0),
+    .event_stall(1'b0),
+    .event_parity(event_parity),
+    .parity_address(parity_address),
+    .core_idle(1'b1),
+    .fault_pending(1'b0),
+    .mbist_running(1'b0),
+    .mbist_done(1'b0),
+    .mbist_fail(1'b0),
+    .mbist_aborted(1'b0),
+    .parity_inject(parity_inject)
+  );
+
+  initial begin
+    clk = 1'b0;
+    forever #(PERIOD / 2) clk = ~clk;
+  end
+
+  // Errors
+  int errors;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("BENCH ERROR at %0t: %s", $time, message);
+  endfunction
+
+  // New address at every edge while walking
+  bit walk;
+
+  always @(posedge clk) if (walk) parity_address <= parity_address + ADDRESS_STEP;
+
+  // Edges seen at the port, as times of the rising edge
+  time error_time;
+  time request_time;
+  time ack_time;
+  time read_latency;
+  longint errors_driven;
+
+  // Expected log, by the table of the parity log
+  bit [31:0] expected_count;
+  bit [31:0] expected_address;
+
+  function automatic void log_errors(longint count, bit [31:0] first_address);
+    if (count == 0) return;
+    if (expected_count == 0) expected_address = first_address;
+    if (longint'(expected_count) + count >= longint'(COUNT_FULL)) expected_count = COUNT_FULL;
+    else expected_count += 32'(count);
+  endfunction
+
+  // Register port
+  task automatic csr_access(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata);
+    int waited = 0;
+    @(negedge clk);
+    csr_req = 1'b1;
+    csr_we = write;
+    csr_addr = address;
+    csr_wdata = wdata;
+    request_time = $time;
+    rdata = 32'd0;
+    do begin
+      @(posedge clk);
+      waited++;
+    end while (!csr_ack && waited < 8);
+    if (csr_ack) begin
+      ack_time = $time;
+      read_latency = ack_time - request_time;
+      rdata = csr_rdata;
+    end else begin
+      fail($sformatf("no acknowledge for register %h", address));
+    end
+    @(negedge clk);
+    csr_req = 1'b0;
+    csr_we = 1'b0;
+    csr_addr = 8'd0;
+    csr_wdata = 32'd0;
+    @(negedge clk);
+  endtask
+
+  task automatic csr_write(bit [7:0] address, bit [31:0] value);
+    bit [31:0] ignored;
+    csr_access(1'b1, address, value, ignored);
+  endtask
+
+  task automatic csr_expect(bit [7:0] address, bit [31:0] wanted, string what);
+    bit [31:0] value;
+    csr_access(1'b0, address, 32'd0, value);
+    if (value !== wanted) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
+  endtask
+
+  task automatic expect_log(string what);
+    csr_expect(CSR_PARITY_COUNT, expected_count, {"PARITY_COUNT ", what});
+    csr_expect(CSR_PARITY_ADDR, expected_address, {"PARITY_ADDR ", what});
+  endtask
+
+  task automatic clear_count();
+    csr_write(CSR_PARITY_COUNT, 32'h1);
+    expected_count = 0;
+  endtask
+
+  // Waits for the given number of falling edges without waking on every cycle. The
+  // delay ends between edges, so that the falling edge is never raced.
+  task automatic wait_edges(longint count);
+    if (count <= 0) return;
+    #(longint'(PERIOD) * count - PERIOD / 2);
+    @(negedge clk);
+  endtask
+
+  // Errors on every edge, each with its own address, from the next falling edge until
+  // stop_errors is called at a falling edge
+  time run_start;
+  bit [31:0] run_first;
+
+  task automatic start_errors(bit [31:0] first_address);
+    @(negedge clk);
+    parity_address = first_address;
+    event_parity = 1'b1;
+    walk = 1'b1;
+    run_start = $time + PERIOD / 2;
+    run_first = first_address;
+  endtask
+
+  function automatic longint run_edges(time last_edge);
+    return (longint'(last_edge) - longint'(run_start)) / PERIOD + 1;
+  endfunction
+
+  task automatic stop_errors(output longint count);
+    event_parity = 1'b0;
+    walk = 1'b0;
+    count = run_edges($time - PERIOD / 2);
+    errors_driven += count;
+    log_errors(count, run_first);
+  endtask
+
+  task automatic error_run(longint count, bit [31:0] first_address);
+    longint driven;
+    start_errors(first_address);
+    wait_edges(count);
+    stop_errors(driven);
+    if (driven != count) fail($sformatf("%0d errors driven where %0d were meant", driven, count));
+  endtask
+
+  // Reads while the errors go on. A read returns the log as it was two edges before
+  // its acknowledge.
+  task automatic expect_running(string what, output bit [31:0] count);
+    bit [31:0] value;
+    longint total;
+    csr_access(1'b0, CSR_PARITY_COUNT, 32'd0, value);
+    total = longint'(expected_count) + run_edges(ack_time - 2 * PERIOD);
+    count = total >= longint'(COUNT_FULL) ? COUNT_FULL : 32'(total);
+    if (value !== count)
+      fail($sformatf("PARITY_COUNT %s: reads %h, expected %h", what, value, count));
+    csr_access(1'b0, CSR_PARITY_ADDR, 32'd0, value);
+    if (value !== (expected_count == 0 ? run_first : expected_address))
+      fail($sformatf("PARITY_ADDR %s: reads %h, expected %h", what, value,
+                     expected_count == 0 ? run_first : expected_address));
+  endtask
+
+  // Starts a read at the time that makes it return the given count
+  task automatic expect_running_at(bit [31:0] count, string what);
+    longint edges = longint'(count) - longint'(expected_count);
+    time start = run_start + (edges + 1) * PERIOD - read_latency - PERIOD;
+    bit [31:0] expected;
+    if (start < $time) fail($sformatf("read for count %h planned too late", count));
+    wait_edges((longint'(start) - longint'($time)) / PERIOD);
+    expect_running(what, expected);
+    if (expected != count) fail($sformatf("read planned for count %h came at count %h", count, expected));
+  endtask
+
+  // A write to PARITY_COUNT and one error, the error raised a given number of cycles
+  // after the write's request (before it when negative). Both are driven from this one
+  // process, cycle by cycle. The edges seen decide which case of the table applies.
+  int before_hits;
+  int same_edge_hits;
+  int after_hits;
+  int same_edge_delay;
+
+  task automatic write_with_error(int delay, bit [31:0] address, output longint apart);
+    int write_step = delay < 0 ? -delay : 0;
+    int error_step = delay > 0 ? delay : 0;
+    bit acknowledged = 1'b0;
+    for (int step = 0; step < 16 && (step <= error_step || !acknowledged || csr_req); step++) begin
+      @(negedge clk);
+      if (acknowledged) begin
+        csr_req = 1'b0;
+        csr_we = 1'b0;
+        csr_addr = 8'd0;
+      end else if (step == write_step) begin
+        csr_req = 1'b1;
+        csr_we = 1'b1;
+        csr_addr = CSR_PARITY_COUNT;
+        csr_wdata = 32'd0;
+      end
+      event_parity = step == error_step;
+      if (event_parity) parity_address = address;
+      @(posedge clk);
+      if (event_parity) error_time = $time;
+      if (csr_req && csr_ack) begin
+        ack_time = $time;
+        acknowledged = 1'b1;
+      end
+    end
+    if (!acknowledged) fail("no acknowledge for the write to PARITY_COUNT");
+    @(negedge clk);
+    event_parity = 1'b0;
+    errors_driven++;
+    apart = (longint'(error_time) - longint'(ack_time) + PERIOD) / PERIOD;
+    if (apart < 0) begin
+      before_hits++;
+      log_errors(1, address);
+      expected_count = 0;
+    end else if (apart == 0) begin
+      same_edge_hits++;
+      same_edge_delay = delay;
+      expected_count = 0;
+    end else begin
+      after_hits++;
+      expected_count = 0;
+      log_errors(1, address);
+    end
+    expect_log($sformatf("after an error %0d edges from a write", apart));
+  endtask
+
+  initial begin
+    bit [31:0] first_address;
+    bit [31:0] count;
+    longint driven;
+    longint apart;
+    rst_n = 1'b0;
+    csr_req = 1'b0;
+    csr_we = 1'b0;
+    csr_addr = 8'd0;
+    csr_wdata = 32'd0;
+    event_parity = 1'b0;
+    parity_address = 32'd0;
+    walk = 1'b0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    csr_expect(CSR_PARITY_COUNT, 32'd0, "PARITY_COUNT after reset");
+
+    // First error after a reset, then a later one
+    error_run(1, 32'h2000_1234);
+    expect_log("after the first error");
+    error_run(1, 32'h2000_6F08);
+    expect_log("after a second error");
+
+    // A write clears the count and leaves the address for the next error.
+    clear_count();
+    expect_log("after a write");
+    csr_write(CSR_PARITY_ADDR, 32'h0);
+    expect_log("after a write to PARITY_ADDR");
+    error_run(3, 32'h2000_0ACC);
+    expect_log("after three errors following a write");
+
+    // Writes meeting an error on either side and at the same edge, from counts 0 and 1
+    for (int delay = -2; delay < 4; delay++) begin
+      clear_count();
+      write_with_error(delay, 32'h2000_4000 + 32'(16 * delay), apart);
+      error_run(1, 32'h2000_5000 + 32'(16 * delay));
+      expect_log("after the error that follows");
+      clear_count();
+      error_run(1, 32'h2000_6000 + 32'(16 * delay));
+      write_with_error(delay, 32'h2000_7000 + 32'(16 * delay), apart);
+      error_run(1, 32'h2000_5100 + 32'(16 * delay));
+      expect_log("after the error that follows");
+    end
+
+    // Up to saturation, with the address changing on every error and the errors going
+    // on through the reads
+    clear_count();
+    first_address = 32'hA5C3_1E74;
+    error_run(1, first_address);
+    expect_log("after one error of the long run");
+    start_errors(first_address + ADDRESS_STEP);
+    wait_edges(32'h7FFF_FFF0);
+    expect_running("in the middle of the long run", count);
+    expect_running_at(32'hFFFF_FFFE, "one error short of saturation");
+    expect_running("at saturation", count);
+    if (count != COUNT_FULL) fail($sformatf("read at saturation came at count %h", count));
+    wait_edges(1000);
+    expect_running("after errors at saturation", count);
+    stop_errors(driven);
+    expect_log("after the long run");
+
+    // Write and error at the same edge while saturated. Reaching saturation again would
+    // take another 2^32 edges, so the delay is the one that met the same edge above.
+    write_with_error(same_edge_delay, 32'h2000_7800, apart);
+    if (apart != 0) fail($sformatf("the write at saturation met its error %0d edges apart", apart));
+    error_run(1, 32'h2000_7900);
+    expect_log("after the error that follows the saturated count");
+
+    if (before_hits == 0 || same_edge_hits == 0 || after_hits == 0)
+      fail($sformatf("writes met errors before %0d, at %0d and after %0d times", before_hits, same_edge_hits, after_hits));
+    $display("BENCH %0d edges, %0d errors, write and error at one edge %0d times (%0d before, %0d after)",
+             $time / PERIOD, errors_driven, same_edge_hits, before_hits, after_hits);
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $error("%0d checks failed", errors);
+      $display("BENCH FAIL (%0d errors)", errors);
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -705,6 +705,9 @@
   bit csr_ack_seen;
   bit [31:0] csr_ack_data;
   bit csr_ack_last;
+  int csr_ack_cycle;
+  int watched_item = -1;
+  int watched_cycle;
 
   function automatic bit may_start(int i);
     int oldest;
@@ -796,6 +799,7 @@
       return;
     end
     rsp_ptr++;
+    if (model.er_item[e] == watched_item && model.er_memory_beat[e] == 0 && watched_cycle < 0) watched_cycle = cycle;
     if (ld_rsp_seq != model.er_seq[e] || ld_rsp_beat != model.er_beat[e] || ld_rsp_be != model.er_be[e]) bad = 1'b1;
     for (int k = 0; k < 16; k++)
       if (model.er_be[e][k] && model.er_known[e][k] && ld_rsp_data[8*k +: 8] != model.er_data[e][8*k +: 8]) bad = 1'b1;
@@ -881,6 +885,7 @@
       if (csr_ack_last) fail("csr_ack high for two cycles");
       csr_ack_seen = 1'b1;
       csr_ack_data = csr_rdata;
+      csr_ack_cycle = cycle;
     end else if (csr_req && csr_req_edges >= 3 && !quiet) begin
       fail("csr request not acknowledged within three cycles");
     end
@@ -2233,9 +2238,80 @@
     wait_idle("after a parity store");
   endtask
 
+  // A write to PARITY_COUNT started at a sweep of delays after a bad load is released,
+  // with the count at 0 or not. Each try is placed by the edges seen at the ports: the
+  // word is logged one edge after its response beat, and the write takes effect one edge
+  // before its acknowledge.
+  task automatic parity_clear_sweep(bit [31:0] words [4], bit [31:0] count, bit [31:0] address);
+    int before_hits [2] = '{0, 0};
+    int same_edge_hits [2] = '{0, 0};
+    int after_hits [2] = '{0, 0};
+    for (int try_number = 0; try_number < 28; try_number++) begin
+      int delay = try_number % 14;
+      bit from_zero = try_number >= 14;
+      bit [31:0] word = words[(2 * delay) % 4];
+      bit [31:0] next_word = words[(2 * delay + 1) % 4];
+      int apart;
+      if (from_zero) begin
+        csr_write(CSR_PARITY_COUNT, 32'h0);
+        count = 0;
+      end
+      watched_item = model.n_items;
+      watched_cycle = -1;
+      fork
+        parity_load(word, 1'b0);
+        begin
+          cycles(delay);
+          csr_write(CSR_PARITY_COUNT, 32'h0);
+        end
+      join
+      watched_item = -1;
+      if (watched_cycle < 0) begin
+        fail($sformatf("no response beat seen for the bad load of %h", word));
+        continue;
+      end
+      apart = (watched_cycle + 1) - (csr_ack_cycle - 1);
+
+      // Expected log, by the table of the parity log
+      if (apart < 0) begin
+        before_hits[from_zero]++;
+        if (count == 0) address = word;
+      end else if (apart == 0) begin
+        same_edge_hits[from_zero]++;
+      end else begin
+        after_hits[from_zero]++;
+        address = word;
+      end
+      count = apart > 0 ? 32'd1 : 32'd0;
+      wait_idle("after a bad load meeting a write");
+      csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, count,
+                 $sformatf("PARITY_COUNT after a bad word logged %0d edges from a write", apart));
+      csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, address,
+                 $sformatf("PARITY_ADDR after a bad word logged %0d edges from a write", apart));
+
+      parity_load(next_word, 1'b0);
+      wait_idle("after the bad load that follows");
+      if (count == 0) address = next_word;
+      count++;
+      csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, count,
+                 $sformatf("PARITY_COUNT after the bad word that follows one logged %0d edges from a write", apart));
+      csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, address,
+                 $sformatf("PARITY_ADDR after the bad word that follows one logged %0d edges from a write", apart));
+    end
+    for (int zero = 0; zero < 2; zero++) begin
+      string counts = "1 or 2";
+      if (zero) counts = "0";
+      $display("BENCH writes to PARITY_COUNT at count %s met a logged word %0d times before, %0d at and %0d after their edge",
+               counts, before_hits[zero], same_edge_hits[zero], after_hits[zero]);
+      if (same_edge_hits[zero] == 0 || before_hits[zero] == 0 || after_hits[zero] == 0)
+        fail("the sweep of writes to PARITY_COUNT missed a case of the parity log");
+    end
+  endtask
+
   task automatic test_parity();
     bit [31:0] first_word = TCM_BASE + 32'h1234;
     bit [31:0] second_word = TCM_BASE + 32'h6F08;
+    bit [31:0] sweep_words [4] = '{TCM_BASE + 32'h3A04, TCM_BASE + 32'h3A18, TCM_BASE + 32'h3A2C, TCM_BASE + 32'h3A30};
     test_registers();
     model.fill_region(TCM_BASE + 32'h1200, 64);
     model.fill_region(TCM_BASE + 32'h6F00, 64);
@@ -2246,6 +2322,7 @@
     model.mem_inject = 1'b1;
     parity_store(first_word, 4'hF);
     parity_store(second_word, 4'hF);
+    for (int k = 0; k < 4; k++) parity_store(sweep_words[k], 4'hF);
     csr_write(CSR_CONTROL, 32'h0);
     model.mem_inject = 1'b0;
     csr_write(CSR_PARITY_COUNT, 32'h5);
@@ -2261,7 +2338,7 @@
     parity_load(second_word, 1'b1);
     wait_idle("after the second bad load");
     csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd2, "PARITY_COUNT after two bad words");
-    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, second_word, "PARITY_ADDR after the second word");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after the second word");
 
     // Partial store over the bad halfwords keeps the error
     parity_store(first_word, 4'h1);
@@ -2285,8 +2362,22 @@
     end
     wait_idle("after the wide load");
     csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd4, "PARITY_COUNT after the wide load");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after the wide load");
     csr_write(CSR_PARITY_COUNT, 32'h0);
     csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd0, "PARITY_COUNT cleared");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, first_word, "PARITY_ADDR after clearing");
+
+    // The first bad word after a clear sets the address, a later one leaves it.
+    parity_load(second_word, 1'b0);
+    wait_idle("after the first bad load since clearing");
+    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd1, "PARITY_COUNT after the first bad word since clearing");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, second_word, "PARITY_ADDR after the first bad word since clearing");
+    parity_load(sweep_words[3], 1'b1);
+    wait_idle("after a later bad load");
+    csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd2, "PARITY_COUNT after a later bad word");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, second_word, "PARITY_ADDR after a later bad word");
+
+    parity_clear_sweep(sweep_words, 32'd2, second_word);
 
     // Injected words arriving four to a bank fill every store slot; each is loaded alone.
     for (int bank = 0; bank < 8; bank += 3) inject_bank_words(bank, 1'b0);
@@ -2323,6 +2414,7 @@
     run_items("loads of injected words");
     wait_idle("after the loads of injected words");
     csr_expect(CSR_PARITY_COUNT, 32'hFFFF_FFFF, 32'd16, "PARITY_COUNT after sixteen injected words");
+    csr_expect(CSR_PARITY_ADDR, 32'hFFFF_FFFF, bank_word(bank, 0, 40), "PARITY_ADDR after sixteen injected words");
   endtask
 
   // Long mixed traffic used around resets
