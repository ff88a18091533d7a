--- a/tb/leq_tb.sv
+++ b/tb/leq_tb.sv
@@ -53,6 +53,13 @@
   localparam int OVFL = 4;
   // error counter n sits at 0x40 + 4n and has bit n of ERRORS
   localparam int ERROR_COUNTERS = 28;
+  // STATUS bit 15 (ERR) is compared with the counters over a window of core edges around the
+  // edge that the read samples, because the scoreboard counts an event up to a few edges before
+  // or after the design does
+  localparam int STATUS_ERR = 15;
+  localparam int ERR_BEFORE = 12;
+  localparam int ERR_AFTER = 12;
+  localparam int ERR_RING = 64;
   // Windows of the ERRORS sweeps, in core edges from each kind's reference edge
   localparam int SWEEP_EDGES = 32;
   localparam int SWEEP_PERR_FIRST = 1;
@@ -1336,6 +1343,9 @@
     for (int m = 0; ; m++) begin
       if (burst_edges[lane] > 0) begin
         longint start;
+        // the scoreboard counts no burst word, so both counters stay open until a read pins them
+        count_high[UNEXP][lane] = COUNTER_MAX;
+        overflow_high[lane] = COUNTER_MAX;
         start = now_ps() + BURST_PERIOD_PS;
         if (burst_at_ps[lane] > 0) begin
           if (burst_at_ps[lane] <= now_ps()) mismatch($sformatf("testbench: timed burst of lane %0d set too late", lane));
@@ -1489,6 +1499,7 @@
     arrivals(cycle);
     check_result(cycle);
     note_ready(cycle);
+    err_note(cycle);
 
     // req_ready in this cycle
     if (trace && req_ready === 1'b1 && !ready_seen_high)
@@ -1610,6 +1621,105 @@
     return $sformatf("%s[%0d]", kinds[n % 4], n / 4);
   endfunction
 
+  // ERR as the counters give it at each core edge, and the STATUS reads waiting for their window
+  int err_edge [ERR_RING] = '{default: -1};
+  bit err_must [ERR_RING];
+  bit err_may [ERR_RING];
+  int err_sum [ERR_RING];
+  typedef struct {
+    int edge_index;
+    logic value;
+  } err_read_t;
+  err_read_t err_reads [$];
+  int err_checked = 0;
+  int read_high_edges = 0;
+
+  function automatic int counter_low(int n);
+    return n < 4 * SOURCES ? count_low[n % 4][n / 4] : overflow_low[n - 4 * SOURCES];
+  endfunction
+
+  function automatic int counter_high(int n);
+    return n < 4 * SOURCES ? count_high[n % 4][n / 4] : overflow_high[n - 4 * SOURCES];
+  endfunction
+
+  function automatic void counter_range(int n, int low, int high);
+    if (n < 4 * SOURCES) begin
+      count_low[n % 4][n / 4] = low;
+      count_high[n % 4][n / 4] = high;
+    end else begin
+      overflow_low[n - 4 * SOURCES] = low;
+      overflow_high[n - 4 * SOURCES] = high;
+    end
+  endfunction
+
+  // A running burst changes counters that the scoreboard does not follow, so it counts as a change
+  function automatic int counter_sum();
+    int sum;
+    sum = 0;
+    for (int n = 0; n < ERROR_COUNTERS; n++) sum = sum * 31 + 7 * counter_low(n) + counter_high(n);
+    for (int n = 0; n < LANES; n++) sum = sum * 3 + int'(burst_edges[n] != 0);
+    return sum;
+  endfunction
+
+  function automatic void err_note(int cycle);
+    int slot;
+    slot = cycle % ERR_RING;
+    err_edge[slot] = cycle;
+    err_must[slot] = 0;
+    err_may[slot] = 0;
+    for (int n = 0; n < ERROR_COUNTERS; n++) begin
+      if (counter_low(n) > 0) err_must[slot] = 1;
+      if (counter_high(n) > 0) err_may[slot] = 1;
+    end
+    for (int n = 0; n < LANES; n++) if (burst_edges[n] != 0) err_may[slot] = 1;
+    err_sum[slot] = counter_sum();
+    while (err_reads.size() > 0 && err_reads[0].edge_index + 1 + ERR_AFTER <= cycle) err_check(err_reads.pop_front());
+  endfunction
+
+  // A read taken at edge R shows the counters as they stood after edge R + 1. ERR may read 1 where
+  // some counter may be nonzero at an edge of the window, and 0 where every counter may be 0 at an
+  // edge up to that one, because the scoreboard clears a counter before the design does and never
+  // after it. Where no range moved in the window, the bit read narrows the ranges.
+  function automatic void err_check(err_read_t read);
+    int sample;
+    int sum;
+    bit can_set;
+    bit can_clear;
+    bit quiet;
+    sample = read.edge_index + 1;
+    sum = counter_sum();
+    err_checked++;
+    can_set = 0;
+    can_clear = 0;
+    quiet = 1;
+    for (int e = sample - ERR_BEFORE; e <= sample + ERR_AFTER; e++) begin
+      int slot;
+      slot = (e + ERR_RING) % ERR_RING;
+      if (e < 0 || err_edge[slot] != e) begin
+        can_set = 1;
+        can_clear |= e <= sample;
+        quiet = 0;
+        continue;
+      end
+      if (err_may[slot]) can_set = 1;
+      if (!err_must[slot] && e <= sample) can_clear = 1;
+      if (err_sum[slot] != sum) quiet = 0;
+    end
+    if (!((read.value === 1'b1 && can_set) || (read.value === 1'b0 && can_clear))) begin
+      mismatch($sformatf("STATUS ERR of the read taken at edge %0d reads %b, expected %0d from the counters",
+                         read.edge_index, read.value, can_set));
+      return;
+    end
+    if (!quiet) return;
+    if (read.value === 1'b0) begin
+      for (int n = 0; n < ERROR_COUNTERS; n++) counter_range(n, 0, 0);
+    end else begin
+      int open [$];
+      for (int n = 0; n < ERROR_COUNTERS; n++) if (counter_high(n) > 0) open.push_back(n);
+      if (open.size() == 1 && counter_low(open[0]) == 0) counter_range(open[0], 1, counter_high(open[0]));
+    end
+  endfunction
+
   // req_ready in each recent core cycle, and the edge that took the last read address
   bit ready_pin [PIN_RING];
   int ready_pin_edge [PIN_RING] = '{default: -1};
@@ -1674,11 +1784,13 @@
         mask[1] = 1'b1;
       end
     end
+    mask[STATUS_ERR] = 0;
     if ((value & mask) !== (expected & mask) && in_reset)
       mismatch($sformatf("STATUS %h read at edge %0d, %0d edges after a core reset fell: expected %h under mask %h",
                          value, read_edge, read_edge - (status_reset_from - 3), expected, mask));
     else if ((value & mask) !== (expected & mask))
       mismatch($sformatf("STATUS %h, expected %h under mask %h", value, expected, mask));
+    err_reads.push_back('{read_edge, value[STATUS_ERR]});
   endfunction
 
   // ERRORS bit n must be 1 where error counter n is surely nonzero and 0 where it is surely zero,
@@ -2076,6 +2188,7 @@
     response_taken = axil_bvalid === 1'b1 && axil_bready === 1'b1;
     read_taken = axil_arvalid === 1'b1 && axil_arready === 1'b1;
     read_data_taken = axil_rvalid === 1'b1 && axil_rready === 1'b1;
+    if (read_taken) read_high_edges = cfg_high_edges;
 
     // The read data comes with axil_rvalid at the first cfg_clk edge after the address, which
     // this monitor sees at the edge after that, since it samples every output before its edge
@@ -3330,9 +3443,15 @@
       int counters [$];
       int flag_seen [ERROR_COUNTERS][SWEEP_EDGES];
       int count_seen [ERROR_COUNTERS][SWEEP_EDGES];
+      int err_seen [SWEEP_EDGES];
       int compared;
       string found;
+      bit err_swept;
       probe_counters(kind, counters);
+
+      // STATUS ERR is swept only where the event counts in the kind's own counters alone
+      err_swept = kind == PERR || kind == MISS || kind == UNEXP;
+      for (int i = 0; i < SWEEP_EDGES; i++) err_seen[i] = -1;
       progress($sformatf("ERRORS and each %s counter read at each edge from %0d to %0d around its first event",
                          kind_name(kind), first, last));
       if (last - first >= SWEEP_EDGES) mismatch("testbench: sweep window too wide");
@@ -3345,7 +3464,7 @@
       for (int n = 0; n < LANES; n++) burst_drops[n] = -1;
 
       for (int index = first; index <= last; index++) begin
-        for (int which = -1; which < counters.size(); which++) begin
+        for (int which = err_swept ? -2 : -1; which < counters.size(); which++) begin
           int reference;
           logic [31:0] value;
           bit taken;
@@ -3359,10 +3478,18 @@
             write_register(counter_address(counters[i]), random32(), 4'(random32()));
             if (kind == OVFL) from_zero[counters[i] - 4 * SOURCES] = 1;
           end
+          if (which == -2)
+            for (int n = 0; n < ERROR_COUNTERS; n++) if (counter_high(n) > 0) write_register(counter_address(n), random32());
           probe_events(kind, index & 1, 1, reference);
-          read_at(which < 0 ? 8'h0C : counter_address(counters[which]), reference + index, value, taken);
+          read_at(which == -2 ? 8'h08 : which < 0 ? 8'h0C : counter_address(counters[which]), reference + index, value,
+                  taken);
           if (taken && which >= 0) count_seen[counters[which]][index - first] = int'(value[15:0]);
-          if (taken && which < 0) begin
+          if (taken && which == -2) begin
+            if (value[STATUS_ERR] !== 1'b0 && value[STATUS_ERR] !== 1'b1)
+              mismatch($sformatf("STATUS reads %h around a %s event", value, kind_name(kind)));
+            err_seen[index - first] = value[STATUS_ERR] === 1'b1;
+          end
+          if (taken && which == -1) begin
             foreach (counters[i]) begin
               if (value[counters[i]] !== 1'b0 && value[counters[i]] !== 1'b1)
                 mismatch($sformatf("ERRORS reads %h around a %s event", value, kind_name(kind)));
@@ -3418,6 +3545,38 @@
       end
       progress($sformatf("ERRORS and the %s counters agree at %0d edges; first count at edge%s", kind_name(kind),
                          compared, found));
+      if (err_swept) err_sweep_compare(kind, first, last, counters, count_seen, err_seen);
+    endtask
+
+    // With every other counter at 0, ERR read at an edge must be 1 exactly when one of the kind's
+    // counters read at that edge is nonzero, and must step from 0 to 1 inside the window
+    task err_sweep_compare(int kind, int first, int last, int counters [$],
+                           int count_seen [ERROR_COUNTERS][SWEEP_EDGES], int err_seen [SWEEP_EDGES]);
+      int compared;
+      int rise;
+      rise = last + 1;
+      compared = 0;
+      for (int index = first; index <= last; index++) begin
+        bit any;
+        bit known;
+        any = 0;
+        known = err_seen[index - first] >= 0;
+        foreach (counters[i]) begin
+          if (count_seen[counters[i]][index - first] < 0) known = 0;
+          else if (count_seen[counters[i]][index - first] != 0) any = 1;
+        end
+        if (!known) continue;
+        compared++;
+        if (err_seen[index - first] != int'(any))
+          mismatch($sformatf("STATUS ERR read at edge %0d from a %s event is %0d, but the %s counters read there give %0d",
+                             index, kind_name(kind), err_seen[index - first], kind_name(kind), any));
+        if (err_seen[index - first] == 1 && rise > last) rise = index;
+      end
+      if (compared != last - first + 1 || rise <= first || rise > last)
+        mismatch($sformatf("testbench: the STATUS ERR sweep of %s did not show one step from 0 inside the window",
+                           kind_name(kind)));
+      progress($sformatf("STATUS ERR and the %s counters agree at %0d edges; ERR first read 1 at edge %0d",
+                         kind_name(kind), compared, rise));
     endtask
 
     // Clear each counter of a kind at the edge at which one of its events counts. The clear
@@ -3896,6 +4055,7 @@
       foreach (saturated[i]) begin
         write_register(counter_address(saturated[i]), random32(), 4'(random32()));
         check_register(8'h0C);
+        check_register(8'h08);
         check_register(counter_address(saturated[i]));
       end
     endtask
@@ -4053,6 +4213,12 @@
       errors_each_counter();
       errors_clear_sweep();
       errors_saturation();
+      err_each_counter();
+      err_clear_down();
+      err_clear_sweep();
+      err_resets();
+      err_lane_reset_traffic();
+      err_core_reset_traffic();
       apply_settings(64, 6'h3F);
       check_registers();
     endtask
@@ -4070,6 +4236,346 @@
       check_register(8'h20);
     endtask
 
+    // Read STATUS, which the scoreboard checks, and compare ERR with a stated value too
+    task expect_err(bit expected, string what);
+      logic [31:0] seen;
+      read_register(8'h08, seen);
+      if (seen[STATUS_ERR] !== expected)
+        mismatch($sformatf("STATUS ERR %s: reads %b, expected %b", what, seen[STATUS_ERR], expected));
+    endtask
+
+    // Leave error counter n alone nonzero. A late word takes the return that the source's missing
+    // one left owed, and a burst also counts in its lane's UNEXP, which is cleared after it.
+    task count_alone(int n);
+      int source;
+      int seq;
+      source = n / 4;
+      if (n >= 4 * SOURCES) begin
+        lane_burst(n - 4 * SOURCES, 64);
+        write_register(counter_address(4 * (n - 4 * SOURCES) + UNEXP), random32());
+        return;
+      end
+      case (n % 4)
+        PERR: begin
+          seq = next_seq;
+          push_key(6'(1) << source, RET_DELAY, 3, 16'(1) << random_range(0, 15));
+          wait_key(seq);
+          wait_quiet(12);
+        end
+        MISS: begin
+          seq = next_seq;
+          push_key(6'(1) << source, RET_MISSING, 0);
+          wait_key(seq);
+          wait_quiet(12);
+        end
+        default: begin
+          if ((n % 4 == LATE) != (owed[source] > 0))
+            mismatch($sformatf("testbench: %s counted with %0d returns owed", counter_name(n), owed[source]));
+          plan_unexpected(source, 3);
+          wait_quiet(12);
+          block_until[source] = -1;
+        end
+      endcase
+    endtask
+
+    // Set ERR from each error counter alone, and clear it with that counter's clear. Each
+    // source's MISS comes before its LATE, whose word needs the owed return.
+    task err_each_counter();
+      int kinds [4] = '{PERR, MISS, LATE, UNEXP};
+      progress("STATUS ERR set by each error counter alone and cleared by its clear");
+      apply_settings(24, 6'h3F);
+      for (int n = 0; n < ERROR_COUNTERS; n++) write_register(counter_address(n), random32());
+      expect_err(0, "with every counter cleared");
+      for (int i = 0; i < ERROR_COUNTERS; i++) begin
+        int n;
+        n = i < 4 * SOURCES ? 4 * (i / 4) + kinds[i % 4] : i;
+        count_alone(n);
+        expect_errors(28'(1) << n, $sformatf("with %s alone counted", counter_name(n)));
+        expect_err(1, $sformatf("with %s alone nonzero", counter_name(n)));
+        write_register(counter_address(n), random32(), 4'(random32()));
+        expect_err(0, $sformatf("after the clear of %s", counter_name(n)));
+      end
+    endtask
+
+    // Count in all 28 counters, then clear them in random order. ERR must stay set until the
+    // last clear.
+    task err_clear_down();
+      int order [ERROR_COUNTERS];
+      progress("STATUS ERR held by the counters left nonzero, cleared in random order");
+      fill_counters();
+      expect_errors(28'hFFF_FFFF, "with every counter counted");
+      expect_err(1, "with every counter nonzero");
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
+        expect_err(i < ERROR_COUNTERS - 1, $sformatf("after the clear of %s, %0d counters left nonzero",
+                                                     counter_name(order[i]), ERROR_COUNTERS - 1 - i));
+      end
+    endtask
+
+    // Clear a counter that alone is nonzero with a STATUS read in flight beside the write, offered
+    // from one cfg_clk edge before the write to two after it, and again with a read of the
+    // counter itself. ERR must agree with the counter read at the same distance.
+    task err_clear_sweep();
+      int cleared [4] = '{4 * 4 + PERR, 4 * 5 + UNEXP, 4 * SOURCES, 4 * 1 + PERR};
+      int compared;
+      progress("STATUS ERR and the counter read beside the clear of the only nonzero counter");
+      apply_settings(24, 6'h3F);
+      for (int n = 0; n < ERROR_COUNTERS; n++) if (counter_high(n) > 0) write_register(counter_address(n), random32());
+      compared = 0;
+      foreach (cleared[c]) begin
+        int n;
+        bit saw_zero;
+        bit saw_set;
+        n = cleared[c];
+        saw_zero = 0;
+        saw_set = 0;
+        for (int offset = -1; offset <= 2; offset++) begin
+          logic [31:0] status;
+          logic [31:0] count;
+          bit status_taken;
+          bit count_taken;
+          count_alone(n);
+          clear_with_read(counter_address(n), 8'h08, offset, status, status_taken);
+          count_alone(n);
+          clear_with_read(counter_address(n), counter_address(n), offset, count, count_taken);
+          if (!status_taken || !count_taken) continue;
+          compared++;
+          if (status[STATUS_ERR] === 1'b1) saw_set = 1;
+          if (status[STATUS_ERR] === 1'b0) saw_zero = 1;
+          if (status[STATUS_ERR] !== (count[15:0] != 0))
+            mismatch($sformatf("%s read at edge %0d from the write that clears it: STATUS ERR is %b but the counter reads %0d",
+                               counter_name(n), 2 * offset, status[STATUS_ERR], count[15:0]));
+        end
+        if (!saw_zero || !saw_set)
+          mismatch($sformatf("testbench: the STATUS ERR clear sweep of %s did not show both 1 and 0", counter_name(n)));
+      end
+      progress($sformatf("STATUS ERR and the counters agree at %0d reads around their clears", compared));
+    endtask
+
+    // A core or lane reset with a STATUS read while it is low and one at the first cfg_clk edge
+    // after it ends
+    task err_read_around_reset(int kind, int lane, bit expected, string what);
+      int ticket;
+      longint fall;
+      int during;
+      int after;
+      logic [31:0] value;
+      bit taken;
+      ticket = reset_start(kind, lane, RESET_MIN, random_phase());
+      if (kind == RESET_CORE) wait (core_low);
+      else wait (lane_low[lane]);
+      fall = kind == RESET_CORE ? core_fall_ps : lane_fall_ps[lane];
+
+      // cfg_clk rises at the even core edges
+      during = edge_floor(fall) + RESET_MIN / 2;
+      during += during % 2;
+      after = edge_floor(fall + cycles_ps(RESET_MIN)) + 1;
+      after += after % 2;
+      read_at(8'h08, during, value, taken);
+      if (taken) check_status(value);
+      if (taken && value[STATUS_ERR] !== expected)
+        mismatch($sformatf("STATUS ERR during a %s: reads %b, expected %b", what, value[STATUS_ERR], expected));
+      read_at(8'h08, after, value, taken);
+      if (taken) check_status(value);
+      if (taken && value[STATUS_ERR] !== expected)
+        mismatch($sformatf("STATUS ERR at the first cfg_clk edge after a %s: reads %b, expected %b", what,
+                           value[STATUS_ERR], expected));
+      reset_wait(ticket);
+      progress($sformatf("STATUS ERR read %0d at edges %0d and %0d of a %s from edge %0d to %0d", expected, during,
+                         after, what, edge_floor(fall), edge_floor(fall + cycles_ps(RESET_MIN))));
+    endtask
+
+    // A cfg reset, alone or with the others, with a STATUS read held through it, which the port
+    // must take in the first cycles after the reset ends
+    task err_read_held(int kind, bit expected, string what);
+      int reset_ticket;
+      int ticket;
+      reset_ticket = reset_start(kind, 0, RESET_MIN, random_phase());
+      cycles(8);
+      ticket = axi_start(0, 8'h08, '0, '0, 0, 0, 0, 1);
+      reset_wait(reset_ticket);
+      axi_wait(ticket);
+      if (!axi_completed || axi_response !== 2'd0) begin
+        mismatch($sformatf("STATUS read held through a %s was not taken", what));
+        return;
+      end
+      if (read_high_edges > 6)
+        mismatch($sformatf("STATUS read held through a %s taken %0d cfg edges after it", what, read_high_edges));
+      check_status(axi_data);
+      if (axi_data[STATUS_ERR] !== expected)
+        mismatch($sformatf("STATUS ERR in the first read after a %s: reads %b, expected %b", what,
+                           axi_data[STATUS_ERR], expected));
+      progress($sformatf("STATUS ERR read %0d at cfg edge %0d after a %s", expected, read_high_edges, what));
+    endtask
+
+    // Two parity errors of table port 1, which no lane reset touches. The even count needs more
+    // than bit 0 of the counter to set ERR.
+    task count_table_errors();
+      int seq;
+      seq = next_seq;
+      push_key(6'h20, RET_DELAY, 3, 16'(1) << random_range(0, 15));
+      push_key(6'h20, RET_DELAY, 3, 16'(1) << random_range(0, 15));
+      wait_key(seq + 1);
+      wait_quiet(12);
+      expect_register(8'h90, 2, "PERR[5] after two parity errors");
+    endtask
+
+    // ERR is kept by a cfg reset and a lane reset, and cleared by a core reset
+    task err_resets();
+      int lane;
+      progress("STATUS ERR across each reset alone and all together");
+      apply_settings(LATENCY_DEFAULT, 6'h3F);
+      for (int n = 0; n < ERROR_COUNTERS; n++) write_register(counter_address(n), random32());
+      count_table_errors();
+      expect_err(1, "before a cfg reset");
+      err_read_held(RESET_CFG, 1, "cfg reset");
+      lane = random_range(0, LANES - 1);
+      err_read_around_reset(RESET_LANE, lane, 1, "lane reset");
+      rejoin();
+      err_read_around_reset(RESET_CORE, 0, 0, "core reset");
+      settle();
+
+      // no lane word is in flight, so a lane reset leaves every counter at 0
+      err_read_around_reset(RESET_LANE, lane, 0, "lane reset");
+      rejoin();
+      count_table_errors();
+      expect_err(1, "before every reset together");
+      err_read_held(RESET_ALL, 0, "reset of every domain");
+      settle();
+      check_registers();
+    endtask
+
+    // Counters of one kind or of one source, as ERRORS bits
+    function logic [27:0] kind_bits(int kind);
+      logic [27:0] bits;
+      bits = '0;
+      for (int s = 0; s < SOURCES; s++) bits[4 * s + kind] = 1'b1;
+      return bits;
+    endfunction
+
+    function logic [27:0] source_bit(int source, int kind);
+      return 28'(1) << (4 * source + kind);
+    endfunction
+
+    // Clear every error counter, and check that ERRORS and ERR read 0
+    task err_clear_all(string what);
+      for (int n = 0; n < ERROR_COUNTERS; n++) write_register(counter_address(n), random32());
+      expect_errors('0, what);
+      expect_err(0, what);
+    endtask
+
+    // A lane reset in mid-traffic with every counter at 0. Keys that name the lane while it is
+    // out count in its MISS, and its words after the reset ends count in its UNEXP.
+    task err_lane_reset_traffic();
+      int lane;
+      logic [31:0] errors;
+      logic [27:0] required;
+      logic [27:0] allowed;
+      lane = random_range(0, LANES - 1);
+      progress($sformatf("STATUS ERR after a lane %0d reset in mid-traffic, every counter 0 before it", lane));
+      apply_settings(24, 6'h3F);
+      err_clear_all("before a lane reset in mid-traffic");
+
+      // run traffic through the reset and for 80 cycles after it
+      mask_style = MASK_RANDOM;
+      set_mix(0, 0, 0, 0, 0, 0);
+      set_delays(2, 6, 2, 6);
+      run_traffic(100);
+      lane_reset(lane, RESET_MIN, random_phase());
+      cycles(80);
+
+      // check ERR and the lane's own counters while it is still out
+      expect_err(1, $sformatf("with lane %0d out after a reset in mid-traffic", lane));
+      read_register(8'h0C, errors);
+      required = source_bit(lane, MISS) | source_bit(lane, UNEXP);
+      allowed = required | source_bit(lane, LATE);
+      if ((errors[27:0] & required) != required || (errors[27:0] & ~allowed) != '0)
+        mismatch($sformatf("ERRORS with lane %0d out after a reset in mid-traffic: reads %h, expected %h, or %h with LATE",
+                           lane, errors, required, allowed));
+      progress($sformatf("STATUS ERR read 1 with lane %0d out, ERRORS %h", lane, errors));
+
+      // a rejoin clears no counter
+      rejoin();
+      wait_quiet();
+      expect_err(1, $sformatf("after lane %0d rejoins", lane));
+    endtask
+
+    // Edge at which the earliest return still queued can reach the pins
+    function int first_return_edge();
+      int first;
+      first = core_edge + RET_MAX;
+      for (int s = 0; s < SOURCES; s++) begin
+        int target;
+        if (return_size[s] == 0) continue;
+        target = s < LANES ? edge_floor(return_item[s][return_head[s]].target) :
+                             int'(return_item[s][return_head[s]].target);
+        if (target < first) first = target;
+      end
+      return first;
+    endfunction
+
+    // A core reset in mid-traffic with every counter at 0. The keys just before it leave their
+    // returns in flight, which arrive during RESET_WAIT and count in UNEXP. A gap in the keys
+    // keeps every return away from the first read after the reset, which must give ERR = 0.
+    task err_core_reset_traffic();
+      int ticket;
+      int after;
+      int first;
+      logic [31:0] value;
+      logic [31:0] errors;
+      bit taken;
+      progress("STATUS ERR across a core reset in mid-traffic, every counter 0 before it");
+      apply_settings(LATENCY_MAX, 6'h3F);
+      err_clear_all("before a core reset in mid-traffic");
+
+      // returns 60 cycles or more after their key, then a gap, then keys up to the reset
+      mask_style = MASK_RANDOM;
+      set_mix(0, 0, 0, 0, 0, 0);
+      set_delays(60, 64, 60, 64);
+      run_traffic(150);
+      traffic_on = 0;
+      cycles(70);
+      run_traffic(24);
+      ticket = reset_start(RESET_CORE, 0, RESET_MIN, random_phase());
+      wait (core_low);
+      traffic_on = 0;
+
+      // read STATUS at the first cfg_clk edge after the reset ends
+      after = edge_floor(core_fall_ps + cycles_ps(RESET_MIN)) + 1;
+      after += after % 2;
+      first = first_return_edge();
+      if (first <= after + 1)
+        mismatch($sformatf("testbench: a return reaches the pins at edge %0d, before the read at edge %0d", first,
+                           after));
+      read_at(8'h08, after, value, taken);
+      if (taken) check_status(value);
+      if (taken && value[STATUS_ERR] !== 1'b0)
+        mismatch($sformatf("STATUS ERR at the first cfg_clk edge after a core reset in mid-traffic: reads %b, expected 0",
+                           value[STATUS_ERR]));
+      progress($sformatf("STATUS ERR read %b at edge %0d, the first return due at the pins at edge %0d",
+                         value[STATUS_ERR], after, first));
+
+      // after RESET_WAIT every return has counted in UNEXP
+      reset_wait(ticket);
+      settle();
+      wait_quiet();
+      expect_err(1, "after RESET_WAIT of a core reset in mid-traffic");
+      read_register(8'h0C, errors);
+      if (errors[27:0] == '0 || (errors[27:0] & ~kind_bits(UNEXP)) != '0)
+        mismatch($sformatf("ERRORS after RESET_WAIT of a core reset in mid-traffic: reads %h, expected UNEXP bits only",
+                           errors));
+      progress($sformatf("STATUS ERR read 1 after RESET_WAIT, ERRORS %h", errors));
+    endtask
+
     task wait_key(int seq);
       while (next_seq <= seq) cycles(1);
     endtask
@@ -4289,8 +4795,8 @@
   // clocks as planned.
   function automatic int added_cycles(string name);
     case (name)
-      "registers": return 222000;
-      "protocol": return 30000;
+      "registers": return 232000;
+      "protocol": return 33000;
       default: return 0;
     endcase
   endfunction
@@ -4358,6 +4864,8 @@
              test_name, outcome_count[0], outcome_count[1], outcome_count[2], window_hits, window_misses);
     $display("%s: %0d lane words at the deadline (closest %0d ps before it), %0d at the late point (closest %0d ps after it)",
              test_name, sent_deadline, deadline_margin, sent_latepoint, latepoint_margin);
+    $display("%s: STATUS ERR checked at %0d reads", test_name, err_checked);
+    if (err_reads.size() > 0) mismatch($sformatf("testbench: %0d STATUS reads left with ERR unchecked", err_reads.size()));
     if (mismatches == 0 && results_checked > 0) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d mismatches, %0d results checked", test_name, mismatches, results_checked);
     $finish;
