--- a/rtl/leq_csr.sv
+++ b/rtl/leq_csr.sv
@@ -266,6 +266,16 @@
     end
   end
 
+  // Any error counter nonzero, sampled as ERRORS is, for STATUS bit 15
+  logic any_error;
+
+  always_comb begin
+    any_error = 1'b0;
+    for (int n = 0; n < COUNTERS; n++) begin
+      any_error = any_error || (counter[n] != '0);
+    end
+  end
+
   // Select the read word; the core values are sampled one core period after they change
   always_comb begin
     read_value = '0;
@@ -276,7 +286,7 @@
       read_value[5:0] = cfg_src_en;
     end
     if (read_address == ADDR_STATUS) begin
-      read_value = {9'd0, applied_lat, 2'd0, applied_en, src_out, req_ready, change_pending};
+      read_value = {9'd0, applied_lat, any_error, 1'd0, applied_en, src_out, req_ready, change_pending};
     end
     if (read_address == ADDR_ERRORS) begin
       for (int n = 0; n < COUNTERS; n++) begin
