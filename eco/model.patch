--- a/model/leq_model.py
+++ b/model/leq_model.py
@@ -30,6 +30,7 @@
 ADDR_LATENCY = 0x00
 ADDR_SRC_EN = 0x04
 ADDR_STATUS = 0x08
+ADDR_ERRORS = 0x0C
 
 
 class ModelError(Exception):
@@ -324,7 +325,7 @@
                 self.change_cycle = cycle
             self._rule(cycle, cycle + WRITE_GRACE, None)
             return OKAY
-        if address == ADDR_STATUS or 0x10 <= address <= 0x24 and address % 4 == 0:
+        if address in (ADDR_STATUS, ADDR_ERRORS) or 0x10 <= address <= 0x24 and address % 4 == 0:
             return OKAY
         counter = self._counter(address)
         if counter is not None:
@@ -349,6 +350,8 @@
             return [] if value == self.src_en else ["SRC_EN %#x, expected %#x" % (value, self.src_en)]
         if address == ADDR_STATUS:
             return self._check_status(cycle, value)
+        if address == ADDR_ERRORS:
+            return self._check_errors(value)
         if 0x10 <= address <= 0x24 and address % 4 == 0:
             source = (address - 0x10) // 4
             slack = self.slack[source]
@@ -364,6 +367,32 @@
         counter.pin(value)
         return [] if ok else ["register %#x = %d, expected %d..%d" % (address, value, low, high)]
 
+    def _counters(self):
+        """Error counters in word order, counter n at 0x40 + 4n."""
+        ordered = []
+        for source in range(SOURCES):
+            ordered += [self.perr[source], self.late[source], self.miss[source], self.unexp[source]]
+        return ordered + list(self.ovfl)
+
+    def _check_errors(self, value):
+        errors = []
+        counters = self._counters()
+        if value >> len(counters):
+            errors.append("ERRORS %#x has bits above %d set" % (value, len(counters) - 1))
+
+        # Check each flag, then narrow its counter as a read of the counter would
+        for number, counter in enumerate(counters):
+            flag = (value >> number) & 1
+            if flag and counter.high == 0:
+                errors.append("ERRORS bit %d set, counter %#x is 0" % (number, 0x40 + 4 * number))
+            elif not flag and counter.low > 0:
+                errors.append("ERRORS bit %d clear, counter %#x is at least %d" % (number, 0x40 + 4 * number, counter.low))
+            elif flag:
+                counter.low = max(counter.low, 1)
+            else:
+                counter.pin(0)
+        return errors
+
     def _check_status(self, cycle, value):
         errors = []
         pending = 1 if self.change_cycle is not None else 0
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -74,6 +74,66 @@
         assert errors, (name, new)
 
 
+def insert_after(lines, start, new):
+    hits = [i for i, line in enumerate(lines) if line.startswith(start)]
+    assert len(hits) == 1, start
+    return lines[: hits[0] + 1] + list(new) + lines[hits[0] + 1 :]
+
+
+def errors_case(middle, after):
+    """The table deadline case with ERRORS accesses among its results and after its reads."""
+    lines = insert_after(case_lines("table_deadline.txt"), "res 78 ", middle)
+    return lines + list(after)
+
+
+def expect_failures(lines, bad):
+    for start, new in bad:
+        errors = run(replace_line(lines, start, new))
+        print("  '%s': %s" % (new, errors[0] if errors else "no mismatch"))
+        assert errors, new
+
+
+def test_errors_set_by_first_event():
+    lines = ["read 5 c 0", "tblw 10 4 1", "read 20 c 80000", "end 30"]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read 5 ", "read 5 c 80000"), ("read 20 ", "read 20 c 0")])
+
+
+def test_errors_follow_counters():
+    # PERR[5], LATE[4] and MISS[4] count at release, UNEXP[5] at the table word of edge 100
+    lines = errors_case(["read 90 c 160000", "read 160 c 960000"], ["write 210 9c 0 0", "read 220 c 160000"])
+    assert not run(lines), run(lines)
+    expect_failures(
+        lines,
+        [
+            ("read 90 ", "read 90 c 960000"),
+            ("read 90 ", "read 90 c 060000"),
+            ("read 160 ", "read 160 c 160000"),
+            ("read 220 ", "read 220 c 960000"),
+            ("read 220 ", "read 220 c 10160000"),
+            ("read 220 ", "read 220 c f0160000"),
+        ],
+    )
+
+
+def test_errors_write_changes_nothing():
+    writes = ["write 210 c ffffffff 0", "write 211 c 0 1 0"]
+    reads = ["read 220 c 960000", "read 221 9c 1", "read 222 0 40", "read 223 8 403f02"]
+    lines = errors_case([], writes + reads)
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("write 210 ", "write 210 c ffffffff 2"), ("read 221 ", "read 221 9c 0")])
+
+
+def test_errors_saturated_counter():
+    # Take UNEXP[5] past its limit with one unexpected table word at every edge
+    last = 10 + leq_model.COUNTER_MAX + 2
+    lines = ["tblw %d 5 1" % edge for edge in range(10, last)]
+    lines += ["end %d" % (last + 10), "read %d 9c ffff" % (last + 20), "read %d c 800000" % (last + 21)]
+    lines += ["tblw %d 5 1" % (last + 30), "read %d c 800000" % (last + 40), "read %d 9c ffff" % (last + 41)]
+    assert not run(lines), run(lines)
+    expect_failures(lines, [("read %d c " % (last + 40), "read %d c 0" % (last + 40))])
+
+
 def test_word_parity():
     word = leq_model.make_word(0x0102)
     assert leq_model.word_good(word)
