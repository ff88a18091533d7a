--- a/model/leq_model.py
+++ b/model/leq_model.py
@@ -31,6 +31,7 @@
 ADDR_SRC_EN = 0x04
 ADDR_STATUS = 0x08
 ADDR_ERRORS = 0x0C
+STATUS_ERR = 1 << 15
 
 
 class ModelError(Exception):
@@ -408,10 +409,37 @@
         if ready is not None:
             expected |= ready << 1
             mask |= 2
+        flag = self._error_flag()
+        if flag is None:
+            mask &= ~STATUS_ERR
+        elif flag:
+            expected |= STATUS_ERR
         if (value & mask) != (expected & mask) or value >> 23:
             errors.append("STATUS %#x, expected %#x under mask %#x" % (value, expected, mask))
+        elif flag is None:
+            self._narrow_by_flag(value & STATUS_ERR)
         return errors
 
+    def _error_flag(self):
+        """ERR as a read of every counter would give it: 1, 0, or None while the ranges leave it open."""
+        counters = self._counters()
+        if any(counter.low > 0 for counter in counters):
+            return 1
+        if all(counter.high == 0 for counter in counters):
+            return 0
+        return None
+
+    def _narrow_by_flag(self, flag):
+        # ERR clear pins every counter to 0, and ERR set lifts the only counter that can be nonzero
+        counters = self._counters()
+        if not flag:
+            for counter in counters:
+                counter.pin(0)
+            return
+        open_counters = [counter for counter in counters if counter.high > 0]
+        if len(open_counters) == 1:
+            open_counters[0].low = max(open_counters[0].low, 1)
+
     def reset_core(self, fall_ns, rise_ns):
         fall = self.cycle_of(fall_ns)
         rise = self.cycle_of(rise_ns)
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -118,7 +118,7 @@
 
 def test_errors_write_changes_nothing():
     writes = ["write 210 c ffffffff 0", "write 211 c 0 1 0"]
-    reads = ["read 220 c 960000", "read 221 9c 1", "read 222 0 40", "read 223 8 403f02"]
+    reads = ["read 220 c 960000", "read 221 9c 1", "read 222 0 40", "read 223 8 40bf02"]
     lines = errors_case([], writes + reads)
     assert not run(lines), run(lines)
     expect_failures(lines, [("write 210 ", "write 210 c ffffffff 2"), ("read 221 ", "read 221 9c 0")])
@@ -134,6 +134,51 @@
     expect_failures(lines, [("read %d c " % (last + 40), "read %d c 0" % (last + 40))])
 
 
+def test_status_err_set_by_first_event():
+    lines = ["read 5 8 403f02", "tblw 10 4 1", "read 20 8 40bf02", "end 30"]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read 5 ", "read 5 8 40bf02"), ("read 20 ", "read 20 8 403f02")])
+
+
+def test_status_err_cleared_by_last_clear():
+    # LATE[4], MISS[4], PERR[5] and UNEXP[5] end the case nonzero
+    clears = [("84", "40bf02"), ("88", "40bf02"), ("9c", "40bf02"), ("90", "403f02")]
+    lines = case_lines("table_deadline.txt")
+    for step, (address, status) in enumerate(clears):
+        lines += ["write %d %s 0 0" % (210 + 20 * step, address), "read %d 8 %s" % (220 + 20 * step, status)]
+    assert not run(lines), run(lines)
+    expect_failures(
+        lines,
+        [
+            ("read 240 ", "read 240 8 403f02"),
+            ("read 260 ", "read 260 8 403f02"),
+            ("read 280 ", "read 280 8 40bf02"),
+            ("read 220 ", "read 220 8 40ff02"),
+            ("read 220 ", "read 220 8 80bf02"),
+            ("read 280 ", "read 280 8 80403f02"),
+        ],
+    )
+
+
+def test_status_err_open_ranges():
+    # A lane reset leaves LATE[0], UNEXP[0] and OVFL[0] open, so ERR may read either value
+    lines = ["reset lane0 10.3 40.1", "read 100 4c 0", "read 101 44 0", "read 102 8 40bf06", "read 103 a0 1", "end 120"]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read 103 ", "read 103 a0 0")])
+    lines = ["reset lane0 10.3 40.1", "read 100 8 403f06", "read 101 4c 0", "end 120"]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read 101 ", "read 101 4c 1")])
+
+
+def test_status_err_saturated_counter():
+    last = 10 + leq_model.COUNTER_MAX + 2
+    lines = ["tblw %d 5 1" % edge for edge in range(10, last)]
+    lines += ["end %d" % (last + 10), "read %d 9c ffff" % (last + 20), "read %d 8 40bf02" % (last + 21)]
+    lines += ["write %d 9c 0 0" % (last + 30), "read %d 8 403f02" % (last + 40)]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read %d 8 " % (last + 21), "read %d 8 403f02" % (last + 21))])
+
+
 def test_word_parity():
     word = leq_model.make_word(0x0102)
     assert leq_model.word_good(word)
--- a/tests/cases/lane_reset_rejoin.txt
+++ b/tests/cases/lane_reset_rejoin.txt
@@ -8,7 +8,7 @@
 end 90
 
 reset lane1 100.3 119.1
-read 150 8 403f0a
+read 150 8 40bf0a
 write 200 4 3f 0
 ready 300 0
 ready 480 1
@@ -19,4 +19,4 @@
 
 read 600 58 1
 read 600 48 0
-read 600 8 403f02
+read 600 8 40bf02
--- a/tests/cases/table_deadline.txt
+++ b/tests/cases/table_deadline.txt
@@ -39,4 +39,4 @@
 read 200 10 23
 read 201 10 ff
 read 202 20 ff
-read 203 8 403f02
+read 203 8 40bf02
