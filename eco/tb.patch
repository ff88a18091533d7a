--- a/tb/leq_tb.sv
+++ b/tb/leq_tb.sv
@@ -49,6 +49,8 @@
   localparam int LATE = 1;
   localparam int MISS = 2;
   localparam int UNEXP = 3;
+  // error counter n sits at 0x40 + 4n and has bit n of ERRORS
+  localparam int ERROR_COUNTERS = 28;
 
   // Return kinds
   localparam int RET_MISSING = 0;
@@ -1491,7 +1493,7 @@
 
   function automatic bit address_mapped(logic [7:0] address);
     if (address[1:0] != 0) return 0;
-    if (address <= 8'h08) return 1;
+    if (address <= 8'h0C) return 1;
     if (address >= 8'h10 && address <= 8'h24) return 1;
     if (address >= 8'h40 && address <= 8'hAC) return 1;
     return 0;
@@ -1535,6 +1537,16 @@
     end
   endfunction
 
+  function automatic logic [7:0] counter_address(int n);
+    return 8'(8'h40 + 4 * n);
+  endfunction
+
+  function automatic string counter_name(int n);
+    string kinds [4] = '{"PERR", "LATE", "MISS", "UNEXP"};
+    if (n >= 4 * SOURCES) return $sformatf("OVFL[%0d]", n - 4 * SOURCES);
+    return $sformatf("%s[%0d]", kinds[n % 4], n / 4);
+  endfunction
+
   function automatic void check_status(logic [31:0] value);
     logic [31:0] expected;
     logic [31:0] mask;
@@ -1553,6 +1565,34 @@
       mismatch($sformatf("STATUS %h, expected %h under mask %h", value, expected, mask));
   endfunction
 
+  // ERRORS bit n must be 1 where error counter n is surely nonzero and 0 where it is surely zero,
+  // and the bits read pin the model's ranges as a counter read does
+  function automatic void check_errors(logic [31:0] value);
+    if (value[31:28] !== '0) mismatch($sformatf("ERRORS reads %h, bits 31:28 not 0", value));
+    for (int n = 0; n < ERROR_COUNTERS; n++) begin
+      int low;
+      int high;
+      low = n < 4 * SOURCES ? count_low[n % 4][n / 4] : overflow_low[n - 4 * SOURCES];
+      high = n < 4 * SOURCES ? count_high[n % 4][n / 4] : overflow_high[n - 4 * SOURCES];
+      if (value[n] === 1'b1 && high > 0) begin
+        if (low < 1) low = 1;
+      end else if (value[n] === 1'b0 && low == 0) begin
+        high = 0;
+      end else begin
+        mismatch($sformatf("ERRORS bit %0d (%s) reads %b, counter expected %0d..%0d", n, counter_name(n), value[n],
+                           low, high));
+        continue;
+      end
+      if (n < 4 * SOURCES) begin
+        count_low[n % 4][n / 4] = low;
+        count_high[n % 4][n / 4] = high;
+      end else begin
+        overflow_low[n - 4 * SOURCES] = low;
+        overflow_high[n - 4 * SOURCES] = high;
+      end
+    end
+  endfunction
+
   function automatic void check_read(logic [7:0] address, logic [31:0] value, logic [1:0] response);
     logic [1:0] expected_response;
     expected_response = address_mapped(address) ? 2'd0 : 2'd2;
@@ -1567,6 +1607,8 @@
       if (value !== 32'(reg_src_en)) mismatch($sformatf("SRC_EN reads %h, expected %h", value, reg_src_en));
     end else if (address == 8'h08) begin
       check_status(value);
+    end else if (address == 8'h0C) begin
+      check_errors(value);
     end else if (address >= 8'h10 && address <= 8'h24) begin
       int source;
       source = (int'(address) - 'h10) / 4;
@@ -1603,6 +1645,7 @@
 
   bit axi_stress = 0;
   int axi_address_edges = 0;
+  int read_taken_edge = -1;
 
   task automatic cfg_tick();
     @(negedge core_clk);
@@ -1779,6 +1822,7 @@
       if (axil_arvalid && axil_arready === 1'b1) begin
         taken = 1;
         taken_tick = tick + 1;
+        read_taken_edge = core_edge + 1;
       end
       tick++;
       if (tick > 400) begin
@@ -2118,6 +2162,7 @@
       check_register(8'h00);
       check_register(8'h04);
       check_register(8'h08);
+      check_register(8'h0C);
       for (int s = 0; s < SOURCES; s++) check_register(8'(8'h10 + 4 * s));
       for (int s = 0; s < SOURCES; s++)
         for (int kind = 0; kind < 4; kind++) check_register(8'(8'h40 + 16 * s + 4 * kind));
@@ -2771,9 +2816,169 @@
       if (lane_drops[n] % 2 == 0) mismatch($sformatf("testbench: no odd drop count on lane %0d", n));
     endtask
 
+    // Read ERRORS, which the scoreboard checks, and compare it with a stated value too
+    task expect_errors(logic [27:0] expected, string what);
+      logic [31:0] seen;
+      read_register(8'h0C, seen);
+      if (seen !== {4'h0, expected}) mismatch($sformatf("ERRORS %s: reads %h, expected %h", what, seen, expected));
+    endtask
+
+    // Write ERRORS while a lane is out. A drain point would let the lane rejoin and hold
+    // req_ready low for JOIN_WAIT, so the lane must stay out and req_ready high.
+    task errors_write_lane_out();
+      int lane;
+      lane = random_range(0, LANES - 1);
+      progress($sformatf("ERRORS writes with lane %0d out: no drain point, settings kept", lane));
+      lane_reset(lane, RESET_MIN, random_phase());
+      cycles(LANE_MARGIN + 4);
+      write_register(8'h0C, 32'h0000_0011);
+      write_register(8'h0C, random32(), 4'(random32()));
+      cycles(40);
+      check_register(8'h00);
+      check_register(8'h04);
+      check_register(8'h08);
+      rejoin();
+    endtask
+
+    // Give each error counter its first event alone, then clear each alone, reading ERRORS after
+    // every step, so that every bit must follow its own counter
+    task errors_each_counter();
+      logic [27:0] expected;
+      int order [ERROR_COUNTERS];
+      int seq;
+      progress("ERRORS bits set by each counter's first event");
+      apply_settings(24, 6'h3F);
+
+      // Clear every counter
+      for (int n = 0; n < ERROR_COUNTERS; n++) write_register(counter_address(n), random32());
+      expected = '0;
+      expect_errors(expected, "with every counter cleared");
+
+      // Count a parity error, a missing return, the late return that it leaves owed, and a
+      // word with no slot. The missing return goes first, so that the late one adds LATE alone.
+      // Each key is waited for until it is taken, since a key with no return leaves nothing
+      // else for the quiet wait to see.
+      for (int s = 0; s < SOURCES; s++) begin
+        seq = next_seq;
+        push_key(6'(1) << s, RET_DELAY, 3, 16'(1) << random_range(0, 15));
+        wait_key(seq);
+        wait_quiet(12);
+        expected[4 * s + PERR] = 1;
+        expect_errors(expected, $sformatf("after a parity error of source %0d", s));
+        seq = next_seq;
+        push_key(6'(1) << s, RET_MISSING, 0);
+        wait_key(seq);
+        wait_quiet(12);
+        expected[4 * s + MISS] = 1;
+        expect_errors(expected, $sformatf("after a missing return of source %0d", s));
+        plan_unexpected(s, 3);
+        wait_quiet(12);
+        expected[4 * s + LATE] = 1;
+        expect_errors(expected, $sformatf("after a late return of source %0d", s));
+        plan_unexpected(s, 3);
+        wait_quiet(12);
+        expected[4 * s + UNEXP] = 1;
+        expect_errors(expected, $sformatf("after an unexpected return of source %0d", s));
+        block_until[s] = -1;
+      end
+
+      // UNEXP of the lane is already set, so the burst adds OVFL alone
+      for (int n = 0; n < LANES; n++) begin
+        lane_burst(n, 64);
+        expected[4 * SOURCES + n] = 1;
+        expect_errors(expected, $sformatf("after an overflow of lane %0d", n));
+      end
+
+      // Write ERRORS with every counter nonzero
+      progress("ERRORS writes with every counter nonzero clear nothing");
+      write_register(8'h0C, 32'hFFFF_FFFF);
+      write_register(8'h0C, '0);
+      write_register(8'h0C, random32(), 4'(random32()));
+      check_registers();
+      expect_errors(expected, "after writes to ERRORS");
+
+      // Clear the counters one at a time
+      progress("ERRORS bits cleared by each counter's clear, in random order");
+      for (int n = 0; n < ERROR_COUNTERS; n++) order[n] = n;
+      for (int n = ERROR_COUNTERS - 1; n > 0; n--) begin
+        int other;
+        int kept;
+        other = random_range(0, n);
+        kept = order[n];
+        order[n] = order[other];
+        order[other] = kept;
+      end
+      for (int i = 0; i < ERROR_COUNTERS; i++) begin
+        write_register(counter_address(order[i]), random32(), 4'(random32()));
+        expected[order[i]] = 0;
+        expect_errors(expected, $sformatf("after a clear of %s", counter_name(order[i])));
+      end
+    endtask
+
+    // Read ERRORS and LATE[4] at each cfg_clk edge around a table return that meets its own
+    // release. The reads of the two registers taken at the same edge from the due cycle must agree.
+    task errors_sampling();
+      int flag_seen [32];
+      int count_seen [32];
+      int compared;
+      bit saw_zero;
+      bit saw_count;
+      for (int i = 0; i < 32; i++) begin
+        flag_seen[i] = -1;
+        count_seen[i] = -1;
+      end
+      for (int latency = 16; latency <= 17; latency++) begin
+        progress($sformatf("ERRORS and LATE[4] read at each edge around a late return, L %0d", latency));
+        apply_settings(latency, 6'h3F);
+        for (int step = 0; step < 14; step++) begin
+          int seq;
+          int due;
+          int index;
+          bit flag;
+          flag = step % 2;
+
+          // clear the counter, then send the key whose return meets its release
+          write_register(8'h84, '0);
+          seq = next_seq;
+          push_key(6'h10, RET_LATEPOINT, 0);
+          wait_key(seq);
+          due = slot_due[seq % RING];
+
+          // read one of the two registers, and note the edge that took the read
+          while (core_edge < due + 2 * (step / 2) - 7) cycles(1);
+          axi_wait(axi_start(0, flag ? 8'h0C : 8'h84, '0, '0, 0, 0, 0));
+          index = read_taken_edge - due + 8;
+          if (axi_completed && axi_response === 2'd0 && index >= 0 && index < 32) begin
+            if (!flag) count_seen[index] = axi_data != '0;
+            else if (axi_data[17] === 1'b0 || axi_data[17] === 1'b1) flag_seen[index] = axi_data[17];
+            else mismatch($sformatf("ERRORS reads %h around a late return", axi_data));
+          end
+          wait_quiet(4);
+        end
+      end
+
+      // Compare, and make sure that the counter's change lies inside the sweep
+      compared = 0;
+      saw_zero = 0;
+      saw_count = 0;
+      for (int i = 0; i < 32; i++) begin
+        if (flag_seen[i] < 0 || count_seen[i] < 0) continue;
+        compared++;
+        if (count_seen[i] == 0) saw_zero = 1;
+        else saw_count = 1;
+        if (flag_seen[i] != count_seen[i])
+          mismatch($sformatf("read %0d edges from the due cycle, ERRORS bit 17 is %0d but LATE[4] is %s", i - 8,
+                             flag_seen[i], count_seen[i] ? "nonzero" : "0"));
+      end
+      progress($sformatf("ERRORS bit 17 and LATE[4] compared at %0d edges around the late return", compared));
+      if (!saw_zero || !saw_count)
+        mismatch("testbench: the ERRORS sweep did not reach both sides of the counter's change");
+      check_registers();
+    endtask
+
     // Register map, responses, strobes, clears and disabled sources
     task test_registers();
-      logic [7:0] unmapped [10] = '{8'h0C, 8'h28, 8'h3C, 8'hB0, 8'hFC, 8'hF0, 8'h01, 8'h06, 8'h4A, 8'hA3};
+      logic [7:0] unmapped [10] = '{8'h0E, 8'h28, 8'h3C, 8'hB0, 8'hFC, 8'hF0, 8'h01, 8'h06, 8'h4A, 8'hA3};
       int bad_latency [5] = '{0, 15, 121, 127, 8};
       int latency;
 
@@ -2917,6 +3122,11 @@
       end
       apply_settings(64, 6'h3F);
       check_registers();
+
+      errors_write_lane_out();
+      errors_each_counter();
+      apply_settings(64, 6'h3F);
+      check_registers();
     endtask
 
     // Directed protocol cases: returns meeting their release, slot reuse, lane resets
@@ -3023,6 +3233,7 @@
       logic [5:0][15:0] bad;
       for (int s = 0; s < SOURCES; s++) bad[s] = '0;
       model_check_cases();
+      errors_sampling();
 
       progress("a return meets its own release, the next key's return is in time");
       for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency += 26) begin
