--- a/rtl/vlsu_csr.sv
+++ b/rtl/vlsu_csr.sv
@@ -44,6 +44,7 @@
   logic        served_q;
   logic        access;
   logic        write;
+  logic        parity_clear;
   logic        ack_q;
   logic [31:0] rdata_q;
   logic [31:0] read_value;
@@ -94,20 +95,23 @@
   assign parity_inject = control_q;
 
   // Parity log
+  assign parity_clear = write && word_q == CSR_PARITY_COUNT[7:2];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parity_count_q <= '0;
-    end else if (write && word_q == CSR_PARITY_COUNT[7:2]) begin
+    end else if (parity_clear) begin
       parity_count_q <= '0;
     end else if (event_parity && !(&parity_count_q)) begin
       parity_count_q <= parity_count_q + 32'd1;
     end
   end
 
+  // An error that meets a clear counts as before it, so it leaves the address too.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       parity_addr_q <= '0;
-    end else if (event_parity) begin
+    end else if (event_parity && parity_count_q == '0 && !parity_clear) begin
       parity_addr_q <= parity_address;
     end
   end
