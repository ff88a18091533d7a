--- a/rtl/leq_csr.sv
+++ b/rtl/leq_csr.sv
@@ -64,6 +64,7 @@
   localparam logic [7:0] ADDR_LATENCY = 8'h00;
   localparam logic [7:0] ADDR_SRC_EN = 8'h04;
   localparam logic [7:0] ADDR_STATUS = 8'h08;
+  localparam logic [7:0] ADDR_ERRORS = 8'h0C;
   localparam logic [5:0] WORD_SLACK = 6'd4;
   localparam logic [5:0] WORD_COUNTER = 6'd16;
 
@@ -77,7 +78,7 @@
 
   // Registers sit at word addresses alone
   function automatic logic is_mapped(input logic [7:0] address);
-    return (address[1:0] == 2'b00) && ((address <= ADDR_STATUS) || is_slack(address[7:2]) || is_counter(address[7:2]));
+    return (address[1:0] == 2'b00) && ((address <= ADDR_ERRORS) || is_slack(address[7:2]) || is_counter(address[7:2]));
   endfunction
 
   // Write channel
@@ -277,6 +278,11 @@
     if (read_address == ADDR_STATUS) begin
       read_value = {9'd0, applied_lat, 2'd0, applied_en, src_out, req_ready, change_pending};
     end
+    if (read_address == ADDR_ERRORS) begin
+      for (int n = 0; n < COUNTERS; n++) begin
+        read_value[n] = (counter[n] != '0);
+      end
+    end
     if (read_aligned && is_slack(read_word)) begin
       read_value[7:0] = slack_min[3'(read_word - WORD_SLACK)];
     end
